source flow/load.tcl

# ANTENNA ROUNDS, FILL AND EXTRACTION
# Starts from the first detailed route (flow/route.tcl).
set ::clock_tree_built 1
read_corner_libraries {slow fast}
read_constraints
set_wire_parasitics
set_dont_use $::env(DONT_USE)

set reports $::env(REPORTS_DIR)

source flow/route_summary.tcl
source flow/route_steps.tcl

set route_args [list -output_drc $reports/antenna_drc.rpt -drc_report_iter_step 10 -verbose 1]
antenna_rounds $::env(ANTENNA_ROUNDS) $route_args $reports/route_antennas.txt
fill_and_write

# EXTRACTED TIMING
dict for {corner spef} [extract_corners] {
  read_spef -corner $corner $spef
}
write_summary routed

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/routed_${corner}_setup.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/routed_${corner}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt
tee -file $reports/routed_area.txt {report_design_area}

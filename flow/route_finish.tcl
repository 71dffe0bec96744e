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

set route_args [list -output_drc $reports/antenna_drc.rpt -drc_report_iter_step 10 -verbose 1]

# Diodes added after detailed routing cost another detailed route each round.
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/route_antennas.txt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# SUPPLIES
global_connect
foreach net $::env(SUPPLY_NETS) {
  check_power_grid -net $net
}

# The router's patches live only until extraction, so the database and DEF come first.
write_stage
write_def $::env(OUTPUT_DEF)

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)

# The kit's rules give one nominal set. Sign-off times the slow corner with 12% more capacitance
# and the fast one with 12% less, at the same resistance, so each corner's copy scales the unit.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $::env(OUTPUT_SPEF)]
  set spef [read $source]
  close $source
  if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef]} {
    error "no capacitance unit of 1 PF in $::env(OUTPUT_SPEF)"
  }
  set target [open [file rootname $::env(OUTPUT_SPEF)]_$corner.spef w]
  puts -nonewline $target $spef
  close $target
  read_spef -corner $corner [file rootname $::env(OUTPUT_SPEF)]_$corner.spef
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

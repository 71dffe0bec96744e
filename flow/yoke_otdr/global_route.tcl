source flow/load.tcl
source flow/scenes.tcl
source flow/route_summary.tcl

# REPAIR ON GLOBAL ROUTES
# Placement sees half perimeters, and the wires round the macro column are far longer: the top lost
# 0.5 to 3.2 ns between the tree and the first global route. Here every mode is timed at both corners
# on the global routes, and repaired there, ahead of detailed routing. The detailed stage routes
# again from this database.
set ::clock_tree_built 1
read_mode_scenes $::env(REPAIR_MODES)
set_wire_parasitics
set_dont_use $::env(DONT_USE)

set reports $::env(REPORTS_DIR)
file mkdir $reports

source flow/yoke_otdr/route_prepare.tcl

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_scene_summary global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

# REPAIR
# Slew and capacitance first, then setup and hold in every scene. The nets that repair edits are
# routed again before the next estimate.
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN) -match_cell_footprint
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint
detailed_placement -max_displacement $::env(REPAIR_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/repaired_congestion.rpt
estimate_parasitics -global_routing
global_connect

write_stage

# REPORTS
write_scene_summary repaired
foreach scene [sta::scenes] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/repaired_${scene}_setup.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/repaired_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repaired_electrical.txt
tee -file $reports/repaired_area.txt {report_design_area}

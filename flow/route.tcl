source flow/load.tcl

set ::clock_tree_built 1
read_corner_libraries {slow fast}
read_constraints
set_wire_parasitics
set_dont_use $::env(DONT_USE)

set reports $::env(REPORTS_DIR)
file mkdir $reports

source flow/route_summary.tcl

# Level's own steps ahead of routing, where it has any.
if {[info exists ::env(ROUTE_PREPARE_TCL)]} {
  source $::env(ROUTE_PREPARE_TCL)
}

# GLOBAL ROUTE
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_summary global_route

# ANTENNAS
# The margin leaves room for the detailed router's detours, which a ratio at the limit does not.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

# DETAILED ROUTE
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# The first detailed route is kept as a stage of its own: each antenna round after it costs
# another detailed route, and a round that stalls restarts from here.
check_antennas -report_file $reports/detailed_antennas.txt
write_stage

source flow/load.tcl
source flow/yoke_otdr/libraries.tcl

read_top_libraries {slow fast}
read_constraints
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Ports get their own buffers, ties one cell a load, and slew, capacitance and the kit's fanout
# limit of 8 are repaired on placed wires. The margins keep the SRAM inputs, whose slew limit is
# 0.6 ns, clear of their limit after the tree and routing.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_tie_fanout -separation 5 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Clocks are still ideal. Setup is repaired here so that the tree starts from placed paths
# that fit the period, and hold waits for the tree.
repair_timing -setup -match_cell_footprint
report_design_area

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Repair added cells, so every supply pin is joined again before the grid is checked.
global_connect
foreach net $::env(SUPPLY_NETS) {
  check_power_grid -net $net
}

write_stage
write_def $::env(OUTPUT_DEF)

source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# NETLIST AND ABSTRACT
# Fill cells have no function and stay out of the netlist. Antenna diodes stay in.
if {$corner eq "slow"} {
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$::env(DESIGN).v
  write_abstract_lef $views/$::env(DESIGN).lef
}

# TIMING MODEL
# One corner a session, as for the placed views, and without port drivers. The routed wires come
# from the corner's own parasitics: slow with maximum and fast with minimum capacitance.
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_corner_libraries $corner
read_constraints
read_spef $::env(SPEF_FILE)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
# One session a corner, because with several corners loaded every view gets the slow
# corner's clock to output.
if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN).lef
}

# TIMING MODEL
# The flow's mode leaves the test controls free, so the model keeps their arcs for every mode of
# the top.
set ::env(BLOCK_VIEWS) 1
read_corner_libraries $corner
read_constraints
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

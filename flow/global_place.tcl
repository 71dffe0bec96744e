source flow/load.tcl

# TIMING
read_corner_libraries slow
read_constraints
set_wire_parasitics

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven -timing_driven

# Timing-driven placement keeps the buffers that it adds, and they join no supply on their own.
global_connect

# Level's own placement steps, where it has any.
if {[info exists ::env(GLOBAL_PLACE_TCL)]} {
  source $::env(GLOBAL_PLACE_TCL)
}

# SPARE CELLS
source flow/spares.tcl

write_stage

# The top's route finish is the shared one (flow/route_finish.tcl) with antenna diodes allowed on
# its do-not-touch nets.
source flow/yoke_otdr/antenna_nets.tcl
source flow/route_finish.tcl

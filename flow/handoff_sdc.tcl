source flow/load.tcl

# PARASITICS
# The port budgets refer to the register nearest the mean clock arrival, which the constraints
# pick on the routed clock tree. With every corner loaded it is the nearest at all of them, so one
# file serves every corner.
set ::clock_tree_built 1
set spefs $::env(HANDOFF_SPEFS)
read_corner_libraries [dict keys $spefs]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}

# MODE
# The committed constraints are read as sign-off reads them, in one mode and with port drivers.
unset -nocomplain ::env(BLOCK_VIEWS)
read_constraints $::env(HANDOFF_MODE)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

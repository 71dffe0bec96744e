source flow/load.tcl

# SUPPLY NETS
# Every cell of the bank is on the switched rail.
add_global_connection -net VDD_COR -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_COR -ground VSS

# GRID
# Metal1 rails under the rows, Metal5 straps across them, and TopMetal1 straps that are the
# block's supply pins. Signals keep Metal2 to Metal4, which the grid crosses only in via
# stacks under the TopMetal1 straps.
define_pdn_grid -name bank -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid bank -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid bank -layer Metal5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
  -offset $::env(M5_STRAP_OFFSET) -spacing $::env(M5_STRAP_SPACING) -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid bank -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) \
  -offset $::env(TM1_STRAP_OFFSET) -extend_to_core_ring

add_pdn_connect -grid bank -layers {Metal1 TopMetal1}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD_COR VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage

source flow/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_left [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_bottom [expr {$height - $::env(NOTCH_HEIGHT)}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set margin [ord::dbu_to_microns [$core yMin]]                ;# the core's one row inside the die

# SUPPLY NETS
# Every cell and SRAM is on VDD_AON. The banks alone are on VDD_COR, and VSS is shared.
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD_COR -inst_pattern {u_bank[0-3]} -pin_pattern {^VDD_COR$} -power
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_COR

foreach {name type} {VDD_AON POWER VDD_COR POWER VSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType $type
  set wiring($name) [odb::dbSWire_create $net ROUTED]
}

proc um {value} {
  return [expr {round($value * 1000)}]
}

proc strap {net layer x0 y0 x1 y1} {
  odb::dbSBox_create $::wiring($net) [$::tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

proc supply_pin {net x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [[ord::get_db_block] findNet $net] $net]
    $bterm setSigType [[[ord::get_db_block] findNet $net] getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$::tech findLayer TopMetal2] [um $x0] [um $y0] [um $x1] [um $y1]
  $pin setPlacementStatus FIRM
  strap $net TopMetal2 $x0 $y0 $x1 $y1
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_bank"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_right [ord::dbu_to_microns [[[lindex $banks 0] getBBox] xMax]]

# TOPMETAL2
# Straps run across the die at one pitch, VSS and a supply in turn. VSS runs the full width
# and joins the banks' own VSS. The supply between two VSS straps is VDD_COR over a bank,
# broken at the spine, and VDD_AON from the spine to the right edge. The gap at the break is
# the spine's core margin.
set pitch $::env(TM2_PITCH)
set strap_width $::env(TM2_WIDTH)
set collector_left $::env(COLLECTOR_LEFT)
set collector_width $::env(COLLECTOR_WIDTH)
set edge_strap $::env(BOTTOM_STRAP)
set spacing 5.0

proc right_end {top} {
  global notch_left notch_bottom core_right margin
  if {$top > $notch_bottom - $margin} {
    return [expr {$notch_left - $margin}]
  }
  return $core_right
}

proc bank_under {y0 y1} {
  foreach inst $::banks {
    set box [$inst getBBox]
    if {$y0 >= [ord::dbu_to_microns [$box yMin]] && $y1 <= [ord::dbu_to_microns [$box yMax]]} {
      return $inst
    }
  }
  return ""
}

set fed {}
set y [expr {$edge_strap + 2 * $spacing}]
while {$y + $strap_width < $height - $margin} {
  set top [expr {$y + $strap_width}]
  set vss_y [expr {$y + $pitch / 2}]
  set vss_top [expr {$vss_y + $strap_width}]

  set bank [bank_under $y $top]
  if {$bank ne ""} {
    strap VDD_COR TopMetal2 $collector_left $y $bank_right $top
    lappend fed [list $bank $y $top]
  }
  strap VDD_AON TopMetal2 $core_left $y [right_end $top] $top

  if {$vss_top < $height - $margin} {
    strap VSS TopMetal2 $collector_left $vss_y [right_end $vss_top] $vss_top
  }
  set y [expr {$y + $pitch}]
}

# VDD_COR PINS AND COLLECTOR
# Each bank takes its own pin on the left edge, on the strap nearest its middle, so no bank is
# fed through another. The collector on TopMetal1 joins every VDD_COR strap in the margin.
foreach bank $banks {
  set box [$bank getBBox]
  set middle [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  set best ""
  foreach entry $fed {
    lassign $entry owner y0 y1
    if {$owner ne $bank} {
      continue
    }
    set distance [expr {abs(($y0 + $y1) / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $y0 $y1]
    }
  }
  if {$best eq ""} {
    error "no VDD_COR strap crosses [$bank getName]"
  }
  lassign $best distance y0 y1
  supply_pin VDD_COR 0 $y0 $collector_left $y1
}
set lowest [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]
set highest [ord::dbu_to_microns [[[lindex $banks end] getBBox] yMax]]
strap VDD_COR TopMetal1 $collector_left [expr {$lowest + $margin}] [expr {$collector_left + $collector_width}] \
  [expr {$highest - $margin}]

# BOTTOM EDGE PINS
# Twelve pins spread evenly under the core: six VSS pins on a VSS strap along the edge and six
# VDD_AON pins at the foot of TopMetal2 risers, which pass through gaps in that strap to the
# lowest VDD_AON strap. The edge strap ends at the last riser.
set pins 12
set pin_width $::env(BOTTOM_PIN_WIDTH)
set span [expr {$core_right - $core_left}]
set segment_start $core_left
for {set index 0} {$index < $pins} {incr index} {
  set x [expr {$core_left + ($index + 0.5) * $span / $pins}]
  set x0 [expr {$x - $pin_width / 2}]
  set x1 [expr {$x + $pin_width / 2}]
  if {$index % 2 == 0} {
    supply_pin VSS $x0 0 $x1 $edge_strap
  } else {
    strap VSS TopMetal2 $segment_start 0 [expr {$x0 - $spacing}] $edge_strap
    set segment_start [expr {$x1 + $spacing}]
    supply_pin VDD_AON $x0 0 $x1 $edge_strap
    strap VDD_AON TopMetal2 $x0 $edge_strap $x1 [expr {$edge_strap + 2 * $spacing + $strap_width}]
  }
}

# GRID OF THE TOP
# Metal1 rails under the rows and TopMetal1 straps upright, VDD_AON and VSS in turn, which rise
# from the bottom pins and meet every TopMetal2 strap. Each rail reaches TopMetal1 through a via
# stack only a few cuts wide, which carries a rail's few microamperes and leaves the tracks of
# Metal2 to Metal5 under the rest of the strap free.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
  -offset $::env(TM1_OFFSET) -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMS
# Their supply pins stand upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) \
  -offset $::env(M5_OFFSET) -nets {VDD_AON VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# BANKS
# The banks' supply pins are TopMetal1 straps. TopMetal2 joins them with vias alone.
define_pdn_grid -name banks -macro -cells corr_bank -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# DRAWN STRAPS
# The TopMetal2 straps, pins and collector above are this grid's, so the vias onto them come
# from the same run.
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}

pdngen

# RAIL STACKS BESIDE THE SRAMS
# Where an SRAM strap runs out onto a TopMetal1 strap across the macro's edge, the rows' via
# stacks on that strap give up their TopVia1, or the whole stack where the Metal5 pad only comes
# near the SRAM strap. 1.0 um is over twice TopVia1's spacing. The stage stops if any is left.
source flow/yoke_otdr/pdn_rails.tcl
lassign [drop_rail_stacks $::env(M5_WIDTH) 1.0] vias stacks
puts "rail stacks beside SRAM straps: $vias TopVia1 rows removed, $stacks stacks removed"
set left [rail_stack_conflicts $::env(M5_WIDTH) 1.0]
if {[llength $left] > 0} {
  error "[llength $left] rail stacks still meet an SRAM strap"
}

foreach net {VDD_AON VDD_COR VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage

# CLOCK REGIONS
# No vertical signal layer crosses an SRAM, so a tree net with loads on both sides of an SRAM row
# is routed round the macro column. The tree builder sees straight wires, and on the routed top of
# 01c3831 such nets carried up to 0.58 pF (delaynet_16_clk: 803 um of half perimeter from the
# canceller's region down into the averager channel), the gated branches arrived 0.73 ns after the
# register tree at the fast corner, and 555 endpoints missed hold. The free area round the macros
# is cut here into regions that no macro divides: the spine between the banks and the SRAM column,
# the margin right of the column, and the bands between the SRAM rows. Each region's clock sinks
# hang on a root buffer of their own, the tree builder builds one tree in each region behind its
# root, and the tree stage then feeds the roots along paths clear of the macros
# (flow/yoke_otdr/clock_branches.tcl). The roots of the bands stand at their left ends, in the
# spine, so their feeds run up the spine and along the bottom band.

# Macro outlines in DBU, shrunk by 2 um so that a path that ends at a pin on a macro's edge does not
# count as crossing it.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2000}] \
        [expr {[$box xMax] - 2000}] [expr {[$box yMax] - 2000}]]
    }
  }
  return $boxes
}

# Whether the axis-parallel segment from (x0, y0) to (x1, y1) passes through a macro.
proc segment_blocked {x0 y0 x1 y1 boxes} {
  set xa [expr {min($x0, $x1)}]
  set xb [expr {max($x0, $x1)}]
  set ya [expr {min($y0, $y1)}]
  set yb [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$xa <= $bx1 && $xb >= $bx0 && $ya <= $by1 && $yb >= $by0} {
      return 1
    }
  }
  return 0
}

# The L-shaped path from (x0, y0) to (x1, y1) that stays clear of the macros: xy (along x first),
# yx (along y first), or empty when both cross a macro.
proc free_path {x0 y0 x1 y1 boxes} {
  if {![segment_blocked $x0 $y0 $x1 $y0 $boxes] && ![segment_blocked $x1 $y0 $x1 $y1 $boxes]} {
    return xy
  }
  if {![segment_blocked $x0 $y0 $x0 $y1 $boxes] && ![segment_blocked $x0 $y1 $x1 $y1 $boxes]} {
    return yx
  }
  return ""
}

set block [ord::get_db_block]
set ::macro_boxes [macro_boxes $block]

# The notch takes the die's top right corner, so no path may cut across it either.
set die [$block getDieArea]
set ::notch_left [expr {[$die xMax] - round($::env(NOTCH_WIDTH) * 1000)}]
set ::notch_bottom [expr {[$die yMax] - round($::env(NOTCH_HEIGHT) * 1000)}]
lappend ::macro_boxes [list $::notch_left $::notch_bottom [$die xMax] [$die yMax]]

# Column, spine and bands
set column_left 1e12
set column_right 0
set spine_left 0
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_* $master]} {
    set column_left [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
    lappend rows [list [$box yMin] [$box yMax]]
  } elseif {$master eq "corr_bank"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  }
}
if {![llength $rows] || !$spine_left} {
  error "no SRAM column or bank column to cut clock regions from"
}
set merged {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged $row
  }
}
set ::clock_bands {}
set floor [$die yMin]
foreach row $merged {
  lappend ::clock_bands [list $floor [lindex $row 0]]
  set floor [lindex $row 1]
}
lappend ::clock_bands [list $floor [$die yMax]]
set ::notch_band_low ""
foreach band $::clock_bands {
  if {[lindex $band 0] < $::notch_bottom && [lindex $band 1] > $::notch_bottom} {
    set ::notch_band_low [lindex $band 0]
  }
}
if {$::notch_band_low eq ""} {
  error "no band between the SRAM rows reaches the notch's floor"
}

# A point between the rows belongs to its band. A point beside a row's macros belongs to the spine
# on their left, to the margin on their right where the row reaches within 100 um of the column's
# right edge (the averagers end 69 um short of the trace stores), and to the nearest band
# otherwise (beside the code store, or between two macros of one row). A point of the band under
# the notch's floor and right of its inner edge has a region of its own, so that no leaf net of
# that band runs round the notch's corner.
set ::clock_rows {}
foreach row $merged {
  lassign $row low high
  set right 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$box yMin] >= $low && [$box yMax] <= $high} {
      set right [expr {max($right, [$box xMax])}]
    }
  }
  lappend ::clock_rows [list $low $high $right]
}

proc clock_region {x y column_left column_right} {
  if {$x < $column_left} {
    return spine
  }
  if {$x > $column_right} {
    return margin
  }
  foreach row $::clock_rows {
    lassign $row low high right
    if {$y > $low && $y < $high && $x > $right && $right >= $column_right - 100000} {
      return margin
    }
  }
  if {$x > $::notch_left && $y < $::notch_bottom && $y > $::notch_band_low} {
    return notch_floor
  }
  set best ""
  set best_distance 1e12
  set index 0
  foreach band $::clock_bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best band_$index
    }
    incr index
  }
  return $best
}

# Sinks
# The registers and clock gates still on the clock port's net move to their region's root. Every
# other load stays.
set port_net [[$block findBTerm clk] getNet]
set gate_master $::env(CLOCK_GATE_CELL)
set region_sinks [dict create]
set others 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getName] ne $gate_master} {
    incr others
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend region_sinks [clock_region $x $y $column_left $column_right] [list $iterm $x $y]
}

# Roots
set master [[ord::get_db] findMaster $::env(BRANCH_BUFFER)]
set inset [expr {round($::env(REGION_ROOT_INSET) * 1000)}]
set ::clock_region_roots {}
set report [open $::env(REPORTS_DIR)/cts_regions.txt w]
puts $report [format "%-8s %6s %10s %10s" region sinks "root x" "root y"]
foreach region [lsort [dict keys $region_sinks]] {
  set sinks [dict get $region_sinks $region]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  if {[string match band_* $region]} {
    lassign [lindex $::clock_bands [string range $region 5 end]] low high
    set x [expr {$column_left - $inset}]
    if {$high - $low > 2 * $inset} {
      set y [expr {max($low + $inset, min($high - $inset, $y))}]
    } else {
      set y [expr {($low + $high) / 2}]
    }
  } elseif {$region eq "spine"} {
    set x [expr {max($spine_left + $inset, min($column_left - $inset, $x))}]
  }
  set root [odb::dbInst_create $block $master clkbuf_region_$region]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_region_$region]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  [$root findITerm A] connect $port_net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_region_roots [$root getName]
  puts $report [format "%-8s %6d %10.1f %10.1f" $region [llength $sinks] [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
puts $report "other loads left on the clock port's net: $others"
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_regions.txt]

# SPARE CELLS
# Names start with SPARE_PREFIX and the group's number, so an ECO finds a spare by name.
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set tie_master [$db findMaster [lindex $::env(TIE_LO) 0]]
set tie_pin [lindex $::env(TIE_LO) 1]
set tie_fanout 8                                 ;# the kit's fanout limit

set masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  lappend masters $master
}

# GROUP WIDTH
set inputs 0
set width 0
foreach master $masters {
  incr width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
incr width [expr {$ties * [$tie_master getWidth]}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * 1000)}]

# FREE ROWS
# Rows exist only where the level's cells may stand. A group keeps SPARE_CLEARANCE um from every
# placement blockage and macro, which also keeps it out of the halos.
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $grow left bottom right top
  lappend keep_out [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [$row getSpacing]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {![llength $rows]} {
  error "no rows for spare cells"
}

proc fits {x0 y0 x1 y1} {
  foreach box $::keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $::clearance && $x1 > $bx0 - $::clearance &&
        $y0 < $by1 + $::clearance && $y1 > $by0 - $::clearance} {
      return 0
    }
  }
  return 1
}

# Grid points where a whole group fits in the row under the point, from the bottom row up. A
# group is placed in one row and legalization spreads it from there.
proc grid_points {pitch} {
  set core [$::block getCoreArea]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} \
        {set x [expr {$x + $pitch}]} {
      foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 orient site
        if {$y < $ry0 || $y >= $ry1} {
          continue
        }
        set left [expr {$rx0 + round(($x - $::width / 2 - $rx0) / $site) * $site}]
        set right [expr {$left + $::width}]
        if {$left >= $rx0 && $right <= $rx1 && [fits $left $ry0 $right $ry1]} {
          lappend points [list $left $ry0 $orient]
          break
        }
      }
    }
  }
  return $points
}

# GRID
# The pitch starts from the row area and shrinks until enough points are free. The groups then
# take points spread evenly through that list.
set groups $::env(SPARE_GROUPS)
set pitch [expr {sqrt($row_area / $groups)}]
set points [grid_points $pitch]
for {set step 0} {[llength $points] < $groups && $step < 60} {incr step} {
  set pitch [expr {$pitch * 0.95}]
  set points [grid_points $pitch]
}
if {[llength $points] < $groups} {
  error "only [llength $points] free grid points for $groups spare groups"
}
set chosen {}
for {set group 0} {$group < $groups} {incr group} {
  lappend chosen [lindex $points [expr {int(($group + 0.5) * [llength $points] / $groups)}]]
}

# PLACE AND TIE
set cells {}
set nets {}
set group 0
foreach point $chosen {
  lassign $point x y orient
  set members {}
  set index 0
  foreach master $masters {
    set short [string map {sg13g2_ ""} [$master getName]]
    set inst [odb::dbInst_create $block $master ${prefix}${group}_${index}_$short]
    lappend members $inst
    incr index
  }
  set pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    set cell [odb::dbInst_create $block $tie_master ${prefix}${group}_tie_$tie]
    set net [odb::dbNet_create $block ${prefix}${group}_low_$tie]
    [$cell findITerm $tie_pin] connect $net
    foreach iterm [lrange $pins [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend members $cell
    lappend nets $net
  }

  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend cells $inst
  }
  incr group
}

# SUPPLIES AND HOLD
# global_connect skips a held cell, so the supplies are joined first. Held ties and tie nets are
# also what keeps repair_tie_fanout from replacing them at placement. The flops are held too. The
# tree builder stops on a held flop (ODB-0370) only where it must reconnect the flop's clock pin,
# and a spare flop's clock pin is tied.
global_connect
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare [$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $nets {
  $net setDoNotTouch 1
}
puts [format "spare cells: %d groups of %d cells and %d ties on a %.1f um grid" \
  $groups [llength $masters] $ties [expr {$pitch / 1000.0}]]

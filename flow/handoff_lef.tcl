source flow/load.tcl

set block [ord::get_db_block]
set design $::env(DESIGN)
set lef $::env(HANDOFF_LEF)

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# OUTLINE
# write_abstract_lef gives SIZE, the bounding box, and nothing of an L. The outline therefore goes
# in as an obstruction on the OVERLAP layer, the LEF form for a rectilinear block. The polygon
# floorplan put an obstruction over the notch on every layer, which the abstract merges into its
# own, so every obstruction is cut to the die and the chip may place and route in the notch. The
# die is cut into horizontal bands for that.
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
set corners {}
for {set i 0} {$i < [$points size] - 1} {incr i} {
  set point [$points get $i]
  lappend corners [$point getX] [$point getY]
}

set levels [lsort -integer -unique [lmap {x y} $corners {set y}]]
set bands {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach {x0 y0} $corners {x1 y1} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend bands [list $left $bottom $right $top]
  }
}

# The parts of a rectangle that lie inside the die, one for each band it crosses.
proc clip {x0 y0 x1 y1} {
  set parts {}
  foreach band $::bands {
    lassign $band left bottom right top
    set part [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
    lassign $part a b c d
    if {$c > $a && $d > $b} {
      lappend parts $part
    }
  }
  return $parts
}

# ABSTRACT
write_abstract_lef $lef.raw
set handle [open $lef.raw]
set lines [split [read $handle] \n]
close $handle

if {[$polygon isRect]} {
  set overlap "     RECT  [join [lmap value [lindex $bands 0] {microns $value}]] ;"
} else {
  set overlap "     POLYGON  [join [lmap value $corners {microns $value}]] ;"
}

set failures {}
set kept {}
set clipped 0
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    lappend kept $line "    LAYER OVERLAP ;" $overlap
    continue
  }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
    set parts [clip {*}$box]
    if {$parts ne [list $box]} {
      incr clipped
      foreach part $parts {
        lappend kept "${indent}RECT  [join [lmap value $part {microns $value}]] ;"
      }
      continue
    }
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  lappend kept $line
}

# A layer whose every shape lay outside the outline is left with no shape, and goes too.
set text [join $kept \n]
while {[regsub -all {\n\s*LAYER \S+ ;(?=\n\s*(?:LAYER|END))} $text "" text]} {}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
file delete $lef.raw
puts "outline: [expr {[llength $corners] / 2}] corners on OVERLAP, $clipped obstructions cut to it"

# CHECK
# The file is read back as a library of its own, and its pins are held to the layout: every
# signal pin on the outline, every supply pin on the supply layer.
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef holds no macro $design"
}

set outline 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "OVERLAP"} {
    incr outline
  }
}
foreach shape [$master getPolygonObstructions] {
  if {[[$shape getTechLayer] getName] eq "OVERLAP"} {
    incr outline
  }
}
if {$outline == 0} {
  lappend failures "no outline on OVERLAP"
}

proc on_edge {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {ax ay} $::corners {bx by} [concat [lrange $::corners 2 end] [lrange $::corners 0 1]] {
    if {$ax == $bx && $x0 <= $ax && $x1 >= $ax && $y1 > min($ay, $by) && $y0 < max($ay, $by)} {
      return [list x $ax]
    }
    if {$ay == $by && $y0 <= $ay && $y1 >= $ay && $x1 > min($ax, $bx) && $x0 < max($ax, $bx)} {
      return [list y $ay]
    }
  }
  return {}
}

set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set sides {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [on_edge $box]
      if {$supply && $layer ne $supply_layer} {
        lappend failures "supply pin $name has a shape on $layer"
      }
      if {!$supply && ![llength $edge]} {
        lappend failures "pin $name at [microns [$box xMin]] [microns [$box yMin]] is not on the outline"
      }
      if {[llength $edge]} {
        dict incr sides "[lindex $edge 0] = [microns [lindex $edge 1]] $layer"
      }
      incr shapes
    }
  }
  if {$shapes == 0} {
    lappend failures "pin $name has no shape"
  }
  if {!$supply} {
    incr signals
  }
}

set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$signals != $ports} {
  lappend failures "$signals signal pins in the abstract, $ports ports in the layout"
}
foreach net $::env(SUPPLY_NETS) {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
    lappend failures "no supply pin $net"
  }
}

dict for {side count} $sides {
  puts "pin shapes on $side: $count"
}
foreach failure [lrange [lsort -unique $failures] 0 49] {
  puts "HANDOFF FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] fault(s) in $lef"
}

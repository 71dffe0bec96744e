source flow/load.tcl

foreach name {GRT_FLOORPLAN_OUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
file delete $::env(GRT_FLOORPLAN_OUT)
set started [clock milliseconds]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no database read, INPUT_DB is not set"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ROUTING CELLS
# The router keeps, for every routing cell and layer, the tracks of the cell (getCapacity) and its
# usage (getUsage). The usage counts the tracks that layer adjustments and obstructions take away
# as well as the wires, so the wires are counted from the guides and the rest is taken as reserved.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global-route grid in $::env(INPUT_DB)"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
  error "the global-route grid of $::env(INPUT_DB) is empty"
}
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set cell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

set layers {}
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend layers $name
  set direction($name) [$layer getDirection]
  set tech_layer($name) $layer
}

proc column_of {x} {
  return [$::grid getXIdx $x]
}
proc row_of {y} {
  return [$::grid getYIdx $y]
}

# WIRES FROM THE GUIDES
# A guide is a run of routing cells on one layer. Along a vertical layer it crosses the upper edge
# of every cell but its last, and the router books that crossing on the cell below the edge. A
# guide of one cell crosses no edge. Guides of one net can overlap, and the router books the net
# once an edge.
array set wires {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set crossed [dict create]
  foreach guide [$net getGuides] {
    incr guide_count
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    set x0 [column_of [$box xMin]]
    set x1 [column_of [expr {[$box xMax] - 1}]]
    set y0 [row_of [$box yMin]]
    set y1 [row_of [expr {[$box yMax] - 1}]]
    if {$direction($name) eq "VERTICAL"} {
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y < $y1} {incr y} {
          dict set crossed $name,$x,$y 1
        }
      }
    } else {
      for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x < $x1} {incr x} {
          dict set crossed $name,$x,$y 1
        }
      }
    }
  }
  foreach key [dict keys $crossed] {
    incr wires($key)
  }
}
if {$guide_count == 0} {
  error "no global-route guides in $::env(INPUT_DB)"
}

# Tracks, reserved tracks, capacity and wires of every cell with an edge on the layer
set tracked 0
set mismatched 0
foreach name $layers {
  set layer $tech_layer($name)
  set last_x [expr {$direction($name) eq "VERTICAL" ? $columns : $columns - 1}]
  set last_y [expr {$direction($name) eq "VERTICAL" ? $rows - 1 : $rows}]
  for {set x 0} {$x < $last_x} {incr x} {
    for {set y 0} {$y < $last_y} {incr y} {
      set tracks [expr {int([$grid getCapacity $layer $x $y])}]
      set usage [expr {int([$grid getUsage $layer $x $y])}]
      set count [expr {[info exists wires($name,$x,$y)] ? $wires($name,$x,$y) : 0}]
      set reserved [expr {$usage - $count}]
      if {$reserved < 0} {
        incr mismatched
        set reserved 0
      }
      set cell($name,$x,$y) [list $tracks [expr {$tracks - $reserved}] $count $usage]
      incr tracked $tracks
    }
  }
}
if {$tracked == 0} {
  error "the global-route grid of $::env(INPUT_DB) holds no capacity"
}
if {$mismatched > 0} {
  error "$mismatched routing cells hold more guide crossings than the router's usage"
}

# FLOORPLAN
# The spine runs from the banks' right edge to the halo left of the SRAM column. The halos are the
# placement blockages that abut the macros.
set banks {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "corr_bank"} {
    lappend banks $inst
  } else {
    lappend srams $inst
  }
}
if {[llength $banks] == 0 || [llength $srams] == 0} {
  error "no corr_bank instance or no SRAM in $::env(INPUT_DB)"
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]

set bank_left [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set bank_right [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set column_left [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set column_right [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]

proc halo {block srams side edge} {
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst $srams {
      set macro [$inst getBBox]
      if {[$box yMin] >= [$macro yMax] || [$box yMax] <= [$macro yMin]} {
        continue
      }
      if {$side eq "left" && [$macro xMin] == $edge && [$box xMax] == $edge} {
        lappend found [$box getDX]
      }
      if {$side eq "right" && [$macro xMax] == $edge && [$box xMin] == $edge} {
        lappend found [$box getDX]
      }
    }
  }
  if {![llength $found]} {
    error "no halo on the $side of the SRAM column"
  }
  return [tcl::mathfunc::min {*}$found]
}
set left_halo [halo $block $srams left $column_left]
set right_halo [halo $block $srams right $column_right]

# The tool obstructs the notch on every layer, so it is the obstruction over a corner of the die.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $tech_layer([lindex $layers 0]) || [$obstruction getInstance] ne "NULL"} {
    continue
  }
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq ""} {
  error "no notch obstruction at the top right corner of the die"
}
lassign $notch notch_left notch_bottom

# SRAM ROWS AND CHANNELS
# SRAMs below the notch form the column's rows. A gap between rows is a channel where both rows
# turn their pins to it, and a plain gap where they stand back to back.
proc pins_face_up {inst} {
  set total 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set total [expr {$total + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no signal pin location on [$inst getName]"
  }
  set box [$inst getBBox]
  return [expr {$total / $count > ([$box yMin] + [$box yMax]) / 2}]
}

set column_rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] {
  set box [$inst getBBox]
  if {[$box yMax] > $notch_bottom} {
    continue
  }
  set up [pins_face_up $inst]
  set unit [lindex [split [$inst getName] .] 0]
  if {[llength $column_rows] && [$box yMin] < [lindex $column_rows end 1]} {
    lassign [lindex $column_rows end] low high unit all_up any_up right
    lset column_rows end [list $low [expr {max($high, [$box yMax])}] $unit [expr {$all_up && $up}] \
      [expr {$any_up || $up}] [expr {max($right, [$box xMax])}]]
  } else {
    lappend column_rows [list [$box yMin] [$box yMax] $unit $up $up [$box xMax]]
  }
}
if {![llength $column_rows]} {
  error "no SRAM row below the notch"
}

# REGIONS
# A region is a list of rectangles. The right margin starts at each row's own right edge, so the
# free strip beside the narrower averagers counts with it.
set band_left [expr {$column_left - $left_halo}]
set band_right [expr {$column_right + $right_halo}]
set column_top [lindex $column_rows end 1]
set regions {}
lappend regions [list spine [list [list $bank_right [$die yMin] $band_left [$die yMax]]]]

proc add_rectangle {rectangles x0 y0 x1 y1} {
  lassign [lindex $rectangles end] last_x0 - last_x1 last_y1
  if {[llength $rectangles] && $last_x0 == $x0 && $last_x1 == $x1 && $last_y1 == $y0} {
    lset rectangles end 3 $y1
  } else {
    lappend rectangles [list $x0 $y0 $x1 $y1]
  }
  return $rectangles
}
set margin {}
set floor [$die yMin]
foreach row $column_rows {
  lassign $row low high - - - right
  set margin [add_rectangle $margin $band_right $floor [$die xMax] $low]
  set margin [add_rectangle $margin [expr {$right + $right_halo}] $low [$die xMax] $high]
  set floor $high
}
lappend regions [list "right margin" $margin]

lappend regions [list "left margin" [list [list [$die xMin] [$die yMin] $bank_left [$die yMax]]]]
for {set index 1} {$index < [llength $banks]} {incr index} {
  set lower [lindex $banks [expr {$index - 1}]]
  set upper [lindex $banks $index]
  lappend regions [list "channel [$lower getName]-[$upper getName]" \
    [list [list $bank_left [[$lower getBBox] yMax] $bank_right [[$upper getBBox] yMin]]]]
}

lappend regions [list "host band" [list [list $band_left [$die yMin] $band_right [lindex $column_rows 0 0]]]]
set channel_count [dict create]
for {set index 1} {$index < [llength $column_rows]} {incr index} {
  lassign [lindex $column_rows [expr {$index - 1}]] - lower_top unit lower_up
  lassign [lindex $column_rows $index] upper_bottom - - - upper_up
  if {$lower_up && !$upper_up} {
    dict incr channel_count $unit
    set name "$unit channel [dict get $channel_count $unit]"
  } else {
    set name "gap above $unit"
  }
  lappend regions [list $name [list [list $band_left $lower_top $band_right $upper_bottom]]]
}
lappend regions [list "band under the notch" [list [list $band_left $column_top [$die xMax] $notch_bottom]]]
lappend regions [list "corner left of the notch" \
  [list [list $band_left $notch_bottom $notch_left [$die yMax]]]]

# Routing cells of a region, by their centres
proc region_cells {rectangles} {
  set found {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    for {set x [column_of $x0]} {$x < $::columns} {incr x} {
      set centre_x [expr {([lindex $::grid_x $x] + [lindex $::grid_x [expr {$x + 1}]]) / 2}]
      if {$centre_x < $x0} {
        continue
      }
      if {$centre_x >= $x1} {
        break
      }
      for {set y [row_of $y0]} {$y < $::rows} {incr y} {
        set centre_y [expr {([lindex $::grid_y $y] + [lindex $::grid_y [expr {$y + 1}]]) / 2}]
        if {$centre_y < $y0} {
          continue
        }
        if {$centre_y >= $y1} {
          break
        }
        lappend found $x $y
      }
    }
  }
  return $found
}

# DEMAND BY REGION
set threshold 0.85
set region_lines {}
set cut_lines {}
foreach region $regions {
  lassign $region name rectangles
  set cells [region_cells $rectangles]
  if {![llength $cells]} {
    error "region $name holds no routing cell"
  }
  foreach layer $layers {
    set ratios {}
    set heat {}
    set over 0
    set blocked 0
    array unset cut
    foreach {x y} $cells {
      if {![info exists cell($layer,$x,$y)]} {
        continue
      }
      lassign $cell($layer,$x,$y) tracks capacity count usage
      set line [expr {$direction($layer) eq "VERTICAL" ? $y : $x}]
      if {![info exists cut($line)]} {
        set cut($line) {0 0 0}
      }
      lassign $cut($line) cut_tracks cut_capacity cut_count
      set cut($line) [list [expr {$cut_tracks + $tracks}] [expr {$cut_capacity + $capacity}] \
        [expr {$cut_count + $count}]]
      if {$tracks > 0} {
        lappend heat [expr {double($usage) / $tracks}]
      }
      if {$capacity <= 0} {
        incr blocked
        continue
      }
      set ratio [expr {double($count) / $capacity}]
      lappend ratios $ratio
      if {$ratio > $threshold} {
        incr over
      }
    }
    if {![llength $ratios]} {
      lappend region_lines [format "%-30s %-7s %6d %6d %6s %6s %6s %6s" $name $layer 0 $blocked - - - -]
      continue
    }
    set ratios [lsort -real $ratios]
    set heat [lsort -real $heat]
    set p95 [lindex $ratios [expr {int(ceil(0.95 * [llength $ratios])) - 1}]]
    set heat_p95 [lindex $heat [expr {int(ceil(0.95 * [llength $heat])) - 1}]]
    set summary($name,$layer) [list [lindex $ratios end] $over]
    lappend region_lines [format "%-30s %-7s %6d %6d %5.0f%% %5.0f%% %6d %5.0f%%" $name $layer \
      [llength $ratios] $blocked [expr {100 * [lindex $ratios end]}] [expr {100 * $p95}] $over \
      [expr {100 * $heat_p95}]]

    # Fullest cut lines across the region: rows for a vertical layer, columns for a horizontal one
    set lines {}
    foreach line [array names cut] {
      lassign $cut($line) cut_tracks cut_capacity cut_count
      if {$cut_capacity > 0} {
        set ratio [expr {double($cut_count) / $cut_capacity}]
        lappend lines [list $line $ratio $cut_count $cut_capacity $cut_tracks]
      }
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $lines] 0 2] {
      lassign $entry line ratio count capacity tracks
      if {$direction($layer) eq "VERTICAL"} {
        set place "y [um [lindex $grid_y $line]]-[um [lindex $grid_y [expr {$line + 1}]]]"
      } else {
        set place "x [um [lindex $grid_x $line]]-[um [lindex $grid_x [expr {$line + 1}]]]"
      }
      lappend cut_lines [format "%-30s %-7s %-22s %6d %6d %6d %5.0f%%" $name $layer $place $count $capacity \
        $tracks [expr {100 * $ratio}]]
    }
  }
}

# SPINE BY HEIGHT
# The fullest row of routing cells across the spine in each band of ten rows, on the vertical layers.
set spine_cells [region_cells [lindex $regions 0 1]]
set vertical [lmap layer $layers {expr {$direction($layer) eq "VERTICAL" ? $layer : [continue]}}]
set band 10
array unset row_sum
foreach {x y} $spine_cells {
  foreach layer $vertical {
    if {![info exists cell($layer,$x,$y)]} {
      continue
    }
    lassign $cell($layer,$x,$y) tracks capacity count
    if {![info exists row_sum($layer,$y)]} {
      set row_sum($layer,$y) {0 0 0}
    }
    lassign $row_sum($layer,$y) sum_count sum_capacity sum_tracks
    set row_sum($layer,$y) [list [expr {$sum_count + $count}] [expr {$sum_capacity + $capacity}] \
      [expr {$sum_tracks + $tracks}]]
  }
}
set profile {}
for {set first 0} {$first < $rows - 1} {incr first $band} {
  set fields {}
  foreach layer $vertical {
    set best {0 0 0}
    for {set y $first} {$y < min($first + $band, $rows - 1)} {incr y} {
      if {![info exists row_sum($layer,$y)]} {
        continue
      }
      lassign $row_sum($layer,$y) count capacity
      set fullest [expr {double([lindex $best 0]) / max([lindex $best 1], 1)}]
      if {$capacity > 0 && double($count) / $capacity >= $fullest} {
        set best $row_sum($layer,$y)
      }
    }
    lappend fields [format "%5d %5d %5d" {*}$best]
  }
  lappend profile [format "%8s %8s   %s" [um [lindex $grid_y $first]] \
    [um [lindex $grid_y [expr {min($first + $band, $rows)}]]] [join $fields "   "]]
}

# NETS
# The shortest path is the half perimeter, raised where the pins lie below and above a macro whose
# width spans all of them: no vertical layer crosses a macro, so the net must go round the
# macro's nearer end and back. Metal5 is horizontal and passes over the SRAMs, so a macro costs no
# horizontal detour. The guide length is the centre-to-centre run of each guide.
set macros {}
foreach inst [concat $banks $srams] {
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set slack [expr {200 * $dbu}]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $points] < 4} {
    continue
  }
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set bound [expr {$x1 - $x0 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set detour 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx0 || $x1 > $mx1} {
      continue
    }
    # A pin on a macro's own edge counts on that side of it.
    set below 0
    set above 0
    foreach y $ys {
      if {$y <= $my0 || ($y < $my1 && $y - $my0 < $my1 - $y)} {
        set below 1
      } else {
        set above 1
      }
    }
    if {$below && $above} {
      set detour [expr {max($detour, 2 * min($x0 - $mx0, $mx1 - $x1))}]
    }
  }
  set bound [expr {$bound + $detour}]
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy], $cell_size) - $cell_size}]
  }
  set excess [expr {$length - 2 * $bound - $slack}]
  lappend nets [list [$net getName] [expr {[llength $points] / 2}] $bound $detour $length $excess]
}
if {![llength $nets]} {
  error "no routed net in $::env(INPUT_DB)"
}
set nets [lsort -real -decreasing -index 5 $nets]
set detoured [lmap entry $nets {expr {[lindex $entry 5] > 0 ? $entry : [continue]}}]

# Guide length over the shortest path
set bins {1.0 1.25 1.5 2.0 3.0 5.0 10.0}
set histogram [lrepeat [expr {[llength $bins] + 2}] 0]
foreach entry $nets {
  lassign $entry name pins bound detour length
  if {$bound == 0} {
    lset histogram end [expr {[lindex $histogram end] + 1}]
    continue
  }
  set ratio [expr {double($length) / $bound}]
  set bin 0
  while {$bin < [llength $bins] && $ratio >= [lindex $bins $bin]} {
    incr bin
  }
  lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
}

# REPORT
set out [open $::env(GRT_FLOORPLAN_OUT) w]
puts $out "Global-route floorplan report on $::env(INPUT_DB)"
puts $out ""
puts $out "Usage and capacity are the router's own, from the gcell grid that the last global route of the"
puts $out "stage left in the database (dbGCellGrid getCapacity and getUsage). Nothing is routed again and no"
puts $out "parasitics are read. Per routing cell and layer:"
puts $out "  tracks    getCapacity, the tracks of the cell before any reduction"
puts $out "  wires     guide crossings of the cell's upper edge (vertical layer) or right edge (horizontal)"
puts $out "  reserved  getUsage - wires, the tracks taken by layer adjustments and obstructions"
puts $out "  capacity  tracks - reserved, the router's capacity; demand is wires / capacity"
puts $out "A cell belongs to the region that holds its centre. Cells of no capacity (under a macro) are"
puts $out "counted as blocked and left out of the figures. The heat column is the 95th percentile of"
puts $out "getUsage / getCapacity, the measure of the router's own congestion map."
puts $out ""
puts $out [format "Routing cells of %s um, %d x %d, on %s" [um $cell_size] $columns $rows [join $layers ", "]]
puts $out "Guides: $guide_count"
puts $out [format "Banks from x = %s to %s um" [um $bank_left] [um $bank_right]]
puts $out [format "SRAM column from x = %s to %s um, halos of %s um left and %s um right" \
  [um $column_left] [um $column_right] [um $left_halo] [um $right_halo]]
puts $out [format "Notch from x = %s um and y = %s um, top of the SRAM column at y = %s um" \
  [um $notch_left] [um $notch_bottom] [um $column_top]]
puts $out ""

# Aims: every spine cell within the threshold on the vertical layers, and no net detoured
puts $out "Aims"
foreach layer $vertical {
  lassign $summary(spine,$layer) highest over
  puts $out [format "  spine %-7s at most %.0f%% in every cell: %s (highest %.0f%%, %d cells above)" $layer \
    [expr {100 * $threshold}] [expr {$over ? "missed" : "met"}] [expr {100 * $highest}] $over]
}
puts $out [format "  no net detoured by congestion: %s (%d nets)" \
  [expr {[llength $detoured] ? "missed" : "met"}] [llength $detoured]]
puts $out ""
puts $out "Regions (um)"
foreach region $regions {
  lassign $region name rectangles
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    puts $out [format "  %-30s x %8s to %8s   y %8s to %8s" $name [um $x0] [um $x1] [um $y0] [um $y1]]
    set name ""
  }
}
puts $out ""
puts $out "Demand by region (cells above [expr {round(100 * $threshold)}]% of capacity)"
puts $out [format "%-30s %-7s %6s %6s %6s %6s %6s %6s" region layer cells blocked max p95 over heat]
foreach line $region_lines {
  puts $out $line
}
puts $out ""
puts $out "Fullest rows (vertical layers) and columns (horizontal layers) of each region"
puts $out [format "%-30s %-7s %-22s %6s %6s %6s %6s" region layer place wires cap tracks demand]
foreach line $cut_lines {
  puts $out $line
}
puts $out ""
puts $out "Spine by height: fullest row of each band of $band rows (wires, capacity, tracks)"
puts $out [format "%8s %8s   %-17s   %-17s" y_from y_to {*}$vertical]
foreach line $profile {
  puts $out $line
}
puts $out ""
puts $out "Nets: [llength $nets] with guides and two or more pins"
puts $out [format "Detoured by congestion (guides > 2 x shortest path + 200 um): %d" [llength $detoured]]
puts $out ""
puts $out "Guide length over shortest path"
set low 0
foreach bin [concat $bins inf] count [lrange $histogram 0 end-1] {
  puts $out [format "  %5s to %5s   %6d" $low $bin $count]
  set low $bin
}
puts $out [format "  %-14s   %6d" "no span" [lindex $histogram end]]
puts $out ""
puts $out "Largest excess over 2 x shortest path + 200 um (um)"
puts $out [format "%-48s %5s %9s %9s %9s %9s" net pins shortest macro guides excess]
foreach entry [lrange $nets 0 29] {
  lassign $entry name pins bound detour length excess
  puts $out [format "%-48s %5d %9.0f %9.0f %9.0f %9.0f" $name $pins [um $bound] [um $detour] [um $length] \
    [um $excess]]
}
puts $out ""
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $out [format "Run time after reading the database: %.1f s" $seconds]
close $out
puts "report written: $::env(GRT_FLOORPLAN_OUT)"

source flow/load.tcl

foreach name {CONGESTION_CSV CONGESTION_MACROS CONGESTION_LAYERS LAYER_ADJUSTMENTS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(INPUT_DB) holds no global-route grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# STORED USAGE
# The grid is written by the stage's last reroute. Its usage counts the tracks that the power grid,
# the macros and the layer adjustments take away as well as the wires.
set layers {}
foreach name $::env(CONGESTION_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    error "$name is not a vertical routing layer"
  }
  lappend layers $layer
}
# A vertical edge joins a cell to the one above it, so the top row has none and is left out.
set rows [expr {[llength $ys] - 2}]
set stored [dict create]
foreach layer $layers {
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      dict set stored [$layer getName] $x $y [list $capacity [$grid getUsage $layer $x $y]]
    }
  }
}

# TRACKS TAKEN BEFORE ANY WIRE
# An incremental round on a fresh read sets up the router's capacities without loading the stored
# guides, so the grid it writes holds only what is taken away. It needs the stage's own layer range
# and adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {name adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $name $adjustment
}
global_route -start_incremental -allow_congestion
global_route -end_incremental
set grid [$block getGCellGrid]

# The table is written under another name and renamed once it is complete, so that a failed run
# leaves no table for make to take as up to date.
set out [open $::env(CONGESTION_CSV).partial w]
puts $out "layer,x,y,left_um,bottom_um,right_um,top_um,capacity,usage,blocked"
set over 0
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      lassign [dict get $stored $name $x $y] capacity usage
      set blocked [$grid getUsage $layer $x $y]
      if {$blocked > $usage} {
        incr over
      }
      puts $out [format "%s,%d,%d,%.2f,%.2f,%.2f,%.2f,%g,%g,%g" $name $x $y \
        [ord::dbu_to_microns [lindex $xs $x]] [ord::dbu_to_microns [lindex $ys $y]] \
        [ord::dbu_to_microns [lindex $xs $x+1]] [ord::dbu_to_microns [lindex $ys $y+1]] \
        $capacity $usage $blocked]
    }
  }
}
close $out
if {$over > 0} {
  error "$over routing cells lose more tracks than the stage recorded as used, so the layer\
    settings differ from the stage's"
}

# MACROS AND OUTLINE
set out [open $::env(CONGESTION_MACROS) w]
puts $out "name,master,left_um,bottom_um,right_um,top_um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  puts $out [format "die,,%.2f,%.2f,," [ord::dbu_to_microns [$point x]] [ord::dbu_to_microns [$point y]]]
}
close $out
file rename -force $::env(CONGESTION_CSV).partial $::env(CONGESTION_CSV)
puts "routing cells written: [expr {([llength $xs] - 1) * $rows}] per layer"

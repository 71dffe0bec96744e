source flow/load.tcl
source flow/scenes.tcl
source flow/route_steps.tcl
source flow/legalize.tcl
source flow/electrical.tcl
source flow/electrical_guard.tcl
source flow/yoke_otdr/antenna_nets.tcl

# SCENES
# Each corner reads its own copy of the routed parasitics, scaled as sign-off scales them.
set ::clock_tree_built 1
read_mode_scenes $::env(ECO_MODES) [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
set_wire_parasitics
set_dont_use $::env(DONT_USE)

set reports $::env(REPORTS_DIR)
file mkdir $reports

# ROUND NAME
# The stage runs in rounds on its own output: eco on the routed database, then ECO_NAME=eco2 on
# that. Each round's reports and new cells carry its name.
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

# Each signal net's pins with their cells' masters and places, to find the nets that an edit
# touched.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

# Worst setup and hold slack of each scene, in ns.
proc worst_slacks {} {
  set slacks [dict create]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set slacks $scene $side [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
  }
  return $slacks
}

proc count_instances {block master} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  return $count
}

write_scene_summary ${eco}_before
set slacks_before [worst_slacks]

# TIMING REPAIR
# The routed nets keep their extracted parasitics. repair_timing takes a routed design's changed
# nets from the incremental global route. Setup is repaired by sizing and pin swaps alone. On the
# routed top, rebuffering stopped with RSZ-0074 (a route to 2 of a net's 6 pins) on a net that
# the repair had not edited, and buffer removal ended in a segmentation fault.
remove_fillers
set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters_before [cell_masters $block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Slew and capacitance come first, on the routed parasitics, by sizing each failing net's driver
# (flow/electrical.tcl).
set electrical_left [electrical_repair $::env(ECO_ELECTRICAL_ROUNDS) $::env(ECO_ELECTRICAL_MARGIN) \
  $::env(ECO_ELECTRICAL_BUFFER) $reports/${eco}_electrical_repair.txt ${eco}_electrical \
  $::env(ECO_ELECTRICAL_FAR)]
write_scene_summary ${eco}_electrical
repair_timing -sequence sizeup,swap -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -match_cell_footprint
write_scene_summary ${eco}_repaired

# DIODES AT MACRO INPUTS
# A macro input whose abstract gives no gate area hides its gates from the antenna check, so its
# net keeps a diode. A buffer put in front of such a pin leaves the diode placed before routing
# on the driver's net, so the pin's new net gets one of its own, placed at the pin and legalized
# with the other new cells.
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] hasDefaultAntennaModel]} {
      continue
    }
    set masters [lmap load [$net getITerms] {[[$load getInst] getMaster] getName}]
    if {$::env(ANTENNA_CELL) in $masters} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode ${eco}_antenna_[incr diodes]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
puts "diodes added at macro inputs: $diodes"

# NEW AND RESIZED CELLS
# Setup repair only sizes, so every new cell but the diodes and the electrical repair's buffers
# comes from hold repair.
set added [dict create]
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    dict incr added $master
    lappend changed $name
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
    lappend changed $name
  }
}
set hold_cells [expr {[tcl::mathop::+ 0 {*}[dict values $added]] - $diodes - $::electrical_buffers}]
puts "hold cells added: $hold_cells, resized: $resized"

# LEGALIZATION
# Hold delay cells crowd the 40 um channels between facing SRAMs, and with the default search
# (500 sites, 100 rows) six of them found no free site. The nearest free rows then lie beyond
# the macros.
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
legalize_changed $block $masters_before {500 500}

# How far legalization moved the new and resized cells, the largest first.
set dbu [$block getDefUnits]
set moves {}
foreach name $changed {
  lassign [dict get $places_before $name] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  lappend moves [list $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}
set moves [lsort -real -decreasing -index 1 $moves]
set moved [open $reports/${eco}_moves.txt w]
foreach move $moves {
  puts $moved [format "%-60s %8.1f um" {*}$move]
}
close $moved
puts "largest legalization moves: [lrange $moves 0 4]"

# TOUCHED WIRES
# A net whose pins changed or moved loses its wire and is routed again from its new guide.
# repair_timing already drops the wires of the nets that it edits, so this catches the nets of
# the new diodes.
set touched 0
set destroyed 0
dict for {name found} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $found} {
    continue
  }
  incr touched
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "touched nets: $touched, wires destroyed here: $destroyed"
global_route -end_incremental

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $reports/${eco}_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set round_diodes [count_instances $block $::env(ANTENNA_CELL)]
# Diodes may go on the do-not-touch nets (flow/yoke_otdr/antenna_nets.tcl).
antenna_rounds $::env(ANTENNA_ROUNDS) $route_args $reports/${eco}_antennas.txt
set round_diodes [expr {[count_instances $block $::env(ANTENNA_CELL)] - $round_diodes}]
set drc_count [drt::detailed_route_num_drvs]
set antenna_nets [ant::antenna_violation_count]

fill_and_write

# EXTRACTED TIMING
set modes $::env(ECO_MODES)
dict for {corner spef} [extract_corners] {
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
}
write_scene_summary ${eco}_routed
set slacks_after [worst_slacks]

foreach scene [sta::scenes] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/${eco}_${scene}_setup.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/${eco}_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco}_electrical.txt
tee -file $reports/${eco}_area.txt {report_design_area}

# SUMMARY
set summary [open $reports/${eco}_summary.txt w]
puts $summary [format "%-32s %6d" "electrical repair buffers" $::electrical_buffers]
puts $summary [format "%-32s %6d" "electrical pins left at repair" $electrical_left]
puts $summary [format "%-32s %6d" "hold cells added" $hold_cells]
puts $summary [format "%-32s %6d" "cells resized" $resized]
puts $summary [format "%-32s %6d" "diodes at macro inputs" $diodes]
puts $summary [format "%-32s %6d" "diodes from antenna rounds" $round_diodes]
puts $summary [format "%-32s %6d" "detailed route violations" $drc_count]
puts $summary [format "%-32s %6d" "nets over the antenna ratio" $antenna_nets]
puts $summary ""
puts $summary "cells added by master"
dict for {master count} $added {
  puts $summary [format "  %-30s %6d" $master $count]
}
puts $summary ""
puts $summary [format "%-16s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene [sta::scenes] {
  puts $summary [format "%-16s %12.3f %12.3f %12.3f %12.3f" $scene \
    [dict get $slacks_before $scene max] [dict get $slacks_after $scene max] \
    [dict get $slacks_before $scene min] [dict get $slacks_after $scene min]]
}
close $summary
puts [exec cat $reports/${eco}_summary.txt]

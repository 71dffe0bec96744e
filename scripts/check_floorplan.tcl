read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set notes {}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc fail {message} {
  lappend ::failures $message
}

# Reads one key of a section of the locked limits file.
proc limit {section key} {
  set text [exec cat $::env(LIMITS_FILE)]
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
      set inside [expr {$name eq $section}]
    } elseif {$inside && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $line -> value]} {
      return $value
    }
  }
  error "$key not found under \[$section\] in $::env(LIMITS_FILE)"
}

# Follows a net down through buffers: the pins and output ports that it finally feeds.
proc downstream {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue]}}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins $iterm
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [downstream [$out getNet]] more_pins more_ports
        lappend pins {*}$more_pins
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $pins $ports]
}

# Follows a net up through buffers and clock gates to the port that drives it, if any.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set next [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# OUTLINE AND STACK
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width - $::env(DIE_WIDTH)) > 0.01 || abs($height - $::env(DIE_HEIGHT)) > 0.01} {
  fail "die is $width x $height um, the flow's settings give $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
}
set channel [expr {($::env(STACK_HEIGHT) - $::env(STACK_COUNT) * $height) / ($::env(STACK_COUNT) - 1)}]
if {$channel < 0 || $channel > $::env(CHANNEL_MAX) + 0.01} {
  fail "$::env(STACK_COUNT) banks of $height um leave channels of $channel um in $::env(STACK_HEIGHT) um (0 to $::env(CHANNEL_MAX) allowed)"
}

# KEEP-OUTS
# No cell centre may lie in the margin between core and die. Centres are used because a
# database from global placement is not legalized yet. check_placement judges the rest.
foreach {side inset} [list left [expr {[$core xMin] - [$die xMin]}] bottom [expr {[$core yMin] - [$die yMin]}] \
    right [expr {[$die xMax] - [$core xMax]}] top [expr {[$die yMax] - [$core yMax]}]] {
  if {[microns $inset] < $::env(CORE_MARGIN) - 0.001} {
    fail "core margin on the $side is [microns $inset] um, less than $::env(CORE_MARGIN)"
  }
}
set outside 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
    if {$outside <= 5} {
      fail "cell [$inst getName] lies outside the core"
    }
  }
}
if {$outside > 5} {
  fail "[expr {$outside - 5}] more cells lie outside the core"
}

# UTILIZATION
# The outline must give the final target from the synthesized area and the planned growth, and
# the placed cells must already fit under that target.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set synth_area [lindex [regexp -inline -line {^logic_area_um2 (\S+)} [exec cat $::env(SYNTH_STATS)]] 1]
set planned [expr {100.0 * $synth_area * $::env(FINAL_GROWTH) / $core_area}]
set placed [expr {100.0 * $cell_area / $core_area}]
lappend notes [format "core %.0f um2, synthesized %.0f um2, placed %.0f um2 (%.3f of synthesis)" \
  $core_area $synth_area $cell_area [expr {$cell_area / $synth_area}]]
lappend notes [format "utilization placed %.1f%%, planned final %.1f%% (target %s%%)" $placed $planned $::env(UTILIZATION_TARGET)]
if {abs($planned - $::env(UTILIZATION_TARGET)) > 1.0} {
  fail [format "planned final utilization %.1f%% is not within 1 point of %s%%" $planned $::env(UTILIZATION_TARGET)]
}
if {$placed > $::env(UTILIZATION_TARGET)} {
  fail [format "placed utilization %.1f%% is already over the final target" $placed]
}

# MACRO ORIENTATION
foreach inst $macros {
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    fail "macro [$inst getName] is placed [$inst getOrient], allowed: $::env(MACRO_ORIENTATIONS)"
  }
}
lappend notes "macros: [llength $macros]"

# PINS
set top_layer [limit routing top_layer]
set supply_layer [limit routing top_supply_layer]
set signal_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name has no shape"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fail "supply pin $name is on $layer, not $supply_layer"
        }
        continue
      }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "pin $name reaches outside the die"
      }
      if {$layer ni $::env(PIN_LAYERS)} {
        fail "pin $name is on $layer, not on $::env(PIN_LAYERS)"
      }
      set edge [expr {[$box xMax] == [$die xMax] ? "right" : [$box xMin] == [$die xMin] ? "left" : \
        [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : "inside"}]
      if {$edge ne $::env(PIN_EDGE)} {
        fail "pin $name is on the $edge edge, not the $::env(PIN_EDGE)"
        continue
      }
      lappend signal_pins [list $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}

# Groups run from the top of the edge down, in data-flow order.
set previous 0
set out_of_order {}
foreach entry [lsort -real -decreasing -index 1 $signal_pins] {
  lassign $entry name y
  set group -1
  set index 0
  foreach patterns $::env(PIN_GROUPS) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $index
      }
    }
    incr index
  }
  if {$group < 0} {
    fail "pin $name belongs to no pin group"
  } elseif {$group < $previous} {
    lappend out_of_order $name
  } else {
    set previous $group
  }
  if {$name eq $::env(CLOCK_PORT) && abs($y - $height / 2) > $::env(CLOCK_PIN_WINDOW)} {
    fail "clock pin at y = $y um is more than $::env(CLOCK_PIN_WINDOW) um from the middle of the edge"
  }
}

if {[llength $out_of_order]} {
  fail "[llength $out_of_order] pins break the group order, from [lindex $out_of_order 0]"
}

# SCAN CHAINS
# Each chain runs from its scan_in bit through scan flops to the same bit of scan_out, on one
# clock, with the scan enable from its port.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  while {1} {
    lassign [downstream $net] pins ports
    set next [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SCD" ? [$pin getInst] : [continue]}}]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    incr length
    dict incr clocks [source_port [[$flop findITerm CLK] getNet]]
    if {[source_port [[$flop findITerm SCE] getNet]] ne $::env(SCAN_ENABLE_PORT)} {
      fail "scan enable of $name does not come from $::env(SCAN_ENABLE_PORT)"
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $next] > 1} {
    fail "chain $chain forks after $length flops"
  }
  set expected "$::env(SCAN_OUT_PORT)\[$chain\]"
  set ends [lmap port $ports {expr {[string match "$::env(SCAN_OUT_PORT)*" $port] ? $port : [continue]}}]
  if {$ends ne [list $expected]} {
    fail "chain $chain ends at '$ends', not $expected"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain runs on clocks '[dict keys $clocks]'"
  }
  lappend lengths $length
  lappend notes "chain $chain: $length flops on clock [dict keys $clocks]"
}
set unchained [lmap {name chain} $scan_flops {expr {$chain ? [continue] : $name}}]
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}

# SPARE CELLS
# A spare flop is a plain flop with its clock tied, so it is counted here and not with the chains.
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(SPARE_PREFIX)* $name] || [[$inst getMaster] getName] eq [lindex $::env(TIE_LO) 0]} {
    continue
  }
  incr spare_cells
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  incr spare_flops
  if {[dict exists $scan_flops $name]} {
    fail "spare flop $name is a scan flop"
  }
  set driver [expr {[$clock getNet] eq "NULL" ? "NULL" : [[$clock getNet] getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $::env(TIE_LO) 0]} {
    fail "clock pin of spare flop $name is not tied"
  }
}
set planned [expr {$::env(SPARE_GROUPS) * [llength $::env(SPARE_CELLS)]}]
if {$spare_cells != $planned} {
  fail "$spare_cells spare cells, the plan has $planned"
}
lappend notes "spare cells: $spare_cells, of them $spare_flops flops outside the chains"

# ROUTING LAYERS
# The router's settings, the pins above and the grid's layers are held to the limit here. Signal
# wires are judged against it by signoff's routing check once the block is routed.
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[lsearch $order $::env(MAX_ROUTING_LAYER)] > [lsearch $order $top_layer]} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), above $top_layer"
}
foreach name {VDD_COR VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {[lsort [dict keys $layers]] ne [lsort $::env(GRID_LAYERS)]} {
    fail "supply $name has straps on '[dict keys $layers]', the plan has '$::env(GRID_LAYERS)'"
  }
}

# VERDICT
foreach note $notes {
  puts "floorplan check: $note"
}
foreach failure $failures {
  puts "FLOORPLAN CHECK FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan or scan target(s) missed"
}
puts "FLOORPLAN CHECK PASS"

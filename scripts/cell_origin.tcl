source flow/load.tcl

foreach name {CELL_ORIGIN_DBS CELL_ORIGIN_OUT DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set spare_patterns [expr {[info exists ::env(CELL_ORIGIN_SPARES)] ? $::env(CELL_ORIGIN_SPARES) : ""}]

# DATABASE LIST
# Each stage is written from the one before it, so a list whose files are not in the order of
# their dates is out of build order or mixes builds.
set files $::env(CELL_ORIGIN_DBS)
if {[llength $files] < 2} {
  error "CELL_ORIGIN_DBS names [llength $files] file, at least two are needed"
}
set stages {}
set last_time 0
set last_file ""
foreach file $files {
  if {![file isfile $file]} {
    error "no database $file"
  }
  set extension [file extension $file]
  if {$extension ni {.odb .v} || ($extension eq ".v" && $file ne [lindex $files 0])} {
    error "$file is neither a stage database nor the synthesized netlist at the head of the list"
  }
  set stage [file rootname [file tail $file]]
  if {$stage in $stages} {
    error "stage $stage is named twice in CELL_ORIGIN_DBS"
  }
  set time [file mtime $file]
  if {$time < $last_time} {
    error "$file is older than $last_file, so the list is not in build order"
  }
  lappend stages $stage
  set last_time $time
  set last_file $file
}

# CELL KINDS
set physical_kinds {fill tap decap "antenna diode"}
set logic_kinds {logic flop buffer inverter "hold cell" "port buffer" "scan enable buffer" "clock buffer" \
  "clock gate" "clock gate clone" tie spare macro}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Nets fed by the scan and test enables through buffers and inverters.
proc test_enable_nets {block} {
  set nets [dict create]
  set queue {}
  foreach port [list $::env(SCAN_ENABLE_PORT) test_mode] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc cell_kind {inst enable_nets spare_patterns} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[matches_any $name $spare_patterns]} {
    return spare
  }
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match *decap* $master_name]} {
    return decap
  }
  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master_name]} {
    return "antenna diode"
  }
  if {[string match sg13g2_tie* $master_name]} {
    return tie
  }
  if {[string match sg13g2_*gcp_* $master_name]} {
    return [expr {[string match *_clone_* $name] ? "clock gate clone" : "clock gate"}]
  }
  if {[string match sg13g2_dlygate* $master_name] || [regexp {^hold[0-9]+$} $name]} {
    return "hold cell"
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
    set output_net NULL
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {[matches_any $name {clkbuf_* clkload* clkinv* delaybuf_*}]
        || ($output_net ne "NULL" && [$output_net getSigType] eq "CLOCK")} {
      return "clock buffer"
    }
    if {$input_net ne "NULL" && [dict exists $enable_nets [$input_net getName]]} {
      return "scan enable buffer"
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      return "port buffer"
    }
    return [expr {[string match sg13g2_buf_* $master_name] ? "buffer" : "inverter"}]
  }
  if {[$master isSequential]} {
    return flop
  }
  return logic
}

# A placed cell, as sign-off counts it, is a row cell with a signal pin: fill, decap and tap cells
# are left out, ties and antenna diodes are in.
proc placed_cell {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Name, master, kind, area and sign-off count of every instance of a block.
proc block_cells {block spare_patterns} {
  set dbu [expr {double([$block getDefUnits])}]
  set enable_nets [test_enable_nets $block]
  set placed [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $placed $master_name]} {
      dict set placed $master_name [placed_cell $master]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict set cells [$inst getName] [list $master_name [cell_kind $inst $enable_nets $spare_patterns] $area \
      [dict get $placed $master_name]]
  }
  return $cells
}

# A synthesized netlist is linked in the session's own database, every stage database in one of
# its own that is dropped once it has been read.
proc read_stage {file spare_patterns} {
  if {[file extension $file] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_corner_libraries slow
    if {[info exists ::env(MACRO_LEFS)]} {
      foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
      }
    }
    read_verilog $file
    link_design $::env(DESIGN)
    return [block_cells [ord::get_db_block] $spare_patterns]
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $::env(DESIGN)} {
    odb::dbDatabase_destroy $db
    error "$file does not hold the design $::env(DESIGN)"
  }
  set cells [block_cells [$chip getBlock] $spare_patterns]
  odb::dbDatabase_destroy $db
  return $cells
}

# A row holds a count and an area for each column: 0 added, 1 removed, 2 resized.
proc add_row {rows stage kind column count area} {
  upvar $rows table
  set key [list $stage $kind]
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0 0.0 0 0.0}
  }
  set row [dict get $table $key]
  lset row [expr {2 * $column}] [expr {[lindex $row [expr {2 * $column}]] + $count}]
  lset row [expr {2 * $column + 1}] [expr {[lindex $row [expr {2 * $column + 1}]] + $area}]
  dict set table $key $row
}

# DIFFERENCES
set rows [dict create]
set origin [dict create]
set counts [dict create]
set first_cells {}
set previous {}
foreach file $files stage $stages {
  set cells [read_stage $file $spare_patterns]
  dict set counts $stage [dict size $cells]
  puts "$stage: [dict size $cells] instances"
  if {$previous eq ""} {
    set first_cells $cells
    set previous $cells
    continue
  }
  dict for {name cell} $cells {
    lassign $cell master kind area
    if {![dict exists $previous $name]} {
      add_row rows $stage $kind 0 1 $area
      dict set origin $name [list $stage $kind]
      continue
    }
    lassign [dict get $previous $name] old_master old_kind old_area
    if {$old_master ne $master} {
      if {$old_kind eq "flop" && [string match sg13g2_sdf* $master] && ![string match sg13g2_sdf* $old_master]} {
        set kind "scan flop swap"
      }
      add_row rows $stage $kind 2 1 [expr {$area - $old_area}]
    }
  }
  dict for {name cell} $previous {
    if {![dict exists $cells $name]} {
      lassign $cell master kind area
      add_row rows $stage $kind 1 1 $area
      dict unset origin $name
    }
  }
  set previous $cells
}
set final_cells $previous

# TIE-OUT
proc column_sum {rows column {kinds ""}} {
  set sum 0
  dict for {key row} $rows {
    if {$kinds eq "" || [lindex $key 1] in $kinds} {
      set sum [expr {$sum + [lindex $row $column]}]
    }
  }
  return $sum
}
proc area_sum {cells {kinds ""}} {
  set count 0
  set area 0.0
  dict for {name cell} $cells {
    if {$kinds eq "" || [lindex $cell 1] in $kinds} {
      incr count
      set area [expr {$area + [lindex $cell 2]}]
    }
  }
  return [list $count $area]
}
lassign [area_sum $first_cells] first_count first_area
lassign [area_sum $final_cells] final_count final_area
set added [column_sum $rows 0]
set removed [column_sum $rows 2]
if {$first_count + $added - $removed != $final_count} {
  error "cells do not tie out: $first_count + $added - $removed is not $final_count"
}
set area_change [expr {[column_sum $rows 1] - [column_sum $rows 3] + [column_sum $rows 5]}]
if {abs($first_area + $area_change - $final_area) > 0.01} {
  error [format "area does not tie out: %.2f + %.2f is not %.2f um2" $first_area $area_change $final_area]
}
set previous_count $first_count
foreach stage [lrange $stages 1 end] {
  set stage_added 0
  set stage_removed 0
  dict for {key row} $rows {
    if {[lindex $key 0] eq $stage} {
      incr stage_added [lindex $row 0]
      incr stage_removed [lindex $row 2]
    }
  }
  if {$previous_count + $stage_added - $stage_removed != [dict get $counts $stage]} {
    error "stage $stage does not tie out: $previous_count + $stage_added - $stage_removed is not [dict get $counts $stage]"
  }
  set previous_count [dict get $counts $stage]
}

# TABLE
set out [open $::env(CELL_ORIGIN_OUT) w]
set line_format "%-10s %-20s %7s %11s %7s %11s %7s %11s"
set rule [string repeat - 92]
puts $out "Cell origin of $::env(DESIGN), by stage database"
puts $out ""
foreach file $files {
  puts $out "  $file"
}
puts $out ""
puts $out [format "%s: %d instances, %.1f um2" [lindex $stages 0] $first_count $first_area]
puts $out ""
puts $out [format $line_format stage kind added "added um2" removed "removed um2" resized "resized um2"]
puts $out $rule
foreach stage [lrange $stages 1 end] {
  set printed 0
  foreach kind [list {*}$logic_kinds "scan flop swap" {*}$physical_kinds] {
    set key [list $stage $kind]
    if {![dict exists $rows $key]} {
      continue
    }
    lassign [dict get $rows $key] add_count add_area remove_count remove_area size_count size_area
    puts $out [format "%-10s %-20s %7d %11.1f %7d %11.1f %7d %11.1f" \
      [expr {$printed ? "" : $stage}] $kind $add_count $add_area $remove_count $remove_area $size_count $size_area]
    incr printed
  }
  if {!$printed} {
    puts $out [format "%-10s %s" $stage "no change"]
  }
  puts $out [format "%-10s %-20s %7d" "" "instances after" [dict get $counts $stage]]
}
puts $out $rule

# TOTALS BY KIND
puts $out ""
puts $out [format $line_format "" kind added "added um2" removed "removed um2" resized "resized um2"]
puts $out $rule
foreach kind [concat $logic_kinds [list "scan flop swap"] $physical_kinds] {
  set total {0 0.0 0 0.0 0 0.0}
  set found 0
  dict for {key row} $rows {
    if {[lindex $key 1] ne $kind} {
      continue
    }
    set found 1
    for {set column 0} {$column < 6} {incr column} {
      lset total $column [expr {[lindex $total $column] + [lindex $row $column]}]
    }
  }
  if {$found} {
    puts $out [format "%-10s %-20s %7d %11.1f %7d %11.1f %7d %11.1f" "" $kind {*}$total]
  }
}
puts $out $rule
puts $out [format "%-10s %-20s %7d %11.1f %7d %11.1f %7d %11.1f" "" "all" $added [column_sum $rows 1] \
  $removed [column_sum $rows 3] [column_sum $rows 4] [column_sum $rows 5]]

# SUMMARY
proc summary_line {out label count {area ""}} {
  if {$area eq ""} {
    puts $out [format "%-64s %8d" $label $count]
  } else {
    puts $out [format "%-64s %8d %12.1f um2" $label $count $area]
  }
}
puts $out ""
summary_line $out "synthesized instances ([lindex $stages 0])" $first_count $first_area
summary_line $out "  of which macros and hardened blocks" {*}[area_sum $first_cells macro]
summary_line $out "  of which ties and buffers" {*}[area_sum $first_cells {tie buffer}]
summary_line $out "added after synthesis" $added [column_sum $rows 1]
summary_line $out "removed after synthesis" $removed [column_sum $rows 3]
summary_line $out "final instances ([lindex $stages end]), tied out" $final_count $final_area
puts $out ""

# Repair cells are the buffers, inverters and hold cells that placement, tree-stage repair,
# global-route repair and the ECO rounds add. Tree cells, port and enable buffers and ties are
# counted apart.
set repair_kinds {buffer inverter "hold cell"}
set repair_added [column_sum $rows 0 $repair_kinds]
set repair_left 0
dict for {name found} $origin {
  lassign $found stage kind
  if {$kind in $repair_kinds} {
    incr repair_left
  }
}
summary_line $out "cells added by repair and ECO (buffers, inverters, hold cells)" $repair_added \
  [column_sum $rows 1 $repair_kinds]
set parts {}
foreach stage [lrange $stages 1 end] {
  set count 0
  foreach kind $repair_kinds {
    if {[dict exists $rows [list $stage $kind]]} {
      incr count [lindex [dict get $rows [list $stage $kind]] 0]
    }
  }
  if {$count} {
    lappend parts "$stage $count"
  }
}
puts $out "  by stage: [join $parts {, }]"
summary_line $out "  of which left in the final database" $repair_left
set parts {}
foreach kind {"port buffer" "scan enable buffer" "clock buffer" "clock gate clone" tie} {
  lappend parts "$kind [column_sum $rows 0 [list $kind]]"
}
puts $out "  added apart from them: [join $parts {, }]"
puts $out ""

set cell_count 0
set cell_area 0.0
dict for {name cell} $final_cells {
  lassign $cell master kind area placed
  if {$placed && $kind ne "spare"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [area_sum $final_cells spare] spare_count spare_area
lassign [area_sum $final_cells [list "antenna diode"]] diode_count diode_area
lassign [area_sum $final_cells tie] tie_count tie_area
lassign [area_sum $final_cells macro] macro_count macro_area
lassign [area_sum $final_cells {fill tap decap}] fill_count fill_area
summary_line $out "final placed cells (row cells with a signal pin), spares apart" $cell_count $cell_area
summary_line $out "  of which antenna diodes" $diode_count $diode_area
summary_line $out "  of which ties" $tie_count $tie_area
summary_line $out "final spare cells" $spare_count $spare_area
summary_line $out "final macros and hardened blocks" $macro_count $macro_area
summary_line $out "final fill, tap and decap cells" $fill_count $fill_area
if {$spare_patterns eq ""} {
  puts $out "  no spare-cell pattern given (CELL_ORIGIN_SPARES)"
}
close $out

puts [exec cat $::env(CELL_ORIGIN_OUT)]

# Electrical repair on routed parasitics: slew and capacitance misses that the repair on global
# routes left, because a routed net can run much longer than its estimate (on the routed top of
# 748ad94 a fanout buffer sg13g2_buf_1 read 2.51 ns at global route and 4.82 ns once extracted).
# repair_design on the routed top inserted sg13g2_buf_1 cells that the legalizer moved up to
# 912 um away, so this repair sizes instead: the driver of each net with a miss becomes the
# smallest cell of its family whose drive covers the worst ratio of value to limit with the
# margin. A driver that cannot grow (a register whose larger sizes are barred, a macro, a port, a
# cell at its largest size) gets one buffer beside it that takes all of the net's loads.
# Clock nets and do-not-touch nets are left alone and listed.
#
# A macro input's slew limit is its own (0.595 ns on the SRAMs at slow, against 2.5 ns on the
# kit's cells), and a wire that runs round a macro to reach it misses that limit however strong
# its driver: on the final top of ef83869 the write-data net of A_DIN[23] on averager SRAM 3 was
# sized to sg13g2_buf_16 in one round and buffered beside that driver in the next, and still read
# 0.621 ns over 860 um of wire from above the macro. So a net with a slew miss at a macro input
# that lies farther than far_um from its driver gets a buffer among the loads instead: it takes
# that macro's inputs on the net and stands at their centre, and legalization moves it into the
# nearest free row of the macro's channel.

# Pins over their slew or capacitance limit in any scene, read from report_check_types. Every
# line of the report must be a header, a rule or a pin line, or the procedure fails.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind cap
    } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "electrical report: pin line before any section: $line"
      }
      lappend misses [list $kind $pin $limit $value]
    } else {
      error "electrical report: unparsed line: $line"
    }
  }
  return $misses
}

# The drive of a kit cell from its name (sg13g2_buf_4 gives buf and 4), or an empty list.
proc cell_family {master} {
  if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return [list $family $drive]
  }
  return {}
}

# One round: each net with a miss gets its driver sized, or a buffer. Returns the count of edits.
proc electrical_round {round margin buffer_cell report far_um} {
  set dont_use $::env(DONT_USE)
  set ratios [dict create]
  set nets [dict create]
  set macro_misses [dict create]
  foreach miss [electrical_misses] {
    lassign $miss kind pin limit value
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      set sta_pin [get_ports -quiet $pin]
    }
    if {$sta_pin eq ""} {
      error "electrical repair: no pin or port $pin"
    }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net eq ""} {
      error "electrical repair: pin $pin has no net"
    }
    set name [get_full_name $net]
    set ratio [expr {$value / $limit}]
    if {$kind eq "slew" && [get_property $sta_pin direction] eq "input"
        && ![catch {get_cells -of_objects $sta_pin} sta_cell] && $sta_cell ne ""
        && [[[sta::sta_to_db_inst $sta_cell] getMaster] isBlock]} {
      dict lappend macro_misses $name [list $sta_pin [sta::sta_to_db_inst $sta_cell]]
    }
    if {![dict exists $ratios $name] || [dict get $ratios $name] < $ratio} {
      dict set ratios $name $ratio
      dict set nets $name $net
    }
  }
  set edits 0
  dict for {name ratio} $ratios {
    set net [dict get $nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
      puts $report [format "round %d %-50s %5.2f left: %s net" $round $name $ratio \
        [expr {[$db_net isDoNotTouch] ? "do-not-touch" : "clock"}]]
      continue
    }
    set driver ""
    set sta_inst ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set sta_inst [get_cells -of_objects $pin]
        set driver [sta::sta_to_db_inst $sta_inst]
      }
    }
    if {$driver ne "" && [dict exists $macro_misses $name]
        && [load_buffer $round $name $ratio $net $driver [dict get $macro_misses $name] $buffer_cell \
          $far_um $report]} {
      incr edits
      continue
    }
    set need [expr {$ratio / (1.0 - $margin / 100.0)}]
    set target ""
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      set family [cell_family $master]
      if {$family ne "" && ![$driver isDoNotTouch]} {
        lassign $family base drive
        set larger {}
        foreach cell [get_lib_cells -quiet */${base}_*] {
          set candidate [get_name $cell]
          if {$candidate in $dont_use || [lsearch -exact $larger $candidate] >= 0} {
            continue
          }
          lassign [cell_family $candidate] other size
          if {$other eq $base && $size > $drive} {
            lappend larger $candidate
          }
        }
        set larger [lsort -command {apply {{a b} {
          expr {[lindex [cell_family $a] 1] - [lindex [cell_family $b] 1]}}}} $larger]
        foreach candidate $larger {
          set target $candidate
          if {[lindex [cell_family $candidate] 1] >= $drive * $need} {
            break
          }
        }
      }
    }
    if {$target ne ""} {
      replace_cell $sta_inst [lindex [get_lib_cells */$target] 0]
      puts $report [format "round %d %-50s %5.2f sized %s %s to %s" $round $name $ratio \
        [$driver getName] $master $target]
      incr edits
      continue
    }
    if {$driver eq ""} {
      puts $report [format "round %d %-50s %5.2f left: driven by a port" $round $name $ratio]
      continue
    }
    if {[$driver isDoNotTouch]} {
      puts $report [format "round %d %-50s %5.2f left: do-not-touch driver %s" $round $name $ratio \
        [$driver getName]]
      continue
    }
    # A buffer beside the driver takes every load, once. Its nets have no extracted parasitics,
    # so the timer keeps reading the old wire on the driver until the ECO's route is extracted.
    set driver_name [$driver getName]
    if {[dict exists $::electrical_buffered $driver_name]} {
      puts $report [format "round %d %-50s %5.2f left: buffered in round %d, judged after extraction" \
        $round $name $ratio [dict get $::electrical_buffered $driver_name]]
      continue
    }
    dict set ::electrical_buffered $driver_name $round
    if {[catch {insert_buffer -buffer_cell $buffer_cell -net $net \
        -buffer_name ${::electrical_prefix}_${round}_[expr {$::electrical_buffers + 1}]} message]} {
      puts $report [format "round %d %-50s %5.2f left: the buffer was refused: %s" $round $name \
        $ratio $message]
      continue
    }
    incr ::electrical_buffers
    puts $report [format "round %d %-50s %5.2f buffered with %s after %s" $round $name $ratio \
      $buffer_cell $driver_name]
    incr edits
  }
  return $edits
}

# A buffer among a net's macro loads, for slew misses at macro inputs farther than far_um from
# the driver. Each miss is a pin and its macro. The buffer takes every input pin of the failing
# macros on the net and stands at their centre. Returns 1 when the net is handled (buffered now,
# or in an earlier round and left to be judged after extraction), 0 when the driver is near
# enough to be sized.
proc load_buffer {round name ratio net driver misses buffer_cell far_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set far 0
  set macros {}
  foreach miss $misses {
    lassign $miss pin macro
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "electrical repair: macro pin [get_full_name $pin] has no place"
    }
    if {abs($x / double($dbu) - $driver_x) + abs($y / double($dbu) - $driver_y) > $far_um} {
      set far 1
    }
    lappend macros $macro
  }
  if {!$far} {
    return 0
  }
  if {[dict exists $::electrical_load_buffered $name]} {
    puts $report [format "round %d %-50s %5.2f left: buffered at its macro loads in round %d, judged after extraction" \
      $round $name $ratio [dict get $::electrical_load_buffered $name]]
    return 1
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getIoType] ne "INPUT" || [lsearch -exact $macros [$iterm getInst]] < 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "electrical repair: macro pin [get_full_name $pin] has no place"
    }
    lappend loads $pin
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set count [llength $loads]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set buffer_name ${::electrical_prefix}_${round}_load_[expr {$::electrical_buffers + 1}]
  if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name $buffer_name} message]} {
    puts $report [format "round %d %-50s %5.2f left: the load buffer was refused: %s" $round $name \
      $ratio $message]
    return 1
  }
  dict set ::electrical_load_buffered $name $round
  incr ::electrical_buffers
  puts $report [format "round %d %-50s %5.2f buffered with %s at %d macro loads, (%.1f, %.1f), %s at (%.1f, %.1f)" \
    $round $name $ratio $buffer_cell $count {*}$location [$driver getName] $driver_x $driver_y]
  return 1
}

proc electrical_repair {rounds margin buffer_cell path {prefix eco_electrical} {far_um 150}} {
  set report [open $path w]
  set ::electrical_prefix $prefix
  set ::electrical_buffers 0
  set ::electrical_buffered [dict create]
  set ::electrical_load_buffered [dict create]
  set round 0
  set edits 1
  while {$edits > 0 && $round < $rounds} {
    incr round
    set edits [electrical_round $round $margin $buffer_cell $report $far_um]
    puts "electrical repair round $round: $edits edits"
  }
  set left [llength [electrical_misses]]
  puts $report "pins over a limit after $round rounds: $left"
  close $report
  puts "electrical repair: $::electrical_buffers buffers, $left pins over a limit left"
  return $left
}

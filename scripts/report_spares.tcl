read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set tie_master [lindex $::env(TIE_LO) 0]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# SPARES BY GROUP
set groups [dict create]
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }
  if {![regexp "^[string map {. \\.} $prefix](\\d+)_(?:\\d+_\\w+|tie_\\d+)$" $name -> group]} {
    fail "spare name $name does not follow the plan"
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend groups $group $master

  set supply ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      set supply [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    }
  }
  if {$supply ne $::env(SPARE_SUPPLY)} {
    fail "$name is on supply '$supply', not $::env(SPARE_SUPPLY)"
  }
  if {![$inst isDoNotTouch]} {
    fail "$name is not held"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    fail "$name is not placed"
  }
  lassign [$inst getLocation] x y
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    fail "$name lies outside the core"
  }

  # A spare gate's inputs sit on a tie of its own group and its outputs are open. A tie drives
  # spare inputs only.
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {$master eq $tie_master} {
      if {$net eq "NULL"} {
        fail "tie $name drives nothing"
        continue
      }
      foreach load [$net getITerms] {
        if {![string match "$prefix${group}_*" [[$load getInst] getName]]} {
          fail "tie $name drives [[$load getInst] getName], which is no spare of its group"
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      if {![string match "$prefix${group}_tie_*" $source]} {
        fail "input $pin is not tied by its group"
      }
    } elseif {$net ne "NULL"} {
      fail "output $pin is connected to [$net getName]"
    }
  }
  lappend lines [format "%-28s %-16s %9s %9s  %s" $name $master [microns $x] [microns $y] $supply]
}

# PLAN
# Every group holds the planned mix and the ties that its inputs need at the kit's fanout of 8.
set planned [lsort $::env(SPARE_CELLS)]
set inputs 0
foreach name $::env(SPARE_CELLS) {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + 7) / 8}]
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  fail "[dict size $groups] spare groups, the plan has $::env(SPARE_GROUPS)"
}
set totals [dict create]
dict for {group masters} $groups {
  set gates [lmap master $masters {expr {$master eq $tie_master ? [continue] : $master}}]
  if {[lsort $gates] ne $planned} {
    fail "group $group holds '[lsort $gates]', the plan is '$planned'"
  }
  if {[llength $masters] - [llength $gates] != $ties} {
    fail "group $group has [expr {[llength $masters] - [llength $gates]}] ties, the plan $ties"
  }
  foreach master $masters {
    dict incr totals $master
  }
}

# LIST
set handle [open $::env(SPARE_LIST) w]
puts $handle [format "%-28s %-16s %9s %9s  %s" instance master x_um y_um supply]
foreach line [lsort -dictionary $lines] {
  puts $handle $line
}
puts $handle ""
dict for {master count} $totals {
  puts $handle [format "%-16s %4d" $master $count]
}
close $handle

set tie_count [expr {[dict exists $totals $tie_master] ? [dict get $totals $tie_master] : 0}]
set cell_count [expr {[tcl::mathop::+ 0 {*}[dict values $totals]] - $tie_count}]
puts "spare groups: [dict size $groups], cells: $cell_count, ties: $tie_count"
foreach failure $failures {
  puts "SPARE FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] spare cell check(s) failed"
}
puts "SPARE PASS: list in $::env(SPARE_LIST)"

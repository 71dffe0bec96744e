source flow/yoke_otdr/bank_pins.tcl

# EARLY SINKS
# The SRAMs are clocked ahead of their capture registers, and each bank's clock gate ahead of the
# top's registers by the bank's own insertion delay. The tree builder balances every sink that it
# sees, so these clock pins leave the clock net here and get their own branches once the tree is
# built. A bank's gate is the driver of its clk pin.
set block [ord::get_db_block]
set ::early_sinks {}
set ::bist_clock_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set iterm [$inst findITerm A_CLK]

    # The BIST clock pin stands beside A_CLK and follows it onto its branch. Left on the tree, it
    # shared a cluster with another macro's pin 500 um away (0.62 ns of slew against 0.38 ns).
    set bist [$inst findITerm A_BIST_CLK]
    if {[$bist getNet] eq [$iterm getNet]} {
      $bist disconnect
      lappend ::bist_clock_macros [$inst getName]
    }
  } elseif {$master eq "corr_bank"} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      error "the clock of [$inst getName] does not come from a clock gate"
    }
    set iterm [[$driver getInst] findITerm CLK]

    # The gate is the weakest driver on the bank's clock, so it stands beside the clk pin.
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    [$driver getInst] setLocation [expr {$pin_x + 6000}] $pin_y
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName] has no clock"
  }
  lappend ::early_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
puts "early clock sinks taken off the tree: [llength $::early_sinks]"
if {[llength $::early_sinks] != 13} {
  error "expected 9 SRAM and 4 bank clock pins, found [llength $::early_sinks]"
}

# CLAMPS
# Timing repair after the tree swaps the inputs of AND gates, and on a clamp that would take a
# held bank output off its pin (ODB-0372). The clamps are held from here on. Their enable net
# was buffered at placement, which a held load would have refused (RSZ-3006).
set clamps 0
foreach pin [bank_pins $block OUTPUT] {
  foreach load [net_loads $pin] {
    [$load getInst] setDoNotTouch 1
    incr clamps
  }
}
puts "clamp inputs held: $clamps"

# A repair buffer cannot go in front of a held clamp (RSZ-3006 at global route in the build of
# 435c078), so the clamps' enable nets, already buffered at placement, are held as well.
set enable_nets 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      incr enable_nets
    }
  }
}
puts "clamp enable nets held: $enable_nets"

# GATE CLONES
# Synthesis gives every enable one clock gate, however far apart its registers are placed. The
# capture registers along the SRAM pin edges share gates over 660 um, and the tree builder then
# drove such a group from one buffer (fanout 16, 587 ps of clock slew at typical). Each gate whose
# registers spread wider than GATE_SPAN um is cloned: its registers are cut into runs along their
# longer side, and each run gets its own gate at its centre, with the same clock, enable and test
# enable. The tree builder then builds a tree behind each gate as it does behind compact ones.
#
# A run never holds registers on both sides of an SRAM either. On the first build with the 320 um
# spine, one run of u_trace_acc's read registers held some in the host band and two in the trace
# channel above trace store 2, its clone stood in the host band, and the leaf net that climbed
# round the macro to acc_rdata[18] and [19] read 165 ps of clock slew at typical (limit 150).
# Registers are keyed by the count of SRAMs below them in their column before they are cut.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set span_limit [expr {$::env(GATE_SPAN) * 1000}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc srams_below {x y boxes} {
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y1 <= $y} {
      incr count
    }
  }
  return $count
}
set clones 0
set centred 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span_limit} {
    # A compact group's gate moves to its registers' centre, so that it falls in their clock
    # region (flow/yoke_otdr/clock_regions.tcl). Left where it was placed, the gate _33154_ of
    # u_averager's address registers for SRAM 2 stood above SRAM 3 and drove them across it: its
    # output took 1.43 ns on the global route of the first regional tree, and hold missed by 1.257 ns.
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr centred
    continue
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [dict create]
  foreach sink $sinks {
    dict lappend keyed [srams_below [lindex $sink 1] [lindex $sink 2] $sram_boxes] $sink
  }
  set groups {}
  foreach key [lsort -integer [dict keys $keyed]] {
    set group {}
    foreach sink [lsort -integer -index $axis [dict get $keyed $key]] {
      if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $span_limit} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
  }

  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    incr index
  }
}
puts "clock gate clones: $clones, gates moved to their registers' centre: $centred"

# TIES
# The flow gives every tied pin a cell of its own, and the channels between facing SRAMs held
# 394 ties in the trace store's channel alone (2,758 um2 of 32,487). Ties of one kind within a
# TIE_SHARE_DISTANCE square share one cell, up to the kit's fanout limit of 8.
set tie_share [expr {round($::env(TIE_SHARE_DISTANCE) * 1000)}]
set removed 0
foreach master_name [list [lindex $::env(TIE_HI) 0] [lindex $::env(TIE_LO) 0]] {
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $tie_share}] [expr {$y / $tie_share}]" $inst
  }
  dict for {bucket ties} $buckets {
    set keeper {}
    set count 0
    foreach tie $ties {
      set output [lindex [lmap iterm [$tie getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]

      # A tie shared between SRAM pins is routed along the macro's pin row, inside gcells that
      # the macro leaves no horizontal track (7 wires over in the build of 435c078), so every
      # SRAM pin keeps a tie of its own.
      if {[llength [lmap load $loads {expr {[[[$load getInst] getMaster] isBlock] ? 1 : [continue]}}]]} {
        continue
      }
      if {$keeper eq "" || $count + [llength $loads] > 8} {
        set keeper $net
        set count [llength $loads]
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper
      }
      incr count [llength $loads]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "ties shared, cells removed: $removed"
source flow/yoke_otdr/clock_regions.tcl

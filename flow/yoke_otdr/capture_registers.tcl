source flow/yoke_otdr/bank_pins.tcl

# CAPTURE REGISTERS
# An SRAM's read data leaves 6.4 ns after its clock, so each output's register is moved straight
# across from its pin to the edge of the pin halo, and legalization takes it from there. Left
# to the placer, these registers drift up to 440 um towards their loads.
set block [ord::get_db_block]
set halo [expr {round($::env(SRAM_PIN_HALO) * 1000)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$load eq $pin || [[$load getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found x
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set y [expr {$pins_up ? [$box yMax] + $halo : [$box yMin] - $halo - $height}]
      $register setLocation [expr {$x - $width / 2}] $y
      incr moved
    }
  }
}
puts "capture registers moved to their SRAM pins: $moved"

# CLAMPS
# A bank output drives its clamps and nothing else, and no repair may buffer it, so a clamp must
# stand by the pin. Left to the placer, 43 of the 160 clamps stood more than 100 um from their
# bank pin (up to 839 um, g_bank[3].u_clamp.g_bit[36]) and those nets read up to 5.32 ns of slew
# at the slow corner after global routing (limit 2.51 ns). Each clamp is moved beside its pin,
# just outside the bank's edge, and legalization takes it from there.
# A clamp's own load, a capture register or a buffer, goes beside the clamp for the same reason.
# Left where the placer put them, u_trace_acc's capture registers stood 225 to 540 um from
# u_bank3's clamps and 268 to 669 um from u_bank0's (global placement of a849699), and the hold
# cells that the ECO stage added at their inputs drove that wire (1,288 fF and 8.82 ns of slew at
# the slow corner, setup -4.623 ns, in that build's release run).
set clamps 0
set loads 0
foreach pin [bank_pins $block OUTPUT] {
  set edge [[[$pin getInst] getBBox] xMax]
  lassign [$pin getAvgXY] found x y
  foreach load [net_loads $pin] {
    set clamp [$load getInst]
    set height [[$clamp getMaster] getHeight]
    $clamp setLocation $edge [expr {$y - $height / 2}]
    incr clamps
    foreach output [$clamp getITerms] {
      set clamped [$output getNet]
      if {![$output isOutputSignal] || $clamped eq "NULL" || [llength [$clamped getITerms]] != 2} {
        continue
      }
      foreach follower [net_loads $output] {
        set next [$follower getInst]
        set next_height [[$next getMaster] getHeight]
        $next setLocation [expr {$edge + [[$clamp getMaster] getWidth]}] [expr {$y - $next_height / 2}]
        incr loads
      }
    }
  }
}
if {$clamps != 160} {
  error "expected 160 clamp inputs on the bank outputs, found $clamps"
}
puts "clamps moved to their bank pins: $clamps"
puts "clamp loads moved beside their clamps: $loads"

# Timing-driven placement keeps the buffers that it adds, and they join no supply on their own.
global_connect

write_stage

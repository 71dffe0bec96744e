source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_left [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_bottom [expr {$height - $::env(NOTCH_HEIGHT)}]
set pin_length 1.0
set pin_width 0.2

proc bus {pattern} {
  set bits {}
  foreach port [get_ports -quiet $pattern] {
    lappend bits [get_full_name $port]
  }
  set bits [lsort -dictionary $bits]
  if {![llength $bits]} {
    error "no port matches $pattern"
  }
  return $bits
}

proc bank_of {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# Places pins one pitch apart along an edge, from a start point in the direction given. A pin
# lies wholly inside the die, centred on a track of its layer.
proc place_along {pins layer edge start step} {
  global pin_length pin_width
  set half [expr {$pin_length / 2}]
  set position $start
  foreach pin $pins {
    switch $edge {
      left {
        set location [list $half [expr {round($position / 0.42) * 0.42}]]
        set size [list $pin_length $pin_width]
      }
      bottom {
        set location [list [expr {round($position / 0.48) * 0.48}] $half]
        set size [list $pin_width $pin_length]
      }
      notch_side {
        set location [list [expr {$::notch_left - $half}] [expr {round($position / 0.42) * 0.42}]]
        set size [list $pin_length $pin_width]
      }
      notch_floor {
        set location [list [expr {round($position / 0.48) * 0.48}] [expr {$::notch_bottom - $half}]]
        set size [list $pin_width $pin_length]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}

# FRONT END
# Samples enter on the notch's upright edge and data-pattern words on its floor, both from the
# inner corner outwards, so the two port register groups meet next to the canceller.
set corner_gap 20.0
place_along [concat [bus smp_valid] [bus smp_data*]] Metal3 notch_side [expr {$notch_bottom + $corner_gap}] 4.2
place_along [bus pat_data*] Metal2 notch_floor [expr {$notch_left + $corner_gap}] 4.8

# PROBE
# Centred on the channel between u_bank1 and u_bank2, whose route runs from the spine.
set lower [[bank_of u_bank1] getBBox]
set upper [[bank_of u_bank2] getBBox]
set channel_middle [expr {([$lower yMax] + [$upper yMin]) / 2000.0}]
place_along [concat [bus probe_chip] [bus probe_valid]] Metal3 left [expr {$channel_middle - 2.1}] 4.2

# BOTTOM EDGE
# Under the spine and the host band, left to right: bank scan chains, core and fabric chains,
# test controls, core clock and reset with the supply handshake, then the fabric clock, reset
# and the AHB-Lite slave with its interrupt.
set spine_left [expr {[[[bank_of u_bank0] getBBox] xMax] / 1000.0}]
set pitch 4.8
set group_gap 19.2
set bank_chains {}
set bank_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend bank_chains "scan_in\[$chain\]"
  lappend bank_chain_outputs "scan_out\[$chain\]"
}
set core_chains {}
for {set chain 16} {$chain < 23} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set groups [list \
  [concat $bank_chains $bank_chain_outputs] \
  $core_chains \
  [concat [bus scan_en] [bus test_mode]] \
  [concat [bus clk] [bus rst_n] [bus cor_pwr_req] [bus cor_pwr_good]] \
  [concat [bus hclk] [bus hresetn]] \
  [concat [bus ahb_hsel] [bus ahb_htrans*] [bus ahb_hwrite] [bus ahb_hsize*] [bus ahb_hready] [bus ahb_haddr*]] \
  [concat [bus ahb_hwdata*]] \
  [concat [bus ahb_hreadyout] [bus ahb_hresp] [bus ahb_hrdata*] [bus irq]]]
set x [expr {$spine_left + $group_gap}]
foreach group $groups {
  set x [expr {[place_along $group Metal2 bottom $x $pitch] - $pitch + $group_gap}]
}
if {$x > $width - $group_gap} {
  error [format "bottom edge pins run to %.2f um, past the die" $x]
}

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_stage

source flow/load.tcl

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set notch_bottom [expr {$height - $::env(NOTCH_HEIGHT)}]

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -length -1 [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Places a macro with its lower left corner at x y whatever the orientation, on the signal
# tracks (0.48 um across, 0.42 um up) so that its pins land on them.
proc place {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * 1000) - [$box xMin]}] [expr {2 * round($y * 1000) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "%-36s %-8s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

proc keep_out {block x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
}

proc expect {list count what} {
  if {[llength $list] != $count} {
    error "expected $count $what, found [llength $list]"
  }
}

# BANK COLUMN
# u_bank0 at the bottom to u_bank3 at the top, pins on the right edge facing the spine. The
# core begins at the spine, so no row and no cell lies in the channels between banks. The probe
# route crosses the channel between u_bank1 and u_bank2 from a driver in the spine.
set banks [instances_of $block corr_bank]
expect $banks 4 "corr_bank instances"
lassign [size_of [lindex $banks 0]] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set bank_left $::env(LEFT_MARGIN)
set index 0
foreach inst $banks {
  place $inst $bank_left [expr {$index * ($bank_height + $channel)}] R0
  incr index
}
set spine_right [expr {$bank_left + $bank_width + $::env(SPINE_WIDTH)}]

# BANK OUTPUTS
# A bank output must reach its clamps and nothing else, so neither timing-driven placement nor
# repair buffers these nets. The mark stays in the database for the later stages.
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# MACRO HALOS
# SRAM pins are all on the bottom edge, on Metal2, about one on every second track of the
# 512x64. A pin edge keeps 40 um free of cells, so every pin escapes into the channel before any
# cell row. The other edges carry no pins and keep 10 um, room for the supply straps' vias.
set pin_halo $::env(SRAM_PIN_HALO)
set side_halo $::env(SRAM_SIDE_HALO)

# Places a facing pair: the lower macro mirrored with its pins up, the upper one upright with its
# pins down, and a channel of logic between them. Returns the top of the pair.
proc place_pair {block lower upper x y logic} {
  set height [lindex [size_of $lower] 1]
  place $lower $x $y MX
  set upper_y [expr {$y + $height + 2 * $::pin_halo + $logic}]
  place $upper $x $upper_y R0
  foreach {inst top_pins} [list $lower 1 $upper 0] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    set below [expr {$top_pins ? $::side_halo : $::pin_halo}]
    set above [expr {$top_pins ? $::pin_halo : $::side_halo}]
    keep_out $block [expr {$x0 - $::side_halo}] [expr {$y0 - $below}] $x0 [expr {$y1 + $above}]
    keep_out $block $x1 [expr {$y0 - $below}] [expr {$x1 + $::side_halo}] [expr {$y1 + $above}]
    keep_out $block $x0 [expr {$y0 - $below}] $x1 $y0
    keep_out $block $x0 $y1 $x1 [expr {$y1 + $above}]
  }
  return [expr {$upper_y + $height}]
}

# RIGHT OF THE SPINE
# From the bottom up: the host logic band at the bottom edge, the trace stores in two facing
# pairs around the trace accumulator, then two facing pairs of averager macros whose channels
# hold the read-modify-write logic and sit at mid height of the bank column. Macro pairs stand
# back to back with two side halos between them.
set averagers [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set traces [instances_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
set codes [instances_of $block RM_IHPSG13_1P_256x16_c2_bm_bist]
expect $averagers 4 "averager macros"
expect $traces 4 "trace store macros"
expect $codes 1 "code store macro"

set column_left [expr {$spine_right + $side_halo}]
set trace_width [lindex [size_of [lindex $traces 0]] 0]
set trace_gap [expr {2 * $side_halo}]

set y [expr {$::env(HOST_BAND) + $side_halo}]
set top [place_pair $block [lindex $traces 0] [lindex $traces 1] $column_left $y $::env(TRACE_CHANNEL)]
place_pair $block [lindex $traces 2] [lindex $traces 3] [expr {$column_left + $trace_width + $trace_gap}] $y \
  $::env(TRACE_CHANNEL)

set y [expr {$top + 2 * $side_halo}]
set top [place_pair $block [lindex $averagers 0] [lindex $averagers 1] $column_left $y $::env(AVERAGER_CHANNEL)]
set y [expr {$top + 2 * $side_halo}]
set top [place_pair $block [lindex $averagers 2] [lindex $averagers 3] $column_left $y $::env(AVERAGER_CHANNEL)]
if {$top + $side_halo > $notch_bottom} {
  error [format "the averager stack reaches %.2f um, above the notch at %.2f um" $top $notch_bottom]
}

# CODE STORE
# Top left of the front-end corner, upright so that its pins face the probe, sequencer and
# canceller below it.
# The global router's cells are ROUTE_GCELL um square from the die's origin. With the macro one
# side halo under the die's top edge, its pin row stood 0.01 um inside a routing cell that the
# macro covers whole, which has no horizontal track, and the nets to its A_BIST_DIN pins
# overflowed Metal3 there (GRT-0116, 12 over). The macro steps down the 0.42 um track grid until
# its pin row stands in the middle third of a routing cell, whose lower part is free.
set code [lindex $codes 0]
set code_height [lindex [size_of $code] 1]
set pin_offset $code_height
foreach mterm [[$code getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_offset [expr {min($pin_offset, [ord::dbu_to_microns [[$mterm getBBox] yMin]])}]
  }
}
set gcell $::env(ROUTE_GCELL)
set code_y [expr {floor(($height - $side_halo - $code_height) / 0.42) * 0.42}]
for {set step 0} {$step < 20} {incr step} {
  set fraction [expr {fmod($code_y + $pin_offset, $gcell) / $gcell}]
  if {$fraction >= 1.0 / 3 && $fraction <= 2.0 / 3} {
    break
  }
  set code_y [expr {$code_y - 0.42}]
}
if {$step == 20} {
  error "no place for the code store with its pins inside a routing cell"
}
place $code $column_left $code_y R0
set box [$code getBBox]
set x0 [expr {[$box xMin] / 1000.0}]
set x1 [expr {[$box xMax] / 1000.0}]
keep_out $block [expr {$x0 - $side_halo}] [expr {$code_y - $pin_halo}] [expr {$x1 + $side_halo}] $height

# ROWS
# Rows under a macro and its side halo go, so no short row is left between two macros and the
# core area counts only where cells can stand.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

write_stage

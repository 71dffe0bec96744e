source flow/load.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height $::env(SCAN_BAND_HEIGHT)
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded_here 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded_here 1
    }
  }
  if {!$excluded_here} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# ORDER BY LOCATION
# The flops are cut into one horizontal stripe a chain, of equal counts, and each stripe is
# walked in bands that run right to left and back, so every chain starts and ends near the
# pins on the right edge.
set by_height [lsort -integer -index 2 $flops]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_height $first $last]
  set first [expr {$last + 1}]

  set span [expr {([lindex $stripe end 2] - [lindex $stripe 0 2]) / 1000.0}]
  set bands [expr {2 * max(1, round($span / $band_height / 2))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set from [expr {$band * [llength $stripe] / $bands}]
    set to [expr {($band + 1) * [llength $stripe] / $bands - 1}]
    set direction [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $stripe $from $to]]
  }

  # STITCH
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [q_net $block $inst]
  }
  # The RTL ties scan_out low. The port leaves that net, and a tie left driving nothing goes too.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength [$old getBTerms]] && ![llength $loads]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops in $bands bands"
}

write_stage

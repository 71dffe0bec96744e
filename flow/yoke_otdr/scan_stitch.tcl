source flow/load.tcl

set block [ord::get_db_block]
set band_width $::env(SCAN_BAND_WIDTH)
set first_stages $::env(SCAN_FIRST_STAGES)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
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

# Takes a port off its old net; a tie left driving nothing goes with that net.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# CLOCK DOMAINS
# Each scan flop is found from its clock port through the clock gates, so a chain never leaves
# its domain. The banks and SRAMs on the way are not flops and end the search.
proc flops_of_clock {block port} {
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      } elseif {[string match sg13g2_*gcp* $master] || [string match sg13g2_buf* $master] ||
                [string match sg13g2_inv* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# ORDER BY LOCATION
# The flops of a domain are cut into one upright stripe a chain, of equal counts. A stripe is
# walked in bands that run up and down in turn, an even number of them, so every chain starts
# and ends near its pins on the bottom edge.
proc order_chains {flops chains} {
  set entries {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend entries [list $inst $x $y]
  }
  set count [llength $entries]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set by_x [lsort -integer -index 1 $entries]
  set orders {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set first [expr {$last + 1}]

    set span [expr {([lindex $stripe end 1] - [lindex $stripe 0 1]) / 1000.0}]
    set bands [expr {2 * max(1, round($span / $::band_width / 2))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set from [expr {$band * [llength $stripe] / $bands}]
      set to [expr {($band + 1) * [llength $stripe] / $bands - 1}]
      set direction [expr {$band % 2 == 0 ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -integer $direction -index 2 [lrange $stripe $from $to]]
    }

    # A chain never ends on a synchronizer's first stage, whose scan output would otherwise
    # leave the block straight from a flop that samples an asynchronous input.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [matches_any [[lindex $order $end 0] getName] $::first_stages]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list $moved]]
    }
    lappend orders $order
  }
  return $orders
}

# STITCH
proc stitch {block order index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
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
  release_port $scan_out
  $scan_out connect $previous
  puts [format "scan chain %2d: %4d flops, from %s to %s" $index [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# DOMAINS TO CHAINS
# Chains 0 to 15 run inside the banks. The core's own chains follow them, then the fabric's.
set index $::env(SCAN_FIRST_TOP_CHAIN)
foreach {port chains} $::env(SCAN_DOMAINS) {
  set flops [flops_of_clock $block $port]
  foreach order [order_chains $flops $chains] {
    stitch $block $order $index
    incr index
  }
}
if {$index != $::env(SCAN_CHAIN_PORTS)} {
  error "stitched up to chain [expr {$index - 1}], but the block has $::env(SCAN_CHAIN_PORTS) scan ports"
}

# EVERY SCAN FLOP ON A CHAIN
set loose {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] scan flops are on no chain, such as [lindex $loose 0]"
}

write_stage

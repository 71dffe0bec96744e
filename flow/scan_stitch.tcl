source flow/load.tcl

set block [ord::get_db_block]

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

# The RTL ties every scan output low. The port leaves that net, and a tie left driving nothing
# goes with it.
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

# SCAN FLOPS
proc all_scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# With clock domains given, each scan flop is found from its clock port through the clock gates,
# so a chain never leaves its domain. Banks and SRAMs on the way are not flops and end the search.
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
# The flops of a domain are cut into stripes of equal counts, one a chain, at right angles to the
# edge that holds the scan ports. A stripe is walked in bands that run away from that edge and
# back in turn, an even number of them, so every chain starts and ends near its pins. For each
# edge the table gives the coordinate that cuts the stripes (1 for x, 2 for y), the one that
# orders a band, the direction of the first band and the variable that sets the band size.
set walks {
  right  {2 1 -decreasing SCAN_BAND_HEIGHT}
  left   {2 1 -increasing SCAN_BAND_HEIGHT}
  bottom {1 2 -increasing SCAN_BAND_WIDTH}
  top    {1 2 -decreasing SCAN_BAND_WIDTH}
}
set edge [expr {[info exists ::env(SCAN_PIN_EDGE)] ? $::env(SCAN_PIN_EDGE) : "right"}]
if {![dict exists $walks $edge]} {
  error "SCAN_PIN_EDGE is $edge, not one of [dict keys $walks]"
}
lassign [dict get $walks $edge] across along away band_variable
set band_size $::env($band_variable)
set back [expr {$away eq "-increasing" ? "-decreasing" : "-increasing"}]
set first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : ""}]

proc order_chains {flops chains} {
  global across along away back band_size first_stages
  set entries {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend entries [list $inst $x $y]
  }
  set count [llength $entries]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set sorted [lsort -integer -index $across $entries]
  set orders {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $sorted $first $last]
    set first [expr {$last + 1}]

    set span [expr {([lindex $stripe end $across] - [lindex $stripe 0 $across]) / 1000.0}]
    set bands [expr {2 * max(1, round($span / $band_size / 2))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set from [expr {$band * [llength $stripe] / $bands}]
      set to [expr {($band + 1) * [llength $stripe] / $bands - 1}]
      set direction [expr {$band % 2 == 0 ? $away : $back}]
      lappend order {*}[lsort -integer $direction -index $along [lrange $stripe $from $to]]
    }

    # A chain never ends on a synchronizer's first stage, whose scan output would otherwise
    # leave the block straight from a flop that samples an asynchronous input.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [matches_any [[lindex $order $end 0] getName] $first_stages]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list $moved]]
    }
    lappend orders [list $order $bands]
  }
  return $orders
}

# STITCH
proc stitch {block order index} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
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
}

# DOMAINS TO CHAINS
# A level without clock domains puts all its scan flops on SCAN_CHAINS chains. In the top the bank
# chains come first on the scan ports, so its own chains start at SCAN_FIRST_CHAIN.
if {[info exists ::env(SCAN_DOMAINS)]} {
  set domains $::env(SCAN_DOMAINS)
} else {
  set domains [list "" $::env(SCAN_CHAINS)]
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set index [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
foreach {port chains} $domains {
  if {$port eq ""} {
    set flops [all_scan_flops $block]
  } else {
    set flops [flops_of_clock $block $port]
  }
  set flops [lmap inst $flops {expr {[matches_any [$inst getName] $excluded] ? [continue] : $inst}}]
  foreach entry [order_chains $flops $chains] {
    lassign $entry order bands
    stitch $block $order $index
    puts [format "scan chain %2d: %4d flops in %2d bands, from %s to %s" $index [llength $order] $bands \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr index
  }
}

set ports 0
while {[$block findBTerm "$::env(SCAN_OUT_PORT)\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$index != $ports} {
  error "stitched up to chain [expr {$index - 1}], but the block has $ports scan ports"
}

# EVERY SCAN FLOP ON A CHAIN
set loose {}
foreach inst [all_scan_flops $block] {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] scan flops are on no chain, such as [lindex $loose 0]"
}

write_stage

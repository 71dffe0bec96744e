source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# Each flop becomes the scan flop of the same drive and outputs, under the same name. The
# swap runs before the power grid, because the kit's scan flops are larger.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block $::env(SCAN_ENABLE_PORT)]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set listed 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis tied the test pin of the gates that it inferred low. They join scan_en, so they pass
# the clock in shift and keep the RTL's register enables in capture and in test mode. Joined to
# test_mode, they loaded every register behind them on every edge of a test-mode transfer.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  set tied 1
  if {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
    set tied [expr {$drivers eq [list sg13g2_tielo]}]
  }
  if {!$tied} {
    continue
  }
  if {$net ne "NULL"} {
    $pin disconnect
  }
  $pin connect $scan_enable
  incr joined
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: $swapped flops swapped, $kept kept out of the chains, $joined clock gates joined to $::env(SCAN_ENABLE_PORT)"

write_stage

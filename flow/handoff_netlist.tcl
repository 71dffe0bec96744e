source flow/load.tcl

set block [ord::get_db_block]
set supplies $::env(SUPPLY_NETS)

# NETLISTS
# Fill cells have no function and stay out of both, as in the final views. Antenna diodes stay in.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_SUPPLY_NETLIST)

set handle [open $::env(HANDOFF_SUPPLY_NETLIST)]
set text [read $handle]
close $handle

# SUPPLY PORTS
# Every supply net of the level must leave the module as a port of its own.
set failures {}
set header [string range $text 0 [string first ";" $text]]
foreach net $supplies {
  if {![regexp "\[(,\\s\]$net\[,)\\s\]" $header] || ![regexp -line "^\\s*inout\\s+$net;" $text]} {
    lappend failures "supply $net is not a port of $::env(DESIGN)"
  }
}

# SUPPLY PINS
# Every supply pin in the database sits on one of the level's supply nets, and the netlist joins
# as many pins to them. The macros' pins are compared one by one, because a power-aware check
# takes the domains of the banks and SRAMs from there.
set pins 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  set body ""
  if {[$master isBlock]} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      set name "\\$name "
    }
    set start [string first "[$master getName] $name" $text]
    set body [string map {" " "" "\n" ""} [string range $text $start [string first ";" $text $start]]]
    incr macros
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supplies} {
      lappend failures "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      continue
    }
    incr pins
    if {[$master isBlock]} {
      set port [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin] ? $pin : "\\$pin"}]
      if {[string first ".$port\([$net getName]\)" $body] < 0} {
        lappend failures "[$inst getName]/$pin is not joined to [$net getName] in the netlist"
      }
    }
  }
}
set joined [llength [regexp -all -inline "\\(\\s*(?:[join $supplies |])\\s*\\)" $text]]
if {$joined != $pins} {
  lappend failures "the netlist joins $joined pins to the supplies, the database $pins"
}
puts "supply netlist: ports [join $supplies {, }], $pins supply pins, $macros macros checked pin by pin"

foreach failure [lrange $failures 0 49] {
  puts "HANDOFF FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] supply fault(s) in $::env(HANDOFF_SUPPLY_NETLIST)"
}

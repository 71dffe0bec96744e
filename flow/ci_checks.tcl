source flow/load.tcl

set mode $::env(CHECK_MODE)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read names an object that matched nothing, or worse.
read_corner_libraries slow
tee -file $reports/ci_sdc_$mode.txt [list read_constraints $mode]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [exec cat $reports/ci_sdc_$mode.txt]]
foreach warning $warnings {
  lappend failures "sdc: $warning"
}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks]} {
  lappend failures "check_setup reports unconstrained items in $mode"
}

# UNCLOCKED REGISTERS
# A spare flop's clock pin is tied low, so those pins are the only unclocked ones allowed.
check_setup -verbose -no_clock > $reports/ci_unclocked_$mode.txt
set listed 0
set counted 0
foreach line [split [exec cat $reports/ci_unclocked_$mode.txt] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> counted]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    incr listed
    if {![string match "$::env(SPARE_PREFIX)*/CLK" $pin]} {
      lappend failures "unclocked register pin $pin in $mode"
    }
  } elseif {[string trim $line] ne ""} {
    lappend failures "unread line of check_setup: $line"
  }
}
if {$listed != $counted} {
  lappend failures "check_setup counts $counted unclocked pins and lists $listed"
}
puts "unclocked register pins: $listed"

# MACROS
# A macro must be fixed, on the manufacturing grid, inside the core and clear of the others.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set rim [$other getBBox]
    if {[$box xMin] < [$rim xMax] && [$rim xMin] < [$box xMax] && [$box yMin] < [$rim yMax] && [$rim yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net $::env(SUPPLY_NETS) {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] check(s) failed in mode $mode"
}
puts "CI PASS: constraints, endpoints, macros and supplies in mode $mode"

yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stats $::env(SYNTH_STATS)

# LIBRARIES
# Mapping uses the slow corner, where the clock is closed.
set libraries [concat $::env(LIB_SLOW) [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]]
foreach library $libraries {
  read_liberty -lib $library
}

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# SOURCES
# The design is read as the sign-off reads RTL (hierarchy kept, then flattened and cleaned), so
# every register keeps the name under which the RTL proof looks for it.
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# BLACK BOXES
# slang leaves the black box's own parameters on each instance, and OpenSTA's netlist reader
# refuses an instance with parameters, so they are taken off.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set names {}
    foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}

# KEPT REGISTERS
# A register whose output the RTL marks keep is a deliberate copy, such as a fan-out stage or a
# lane's own control bit. Flat synthesis would merge equal copies into one register that drives
# the whole block, so the mark is moved onto the register itself.
setattr -set keep 1 w:* a:keep %i %ci1 t:* %i

# GENERIC SYNTHESIS
# The steps of Yosys's synth script, with three changes so that every RTL register survives under
# its own name: no FSM recoding, arrays of registers mapped word by word as written (no memory
# sharing or widening), and -keepdc, which keeps equal registers apart (a register without an
# initial value has don't-care bits there). Adders get Kogge-Stone carry trees, for the one-cycle
# lane accumulator.
yosys proc
flatten -noscopeinfo
chformal -remove
delete t:\$print
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory_collect
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
hierarchy -check
check
opt -purge -keepdc

# CLOCK GATES
# Every group of four or more registers with a common enable gets a gate. SCE is tied low here
# and joined to scan_en by the scan swap.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# REGISTER NAMES
# Each flop is named after the RTL bit it holds, so equivalence proofs can pair registers by name.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
opt

set constraints [file join [file dirname $netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(PORT_BUFFER)"
puts $handle "set_load 6.0"
close $handle

# ABC maps for delay and adds no buffers, since placement repairs fanout with real wires.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $::env(LIB_SLOW) {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)

# CHECKS AND OUTPUT
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $netlist

# CELL COUNT
# Buffers and ties are counted apart, since placement removes the first and splits the second.
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}

proc area_of {pattern} {
  if {[count_cells $pattern] == 0} {
    return 0.0
  }
  set report [tee -q -s result.string stat -liberty $::env(LIB_SLOW) $pattern]
  if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $report -> area]} {
    error "no area for $pattern"
  }
  return $area
}

set all_cells [count_cells "$top/t:*"]
set buffers [count_cells "$top/t:sg13g2_buf_*"]
set ties [count_cells "$top/t:sg13g2_tie*"]
set flops [count_cells "$top/t:sg13g2_*df*"]
set gates [count_cells "$top/t:$::env(CLOCK_GATE_CELL)"]
set handle [open $stats w]
puts $handle "design $top"
puts $handle "cells $all_cells"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "logic_cells [expr {$all_cells - $buffers - $ties}]"
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
set area [area_of "$top/t:*"]
set spare_area [expr {[area_of "$top/t:sg13g2_buf_*"] + [area_of "$top/t:sg13g2_tie*"]}]
puts $handle "area_um2 $area"
puts $handle "logic_area_um2 [expr {$area - $spare_area}]"
close $handle
tee -q -o $stats.cells stat -liberty $::env(LIB_SLOW)

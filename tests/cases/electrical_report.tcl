# Case for the electrical repair's report reader (flow/electrical.tcl): a report in the form of
# report_check_types is read back pin by pin, and a report with a line of unknown form must stop
# the reader with an error. The report text stands in for the timer's; nothing else is loaded.
source flow/electrical.tcl

set ::case_report ""
proc report_check_types {args} {
  puts -nonewline $::case_report
}

set good "max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
u_a.q_reg\[1\]\$_DFF_P_/SCE    2.51    5.13   -2.63 (VIOLATED)
fanout1818/X                            2.51    4.82   -2.31 (VIOLATED)

max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
fanout1818/X                            0.30    0.77   -0.47 (VIOLATED)
"
set ::case_report $good
set misses [electrical_misses]
set expected [list [list slew {u_a.q_reg[1]$_DFF_P_/SCE} 2.51 5.13] [list slew fanout1818/X 2.51 4.82] \
  [list cap fanout1818/X 0.30 0.77]]
if {$misses ne $expected} {
  puts "electrical case: good report read as: $misses"
  exit 1
}
puts "electrical case: good report read as 3 misses"

set ::case_report "$good
fanout1818/X                            0.30    0.77   -0.47 (VIOLATED) extra
"
if {![catch {electrical_misses} message]} {
  puts "electrical case: the reader passed a line of unknown form"
  exit 1
}
puts "electrical case: the reader stopped on the bad line: $message"

# NEAR MISSES
# The ECO's reader of the timer's full lists (flow/electrical_guard.tcl) keeps the pins within the
# guard of their limit and must stop on a line of unknown form.
source flow/electrical_guard.tcl
set ::env(ECO_ELECTRICAL_GUARD) 3
set ::case_report ""
set ::case_list ""
proc sta::scenes {} {
  return {}
}
proc sta::report_slew_checks {args} {
}
proc sta::report_capacitance_checks {args} {
  puts -nonewline $::case_list
}

set near "max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
place7966/X                             0.30    0.30   -0.00 (VIOLATED)
place7223/X                             0.30    0.29    0.01 (MET)
"
set ::case_list $near
set misses [electrical_misses]
if {$misses ne [list [list cap place7966/X 0.30 0.30]]} {
  puts "electrical case: full list read as: $misses"
  exit 1
}
puts "electrical case: full list read as 1 pin within the guard"

set ::case_list "$near
place7223/X                             0.30    0.29    0.01 (MET) extra
"
if {![catch {electrical_misses} message]} {
  puts "electrical case: the full-list reader passed a line of unknown form"
  exit 1
}
puts "electrical case: the full-list reader stopped on the bad line: $message"

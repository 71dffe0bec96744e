# MODE
# SIGNOFF_MODE is func_on or scan_shift. The flow sets none and times the functional clock with
# scan_en and test_mode free, so shift paths get hold repair in the same run.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {flow func_on scan_shift}} {
  error "corr_bank has no mode $mode"
}

# CLOCK
set period [expr {$mode eq "scan_shift" ? 40.0 : 8.695}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "func_on"} {
  # Functional mode: no shift, and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the test enable of every clock gate is low.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan_shift"} {
  # Shift mode: every scan flop takes its chain input.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: every clock gate passes the clock.
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICAL
# Views for the top are written without port drivers, since write_timing_model would count the
# driver into every arc and hide hold at the top.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Every input comes from a register in the top's spine and every output goes to one there,
# through a clamp. The 3.5 ns outside the bank cover that register or gate and the wire across
# the spine, and leave 5.2 ns for the path to or from the bank's own port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.5 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

source flow/load.tcl
source flow/scenes.tcl
source flow/route_summary.tcl
source flow/legalize.tcl
source flow/electrical.tcl

# REPAIR ON GLOBAL ROUTES
# Placement sees half perimeters, and the wires round the macro column are far longer: the top lost
# 0.5 to 3.2 ns between the tree and the first global route. Here every mode is timed at both corners
# on the global routes, and repaired there, ahead of detailed routing. The detailed stage routes
# again from this database.
set ::clock_tree_built 1
read_mode_scenes $::env(REPAIR_MODES)
set_wire_parasitics

# WIRE CAPACITANCE BY CORNER
# The kit's wire values are one nominal set. On the plain values the repair here left setup at
# -0.015 ns on aff7534, and its routed top read -2.127 ns with 70 slew and 59 capacitance misses.
# Net by net, the slow extraction of that routed top against this stage's estimate on its
# database gave 1.28 times the wire capacitance for the 2,036 nets estimated above 50 fF (1.22
# median, 1.67 at the 90th percentile), and less than the estimate for short nets. Each scene
# takes the kit's capacitances times its corner's factor (WIRE_CAP_SCALE), and slew and
# capacitance keep a wider margin here (GRT_REPAIR_MARGIN) for the long nets that detour further
# than their global route.
proc scale_wire_capacitance {scales} {
  set source [open $::env(LAYER_RC)]
  set lines [split [read $source] "\n"]
  close $source
  foreach scene [sta::scenes] {
    set corner [lindex [split $scene _] end]
    if {![dict exists $scales $corner]} {
      error "no wire capacitance factor for the corner of scene $scene"
    }
    set scale [dict get $scales $corner]
    set scaled 0
    foreach line $lines {
      if {![regexp {^\s*set_(layer|wire)_rc\s.*-capacitance\s+(\S+)} $line -> kind capacitance]} {
        continue
      }
      regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" line
      eval "$line -corner $scene"
      incr scaled
    }
    if {$scaled == 0} {
      error "no wire capacitance in $::env(LAYER_RC)"
    }
    puts "wire capacitance of scene $scene: $scaled values times $scale"
  }
}
scale_wire_capacitance $::env(WIRE_CAP_SCALE)
set_dont_use $::env(DONT_USE)

set reports $::env(REPORTS_DIR)
file mkdir $reports

source flow/yoke_otdr/route_prepare.tcl

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_scene_summary global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

# REPAIR
# Slew and capacitance first, then setup and hold in every scene. The nets that repair edits are
# routed again before the next estimate. Legalizing every cell after the first repair of the
# tree-stage database moved 776 of them more than 40 um out of the full SRAM channels (up to
# 322 um), and setup went from +0.050 ns to -6.462 ns, so only new and resized cells move, and
# a second round repairs what their moves cost.
set block [ord::get_db_block]

# scan_en is constant in every sign-off mode, and with it held so the repair here left its nets
# over their limits, which are still reported: after the global route of 01c3831, 104 of the 139
# pins left over a limit were scan-enable pins (8.03 ns against 2.51 ns), whose fanout buffers
# were placed before the capture registers moved beside the clamps. The port is freed in every
# mode for the repair of slew and capacitance, and each mode gets its own value back afterwards.
proc repair_design_scan_enable_free {args} {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  set pin [sta::get_port_pin $port]
  # Case analysis belongs to a mode, which both its scenes share.
  set values [dict create]
  foreach mode $::env(REPAIR_MODES) {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set value [sta::pin_case_logic_value $pin]
    if {$value ni {0 1}} {
      error "$::env(SCAN_ENABLE_PORT) is not constant in mode $mode"
    }
    dict set values $mode $value
    unset_case_analysis $port
  }
  repair_design {*}$args
  dict for {mode value} $values {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_case_analysis $value $port
  }
}

foreach round {1 2} {
  set masters_before [cell_masters $block]
  global_route -start_incremental
  repair_design_scan_enable_free -slew_margin $::env(GRT_REPAIR_MARGIN) -cap_margin $::env(GRT_REPAIR_MARGIN) \
    -match_cell_footprint
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -match_cell_footprint

  # Hold is left to the ECO stage on the routed database. With the scaled wires, hold read
  # -1.264 ns here, nearly all of it tree nets that the global route detours round the macro
  # column, and the hold buffers for it stopped the incremental route (GRT-0232, routing
  # congestion too high) on bdf4e0b.
  legalize_changed $block $masters_before $::env(REPAIR_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/repaired_congestion_$round.rpt
  estimate_parasitics -global_routing
  write_scene_summary repaired_$round
}

# LEFTOVER PINS
# repair_design keeps each cell's footprint here, so a weak driver stays weak: on 4b4d6c1 the
# sg13g2_buf_1 place7461 still drove averager 1's A_BM[11:14] at 0.67 ns against their 0.60 ns
# after both rounds. Pins still over a limit get their drivers sized, or a buffer, as in the ECO
# (flow/electrical.tcl), and the changed nets are routed again.
if {[llength [electrical_misses]]} {
  set masters_before [cell_masters $block]
  global_route -start_incremental
  electrical_repair 1 $::env(GRT_REPAIR_MARGIN) $::env(GRT_ELECTRICAL_BUFFER) $reports/repaired_electrical_sizing.txt \
    grt_electrical
  legalize_changed $block $masters_before $::env(REPAIR_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/repaired_congestion_3.rpt
  estimate_parasitics -global_routing
  write_scene_summary repaired_3
}
global_connect

# REPORTS
foreach scene [sta::scenes] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/repaired_${scene}_setup.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 3 > $reports/repaired_${scene}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repaired_electrical.txt
tee -file $reports/repaired_area.txt {report_design_area}

# CRITERION FOR DETAILED ROUTING
# Setup within GRT_SETUP_TOLERANCE of met in every scene, and no pin over its slew or capacitance
# limit. Hold at the SRAM inputs is left to the ECO stage, because hold buffers here cost the
# averager compare its setup once routed. With GRT_STOP_ON_MISS set, a miss keeps the database
# under another name and stops the build, so that a trial goes no further.
set worst_setup 1e30
foreach scene [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set worst_setup [expr {min($worst_setup, $slack)}]
}
set misses [electrical_misses]
set slew_misses [llength [lsearch -all -index 0 $misses slew]]
set cap_misses [llength [lsearch -all -index 0 $misses cap]]
set tolerance $::env(GRT_SETUP_TOLERANCE)
set met [expr {$worst_setup >= -$tolerance && $slew_misses == 0 && $cap_misses == 0}]
set verdict [format "global-route criterion %s: setup %.3f ns (tolerance %.2f ns), %d slew and %d capacitance misses" \
  [expr {$met ? "met" : "missed"}] $worst_setup $tolerance $slew_misses $cap_misses]
set out [open $reports/grt_verdict.txt w]
puts $out $verdict
close $out
puts $verdict

if {!$met && $::env(GRT_STOP_ON_MISS)} {
  write_db [file rootname $::env(OUTPUT_DB)]_missed.odb
  error $verdict
}
write_stage

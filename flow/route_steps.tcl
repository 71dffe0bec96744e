# Steps that follow a detailed route, shared by the route's finish and the ECO stage.

# Diodes added after detailed routing cost another detailed route each round.
proc antenna_rounds {rounds route_args report} {
  set round 0
  while {[check_antennas] && $round < $rounds} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $report
}

# Fill, supplies, then the database and DEF. The router's patches live only until extraction,
# so both are written first.
proc fill_and_write {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  foreach net $::env(SUPPLY_NETS) {
    check_power_grid -net $net
  }
  write_stage
  write_def $::env(OUTPUT_DEF)
}

# The kit's rules give one nominal set. Sign-off times the slow corner with 12% more capacitance
# and the fast one with 12% less, at the same resistance, so each corner's copy scales the unit.
# Returns the files by corner.
proc extract_corners {} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT_SPEF)
  set files [dict create]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::env(OUTPUT_SPEF)]
    set spef [read $source]
    close $source
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef]} {
      error "no capacitance unit of 1 PF in $::env(OUTPUT_SPEF)"
    }
    set path [file rootname $::env(OUTPUT_SPEF)]_$corner.spef
    set target [open $path w]
    puts -nonewline $target $spef
    close $target
    dict set files $corner $path
  }
  return $files
}

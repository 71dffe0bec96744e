# Every mode of the level at the slow and the fast corner, one scene each, so that one repair sees
# all of them at once. The corners are read one at a time, without define_corners, whose scenes
# would stay bound to the default mode that OpenSTA deletes once the first named mode is made.
# With routed parasitics (a dict from corner to SPEF) each corner reads its own file. Without
# them, the scenes take the wire estimates of the caller.
proc read_mode_scenes {modes {spefs {}}} {
  read_corner_libraries slow
  read_corner_libraries fast
  set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
  foreach corner {slow fast} {
    set macros MACRO_LIBS_[string toupper $corner]
    if {[info exists ::env($macros)]} {
      dict lappend libraries $corner {*}$::env($macros)
    }
    if {[dict exists $spefs $corner]} {
      read_spef -name routed_$corner [dict get $spefs $corner]
    }
  }

  foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
      set spef {}
      if {[dict exists $spefs $corner]} {
        set spef [list -spef routed_$corner]
      }
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] {*}$spef
    }
  }

  # SDC commands go to the mode of the command scene, which read_sdc -mode does not change, so the
  # mode's slow scene is made the command scene first. The sign-off helper refuses a second input
  # delay with a reference pin on a port, and each mode holds its own, so its record is cleared.
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc -mode $mode $::env(SDC_FILE)
  }
}

# Worst and total slack of setup and hold in each scene, written to <name>_scenes.txt.
proc write_scene_summary {name} {
  set path $::env(REPORTS_DIR)/${name}_scenes.txt
  set summary [open $path w]
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      set wns [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts $summary [format "%-16s %-5s wns %8.3f ns  tns %10.3f ns" $scene $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    }
  }
  close $summary
  puts [exec cat $path]
}

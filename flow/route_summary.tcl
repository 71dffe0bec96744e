# Worst and total slack of setup and hold at each corner, written to <name>_summary.txt.
proc write_summary {name} {
  set summary [open $::env(REPORTS_DIR)/${name}_summary.txt w]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set wns [sta::worst_slack_scene [sta::find_scene $corner] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
      puts $summary [format "%-5s %-5s wns %8.3f ns  tns %10.3f ns" $corner $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    }
  }
  close $summary
  puts [exec cat $::env(REPORTS_DIR)/${name}_summary.txt]
}

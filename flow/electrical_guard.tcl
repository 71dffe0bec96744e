# NEAR MISSES
# Sign-off extracts its own parasitics. On 32aa5e0 it read place7966/X at 301.2 fF against its
# 300 fF limit, where the ECO's second round had found nothing over a limit and its reroute then
# left that pin at 300.2 fF. The ECO therefore treats every pin within ECO_ELECTRICAL_GUARD percent
# of its slew or capacitance limit as a miss too. This replaces the procedure of
# flow/electrical.tcl for the ECO alone, so its counts of pins left include those near misses.
rename electrical_misses electrical_violations

# Pins of every scene sorted by slack, from the timer's full lists, read line by line as the
# report of violators is: a header, a rule or a pin line, or the procedure fails.
proc near_misses {kind guard} {
  set count 200
  while 1 {
    sta::redirect_string_begin
    if {$kind eq "slew"} {
      sta::report_slew_checks NULL $count 0 0 [sta::scenes] max
    } else {
      sta::report_capacitance_checks NULL $count 0 0 [sta::scenes] max
    }
    set text [sta::redirect_string_end]
    set found {}
    set listed 0
    set last_ratio 0.0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line in {"max slew" "max capacitance"} || [string match "Pin *" $line]
          || [regexp {^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value]} {
        error "near misses: unparsed line: $line"
      }
      incr listed
      set last_ratio [expr {$limit > 0 ? $value / $limit : 0.0}]
      if {$last_ratio > 1.0 - $guard / 100.0} {
        lappend found [list $kind $pin $limit $value]
      }
    }
    # A list that ends inside the guard may have cut off more pins in it.
    if {$listed < $count || $last_ratio <= 1.0 - $guard / 100.0} {
      return $found
    }
    set count [expr {$count * 2}]
  }
}

proc electrical_misses {} {
  set guard $::env(ECO_ELECTRICAL_GUARD)
  set misses [electrical_violations]
  set seen [lmap miss $misses {lindex $miss 1}]
  foreach kind {slew cap} {
    foreach miss [near_misses $kind $guard] {
      if {[lindex $miss 1] ni $seen} {
        lappend misses $miss
        lappend seen [lindex $miss 1]
      }
    }
  }
  return $misses
}

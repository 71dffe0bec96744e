# Length of the global-route guides against the half perimeter, and the routed wire capacitance,
# for each net behind a pin that the global-route stage leaves over a slew or capacitance limit.
#   INPUT_DB: the global-route stage's database (its guides are the stage's last reroute)
#   DETOUR_REPORT: that stage's electrical report (repaired_electrical.txt)
#   DETOUR_SPEF: the slow SPEF of the routed database, on the same nets
#   DETOUR_OUT: the table written
#   DETOUR_COLUMN: x range in um (left right) of a column whose vertical guides are counted
# Run from the checkout with the top's make environment (TOP_ENV).
source flow/load.tcl
source flow/scenes.tcl
foreach name {DETOUR_REPORT DETOUR_SPEF DETOUR_OUT DETOUR_COLUMN} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# PINS OVER A LIMIT
set pins {}
set source [open $::env(DETOUR_REPORT)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
close $source
if {[llength $pins] == 0} {
  error "no violated pin in $::env(DETOUR_REPORT)"
}

# ROUTED CAPACITANCE
read_corner_libraries slow
set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set_mode func_on
read_spef -name routed_slow $::env(DETOUR_SPEF)
define_scene detour -mode func_on -liberty $libraries -spef routed_slow
set ::env(SIGNOFF_MODE) func_on
sta::set_cmd_scene [sta::find_scene detour]
read_sdc -mode func_on $::env(SDC_FILE)
set scene [sta::find_scene detour]

# GUIDES AND HALF PERIMETER
set block [ord::get_db_block]
set out [open $::env(DETOUR_OUT) w]
puts $out [format "%-40s %5s %9s %10s %11s" net pins "hpwl_um" "guide_um" "routed_fF"]
set done {}
foreach pin $pins {
  set sta_pin [get_pins $pin]
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  set name [$net getName]
  if {$name in $done} {
    continue
  }
  lappend done $name
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for a pin of $name"
    }
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set guide 0
  foreach box [$net getGuides] {
    set rect [$box getBox]
    set guide [expr {$guide + max([$rect dx], [$rect dy])}]
  }
  if {$guide == 0} {
    error "$name has no global-route guides in $::env(INPUT_DB)"
  }
  set capacitance [[get_nets -of_objects $sta_pin] wire_capacitance $scene max]
  puts $out [format "%-40s %5d %9.0f %10.0f %11.0f" $name [llength [$net getITerms]] \
    [expr {$hpwl / 1000.0}] [expr {$guide / 1000.0}] [expr {$capacitance * 1e15}]]
}
puts "nets written: [llength $done]"

# VERTICAL GUIDES IN THE COLUMN
# A vertical guide is one routing cell wide and asks for one track in each cell that it spans, so
# the guides across the column in a row of cells are the tracks that the global route uses there.
# The table gives the fullest row in each band of height.
lassign $::env(DETOUR_COLUMN) left right
set left [expr {round($left * 1000)}]
set right [expr {round($right * 1000)}]
set used [dict create]
foreach net [$block getNets] {
  foreach box [$net getGuides] {
    set rect [$box getBox]
    if {[[$box getLayer] getDirection] ne "VERTICAL" || [$rect dy] <= [$rect dx]
        || [$rect xMax] <= $left || [$rect xMin] >= $right} {
      continue
    }
    set layer [[$box getLayer] getName]
    set cell [$rect dx]
    if {[info exists cell_size] && $cell != $cell_size} {
      error "routing cells of [expr {$cell / 1000.0}] and [expr {$cell_size / 1000.0}] um"
    }
    set cell_size $cell
    for {set y [$rect yMin]} {$y < [$rect yMax]} {incr y $cell} {
      dict incr used [list $layer [expr {$y / $cell}]]
    }
  }
}
if {[dict size $used] == 0} {
  error "no vertical guide in the column $::env(DETOUR_COLUMN)"
}
set layers [lsort -unique [lmap key [dict keys $used] {lindex $key 0}]]
set band 5
set top [tcl::mathfunc::max {*}[lmap key [dict keys $used] {lindex $key 1}]]
puts $out ""
puts $out "vertical guides across x = $::env(DETOUR_COLUMN) um, fullest row of routing cells in each band"
puts $out [format "%13s %s" y_um [join [lmap layer $layers {format %8s $layer}] " "]]
for {set first 0} {$first <= $top} {incr first $band} {
  set counts {}
  foreach layer $layers {
    set most 0
    for {set row $first} {$row < $first + $band} {incr row} {
      if {[dict exists $used [list $layer $row]]} {
        set most [expr {max($most, [dict get $used [list $layer $row]])}]
      }
    }
    lappend counts [format %8d $most]
  }
  puts $out [format "%6.0f %6.0f %s" [expr {$first * $cell_size / 1000.0}] \
    [expr {($first + $band) * $cell_size / 1000.0}] [join $counts " "]]
}
close $out

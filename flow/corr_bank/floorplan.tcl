source flow/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

# OUTLINE
# Rows start on the row grid from the die's origin. The core keeps at least CORE_MARGIN inside
# the die on every side, so no cell meets the block's edge.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set site_width 0.48
set row_height 3.78
set core_bottom [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set rows [expr {int(($height - $::env(CORE_MARGIN) - $core_bottom) / $row_height)}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_left [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set sites [expr {int(($width - $::env(CORE_MARGIN) - $core_left) / $site_width)}]
set core_right [expr {$core_left + $sites * $site_width}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# The signal layers use the cells' own grid of 0.48 by 0.42, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SYNTHESIS BUFFERS
# remove_buffers with no names strips every buffer, so it runs only with a list.
set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# PINS
# All signal pins sit on the right edge, facing the top's spine. From the top down: broadcast
# inputs, clock and reset at mid height, drain, then scan. One pin every 3.78 um and a gap of
# two rows between groups.
set pin_layer $::env(PIN_LAYER)
set pin_pitch 3.78
set group_gap 7.56
set track 0.42
set pin_size {1.0 0.2}

proc bus {name} {
  set bits [lsort -dictionary [lmap port [get_ports -quiet $name] {get_full_name $port}]]
  if {![llength $bits]} {
    error "no port matches $name"
  }
  return $bits
}

set upper [concat [bus bc_avg_a*] [bus bc_avg_b*] [bus bc_code_a] [bus bc_code_b] \
  [bus bc_first] [bus bc_last]]
set middle [concat [bus clk] [bus rst_n]]
set drain [concat [bus res_shift] [bus res_data*]]
set scan [concat [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]]

set placed {}
set y [expr {$height / 2 + $group_gap + ([llength $upper] - 1) * $pin_pitch}]
foreach group [list $upper $middle $drain $scan] {
  foreach pin $group {
    set on_track [expr {round($y / $track) * $track}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $width $on_track] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed $pin
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y + $pin_pitch - $group_gap}]
}

set unplaced [lmap port [get_ports *] {get_full_name $port}]
foreach pin $placed {
  set unplaced [lsearch -all -inline -not -exact $unplaced $pin]
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_stage

read_db $::env(INPUT_DB)

# One drain pin moved to the left edge on Metal5, which the floorplan check must reject.
set die [[ord::get_db_block] getDieArea]
set y [expr {[$die yMax] / 2000.0}]
place_pin -pin_name {res_data[0]} -layer Metal5 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary

write_db $::env(OUTPUT_DB)

# Each instance's master, to find the cells that a repair added or resized.
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the cells that a repair added or resized. Every other placed cell is held, so a new
# buffer in a full channel finds a free site instead of pushing legal cells out of the channel.
proc legalize_changed {block masters_before displacement} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "held cells: [llength $held]"
  detailed_placement -max_displacement $displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

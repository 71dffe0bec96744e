source flow/yoke_otdr/bank_pins.tcl

# ANTENNA DIODES AT THE BANK EDGE
# The banks' abstracts carry no antenna areas, so the router cannot see the gates behind a bank
# input or the driver behind a bank output. A diode is placed beside each bank input pin and
# beside each clamp input that a bank drives, before any wire is laid.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set count 0

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

foreach iterm [bank_pins $block INPUT] {
  set pin [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
  lassign [$iterm getAvgXY] found x y
  add_diode $block $diode [$iterm getNet] [expr {$x + 2000}] $y "antenna_[[$iterm getInst] getName]_$pin"
  incr count
}
foreach iterm [bank_pins $block OUTPUT] {
  set pin [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
  foreach load [net_loads $iterm] {
    set box [[$load getInst] getBBox]
    add_diode $block $diode [$iterm getNet] [$box xMax] [$box yMin] "antenna_[[$iterm getInst] getName]_${pin}_[incr count]"
  }
}
puts "antenna diodes at the bank edges: $count"

detailed_placement
check_placement -verbose
global_connect

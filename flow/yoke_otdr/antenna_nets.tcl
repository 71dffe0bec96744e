# ANTENNA DIODES ON DO-NOT-TOUCH NETS
# The bank outputs and the clamps' enable nets are do-not-touch so that no repair buffers them,
# and repair_antennas stops on such a net: ODB-0373 on a clamp enable net in the ECO of 6cac9d5,
# and on net6982 in the route finish of 01c3831, whose clamp loads stand beside the clamps. A
# diode changes no connection, so each call of repair_antennas lifts the mark from every signal
# net that carries it and puts it back afterwards, also when the repair fails. The top's route
# finish and its ECO stage source this file.
if {[info commands repair_antennas_held] eq ""} {
  rename repair_antennas repair_antennas_held
  proc repair_antennas {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    puts "do-not-touch nets open to antenna diodes: [llength $held]"
    catch {repair_antennas_held {*}$args} result options
    foreach net $held {
      $net setDoNotTouch 1
    }
    return -options $options $result
  }
}

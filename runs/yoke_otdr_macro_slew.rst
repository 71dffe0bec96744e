The last slew pin: a buffer beside the macro's pins
===================================================

Cause
-----

The whole recorded sign-off run of ef83869 left one pin over its slew limit in every mode and
corner, ``u_averager.g_macro[3].u_sram.u_macro/A_DIN[23]``: 0.621 ns against the macro's own
0.595 ns at slow (0.501 against 0.476 at typical, 0.414 against 0.380 at fast). Its net
(net12753) also feeds A_DIN[47]. A probe of the routed database gave the pins:

=====================================================  ===========  ================
pin                                                    x, y (um)    cell
=====================================================  ===========  ================
wire12777/X (driver)                                   2088, 1654   sg13g2_buf_8
u_averager.g_macro[3].u_sram.u_macro/A_DIN[47]         2017, 1427   SRAM 512x64
u_averager.g_macro[3].u_sram.u_macro/A_DIN[23]         1678, 1427   SRAM 512x64
=====================================================  ===========  ================

SRAM 3 spans y = 1,427 to 1,618 um with its pins on the bottom edge, so the wire buffer that the
global-route repair put above the macro reaches its two loads only round the macro's right side,
about 860 um of wire. The ECO's electrical repair grew that driver to sg13g2_buf_16 in the first
round and put an sg13g2_buf_8 beside it in the second (its sibling net12752, A_DIN[21] and [45],
went the same way). Neither shortens the wire, whose resistance sets the slew at the far pins, and
the macro's limit is a quarter of the kit cells' 2.51 ns.

Change
------

In ``flow/electrical.tcl`` a net with a slew miss at a macro input that lies more than
``ECO_ELECTRICAL_FAR`` (150 um) from its driver gets its buffer among the loads: an sg13g2_buf_8
that takes every input of the failing macro on that net, placed at their centre and legalized into
the nearest free row of the macro's channel. Nets with misses elsewhere are still sized, or
buffered beside a driver that cannot grow, as before (6b5244d).

Rerun from the ECO stage
------------------------

On the routed database of ef83869, ECO stage and its second round rerun at 6b5244d (4 threads,
15:05 to 15:52). First round (``eco_electrical_repair.txt``)::

  round 1 net12753   1.27 buffered with sg13g2_buf_8 at 2 macro loads, (1847.6, 1426.9), wire12777 at (2087.3, 1653.8)
  round 1 net12752   1.08 buffered with sg13g2_buf_8 at 2 macro loads, (1825.1, 1426.9), wire12776 at (2085.4, 1650.0)

====================================  ==================  ==================
extracted, after the round            ef83869             6b5244d
====================================  ==================  ==================
first round: setup / hold slow, fast  +0.039 / +0.220,    +0.028 / +0.222,
(ns, ``func_on``)                     -0.003              +0.077
first round: hold cells, buffers      307, 17             307, 17
second round: setup / hold fast (ns)  +0.028 / +0.064     +0.016 / +0.076
second round: buffers, hold cells     2, 1                9, 0
pins over slew or capacitance after   1 (A_DIN[23])       0
the second round, in its own report
====================================  ==================  ==================

The first round's reroute left new long nets on the trace accumulator's bank-3 capture registers
and on three hold cells (up to 2.63 times the 2.51 ns limit on their old wires). The second round
buffered them beside their drivers, and its extracted report lists no slew or capacitance pin.

``signoff run signoff/yoke_otdr.toml --only slack,electrical`` on that database (its own ``--out``,
15:54 to 15:57)::

  FAIL  electrical   28 of 29 items passed, 150 s
          fail pending/*: nothing fails under the pending row yoke_otdr:electrical: remove the row
  PASS  slack        63 of 63 items passed, 151 s
  figures: period_ns=8.695 setup_slack_ns=0.01589 hold_slack_ns=0.076233

Every electrical item passed, and the pending row was removed.

A stale GDS
-----------

The first whole recorded run on that database (16:00 to 16:40, stopped) failed DRC::

  fail gds/wires: 7292 shapes of the database are missing from the GDS
  fail gds/cells: 1132 cells differ between the GDS and the database

The GDS was still the one of 13:25. The DEF comes from the database's recipe under a rule of its
own, and make did not see it change, so ``make top-gds`` did not stream it again. Both GDS rules now
name the database as well (43d8eee); since 93e9a0d the DEF and SPEF rules have an empty recipe
instead, so that make reads their dates again for every reader. With that rule make streamed the bank's GDS again too, since
its database was newer than its GDS, and the repeated run (16:41 to 17:09, stopped) read LVS as an
error::

  error inside/corr_bank: nothing shows that this macro is clean: give its SPICE as netlist, or give
  its gds and sign that off first

because the bank's sign-off run had judged the earlier GDS. Both levels were then signed off from a
clean checkout instead (runs/release_1_0.rst), whose final netlists equal those of this rerun.

Tidy-up of the repair scripts (a528714)
---------------------------------------

After the release, the electrical repair passes each failing macro pin together with its macro
instead of looking the instance up again, and fails on a load pin without a place. The ECO's move
report walks the cells that its count of new and resized cells found instead of every cell. Both
rounds were run again with these scripts on the routed top of the rerun above, whose final
netlists equal the release's (4 threads, 22:35 to 23:40 on 2026-12-25). The DEF of each round, without its header, and the
summary, electrical repair, move and timing reports came out identical to those of the earlier
run, including the two load buffers of the first round.

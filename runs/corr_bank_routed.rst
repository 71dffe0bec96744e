corr_bank routed, with GDS
==========================

``make bank-cts bank-route bank-gds bank-final-views`` with the RTL and scripts of commit a7999be, on 4
threads: clock tree
and repair 1 min 8 s, routing 41 min 52 s (detailed routing with its pin access about 33 min),
stream 8 s. Then ``signoff run --only timing,layout`` and ``--only drc,lvs``. The full sign-off run
with function and logic checks was not part of this record.

.. image:: corr_bank_routed.png

Findings that changed the flow
------------------------------

- The first tree stopped with CTS-0118 (no physical master for ``sg13g2_inv_4`` as a dummy load); the
  tree is built with ``-dont_use_dummy_load``.
- Left to itself the tree builder used ``sg13g2_buf_16`` throughout and the bank reached 61%
  (373,950 um2). Limited to the x4 and x8 buffers it reached 58% (359,973 um2).
- ``detailed_route`` refuses ``-bottom_routing_layer`` here (DRT-0509), which stopped the first route
  after 7 minutes; the layers are set with ``set_routing_layers``.
- Metal3 is the only horizontal signal layer of the bank, so its global-route adjustment stays at 0.15
  (Metal2 0.65, Metal4 0.15). Global routing had no overflow (Metal2 68%, Metal3 39%, Metal4 10%).

Results
-------

Detailed routing: 4,809 violations after the first pass, then 1,063, 885, 39 and 0. Two antenna rounds
added 104 diodes and ended clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - Placed, ideal clock
     - 1.169
     - 0.298
     - 3.221
     - 0.093
   * - After tree and repair (53 hold buffers)
     - 1.016
     - 0.203
     - 3.152
     - 0.047
   * - Global route estimate
     - 0.871
     - 0.172
     - 3.186
     - 0.025
   * - signoff, func_on, extracted, max/min RC
     - 1.172
     - 0.191
     - 3.539
     - 0.043

signoff ``--only timing,layout`` passes placement, antenna, parasitics, electrical, corners, slack,
grid, constrained, exceptions, clocks, sdc, routing, power and ir; ``--only drc,lvs`` passes both
(extra rules included, density not checked). Figures from that run::

  utilisation_pct 58.49     router_violations 0      wire_length 874,800 um, 146,880 vias
  clock_skew_ns 0.195       clock_latency_ns 1.571   port_skew_ns 0.136    clock_slew_ps 53.8
  power_mw 10.15            ir_drop_pct 0.040        (bank share of the budget: 0.6%)

The routed utilization is 58.49%, half a point over the specification's 58%: the outline allowed 4%
for the tree and repair, and they took 4.7%. Widening the bank by about 12 um would bring it to 58%.

Full sign-off
-------------

A whole ``signoff run signoff/corr_bank.toml`` then ran in 16 minutes on 6 cores: 26 checks passed
(function, logic, timing, layout and decks), gatesim passed but failed on a pending row that nothing
failed under any more, and record failed for want of runs/signoff.csv. With the row removed, the
same run with ``--record`` (11 minutes on 12 cores) ended::

  SIGNOFF PASS corr_bank: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Open: the top still reads the placed bank's views (slow clock-to-output 0.46 ns against 1.64 ns with
the tree); the final views use nominal extraction at every corner; OpenROAD's own fanout report counts
antenna diodes as loads (signoff does not).

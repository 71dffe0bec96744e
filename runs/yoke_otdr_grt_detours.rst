Global-route detours at the end of the repair
=============================================

The global-route stage of the release build (43d8eee) repairs to +0.105 ns of setup on the routes
it sees, and its last incremental reroute leaves -1.833 ns and 38 rows over a limit, which is short
of its own criterion for detailed routing. We read the nets behind those pins with scripts/grt_detours.tcl
on that build's global-route database and routed slow SPEF, and ``make report-grt-detours`` on a
build of the same stage inputs gave the same table. Nothing in the flow was changed.

::

    round 2 repair   final |  0 |  8 | 10 | 0 | 6 | +0.0% |  0.105 | -119.2 | 0.0 | 1 | clear_start$_DFF_PN0_/D
    after reroute    func_on_slow     setup wns   -1.833 ns  tns   -142.766 ns

Findings
--------

The 38 rows of the stage's electrical report name 37 pins on 20 nets. Every net has global-route
guides of 3.2 to 4.5 mm for a half perimeter of 356 to 966 um. The worst setup path starts at
u_canceller.update_q[3][7], whose net (817 um half perimeter) runs west from x = 1,994 um to
x = 1,282 um, down to y = 1,390 um, east on Metal5 to x = 2,383 um and back to its loads at
x = 2,216 um. That gives 606 fF and 3.744 ns of slew on the stage's estimate.

=================================  =======  ============  ============
nets                               count    guides (mm)   routed (fF)
=================================  =======  ============  ============
routed short                       10       3.3 to 4.5    93 to 210
repair buffers up the spine        10       3.2 to 3.9    572 to 919
=================================  =======  ============  ============

- Ten nets, update_q[3][7] (186 fF) and three nets of u_bank3's clamp enable among them, are
  routed at 93 to 210 fF. Their miss at this stage comes from the global router's detour, which
  the detailed router does not take.
- Ten nets between long-wire buffers (wire*) in the spine, with half perimeters of
  356 to 586 um, are routed at 572 to 919 fF, so the detailed router detours there too.

Vertical routes in the spine
----------------------------

The same report counts the vertical guides across the spine (x = 1,246 to 1,406 um) in each row of
routing cells. The ten detoured spine nets span y = 1,116 to 1,699 um, where the spine is at its
fullest. One of them, net13221 (y = 1,215 to 1,669 um beside u_bank2), leaves the spine westward on
Metal3 through the channel above u_bank2, runs down the die's left margin on Metal2 at x = 29 um
and comes back through the channel below u_bank2.

===============  ================  ================
y (um)           Metal2 guides     Metal4 guides
===============  ================  ================
1,404 to 1,656   239 to 255        277 to 309
828 to 1,404     202 to 245        194 to 253
1,692 to 2,232   1 to 163          0 to 102
===============  ================  ================

The spine's 160 um hold 333 tracks a layer on the 0.48 um pitch before the global router's layer
adjustments (0.3 on Metal2, 0.1 on Metal4). A guide of a single routing cell has no direction and is not
counted, so the counts are lower bounds.

Open
----

- The stage still ends short of its criterion, and make goes on.
- A third round does not help. In a trial outside the flow (the stage's script with three rounds,
  on the same tree database, 4 threads), rounds 1 and 2 gave the same figures as the release build.
  Round 3 repaired to +0.153 ns on the routes it saw, and its reroute left -2.189 ns and 42 rows
  over a limit. The worst path then started at u_canceller.update_q[0][8], whose net the reroute
  had taken to 587 fF, so each reroute detours nets that the repair before it did not touch.
- A second trial set region adjustments over the spine (0.1 on Metal2, 0 on Metal4) after the
  layer adjustments. The router printed 46 capacity underflows (GRT-0114) and was still removing
  overflow after 75 iterations, so it was stopped after 31 minutes. How region adjustments combine
  with layer adjustments in this router was not found out.
- The spine's vertical tracks were not compared with the router's own capacity per routing cell,
  and no change to the spine's width or to the nets that run up it was tried.

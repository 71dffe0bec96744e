yoke_otdr routing, first pass
=============================

``make top-route`` on the top of commit 94950cb (the routed bank's views of e78ef50), on 8 threads.
The stage had not ended when this record was written, so it holds what the log showed and the figures
that came before it.

Global routing
--------------

No vertical signal layer crosses an SRAM: the macros block Metal1 to Metal4, and Metal5 runs
horizontally. Every wire between the two averager channels, and from them to the sequencer and
canceller above, must leave the column through the spine or the right margin. The congestion reports
showed this plainly: the overflowing gcells had capacity 0 and lay over the macros, on nets such as
the averager's shared controls (pins in both channels and near the notch) and the clock tree's
second level.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2, 3, 4, 5)
     - Outcome
   * - Host band 130 um, bank's adjustments
     - 0.65, 0.5, 0.15, 0.15
     - 2,894 over after 5 iterations, in the 11 um left under the notch (canceller cells placed right
       of the macro column). The host band became 60 um.
   * - Host band 60 um
     - 0.65, 0.5, 0.15, 0.15
     - 31,111 over before iterating, 21,058 of them on Metal4; still iterating after 40 minutes.
   * - Same
     - 0.3, 0.3, 0.1, 0.1
     - No overflow (trial on the same tree, 18 minutes).
   * - After the clock-branch nets were renamed
     - 0.3, 0.3, 0.1, 0.1
     - One gcell over on Metal5 (25 wires on 24 tracks) at the left end of the band under the notch.
       ``-allow_congestion`` let global routing end, and the detailed router then refused the guides
       (DRT-0352).
   * - Kept
     - 0.3, 0.3, 0.1, 0
     - No overflow after 39 iterations; Metal2 35%, Metal3 31%, Metal4 14%, Metal5 7%.

With global-route parasitics, the flow's own mode read slow setup -2.328 ns (TNS -710 ns) and fast
hold -0.904 ns, against -0.535 ns and +0.029 ns after the tree on placement estimates. These figures
include the ``test_mode`` paths into ``hclk`` logic that exist only in the flow's mode; the sign-off
modes were not timed at this stage.

Detailed routing
----------------

The first detailed route took 68 minutes: 18,173 violations after the first pass, then 7,872, 7,610,
807, 212 and down to 0. check_antennas then found 134 nets (164 pins) over the ratio. The first
repair round's diodes started the router again at 12,317 violations, then 1,545, 1,277, 325, 129 and
86, where this record ends.

What to try next
----------------

- Split the route stage so that the database after the first detailed route is kept, since every
  antenna round costs a detailed route of its own here (about 30 minutes).
- Find the 134 nets: most are expected to be the long detours round the macro column, which diodes
  at the far pins or a layer change would mend before detailed routing.
- Time the sign-off modes at global route, so that the setup figure is not hidden by the flow
  mode's ``test_mode`` paths.

The route was run again to its end on the views of the rebuilt bank, with the route stage split
after the first detailed route and 0.2 on Metal3; see `yoke_otdr_first_signoff`_.

.. _yoke_otdr_first_signoff: yoke_otdr_first_signoff.rst

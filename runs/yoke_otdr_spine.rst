Spine width and the global-route criterion
==========================================

Release 1.0 reached detailed routing short of its own criterion. Its global-route stage ended at
-1.833 ns with 38 rows over a slew or capacitance limit, and the ECO rounds closed what routing
left. We measured the cause at global route and moved the SRAM column, then judged the new
floorplan at global route before routing it once.

Both builds below ran the same RTL and the same bank views. The release 1.0 figures come from a
rebuild of f7c3a96 (``make top-final-views THREADS=10`` in a clean checkout), whose cell counts and
areas equal the release's sign-off run, so its databases are the release's. The 320 um spine ran
on 54f3ea7 with 4 threads in the development build folder, through both ECO rounds.

Cause
-----

``make report-grt-floorplan`` reads the global router's own usage and capacity per routing cell.
Only Metal2 and Metal4 run upright, and no SRAM lets them through, so every wire between the top's
bottom and top bands climbs the spine or the right margin. In the 160 um spine the router can use
about 198 Metal2 and 262 Metal4 tracks of a row, once its layer adjustments and the grid's via
stacks are taken off, and the fullest rows (y = 1,404 to 1,656 um) needed 94% and 92% of them.
78 nets had guides longer than twice their shortest path plus 200 um. The right margin, 231 um
wide, held the larger half of the canceller (runs/yoke_otdr_routed_1_0.png), and its Metal4 was
nearly empty right of x = 2,340 um.

Attempt 1: spine of 320 um
--------------------------

The SRAM column moves 160 um to the right (``SPINE_WIDTH=320``). The averagers then end 125 um
and the trace stores 57 um inside the die's right edge. Pins, channels, the bank column and the
grid's taps stay where they were.

::

    global-route criterion met: setup 0.151 ns (tolerance 0.10 ns), 0 slew and 0 capacitance misses

=======================================================  =================  =================
figure                                                   release 1.0        spine of 320 um
=======================================================  =================  =================
first global route, setup at slow                        -5.906 ns          -3.504 ns
Metal2 / Metal4 usage, no overflow in either             35.5% / 12.9%      32.8% / 11.0%
after the stage's repair and reroute, setup              -1.833 ns          +0.151 ns
after the stage's repair, pins over a limit              38 rows            0
fullest spine row, Metal2 / Metal4 (router capacity)     94% / 92%          80% / 68%
spine cells over 85%, Metal2 / Metal4                    2,129 / 849        2,648 / 598
                                                         of 6,710           of 13,725
nets detoured by congestion                              78                 2
routed, before ECO, setup / hold (slow, fast)            -0.679 / -0.419    +0.091 / -0.056
routed, nets over a slew or capacitance limit            19                 8
ECO round 1: buffers, hold cells, sized cells            17, 307, 5         2, 120, 6
ECO round 2                                              9 buffers          nothing to repair
final, setup / hold at fast (ECO's extraction)           +0.071 / +0.077    +0.098 / +0.079
repair and ECO cells (``make report-cell-origin``)       3,428              2,828
final placed cells                                       28,974             28,325
=======================================================  =================  =================

The routed figures are the ECO stage's first timing in the sign-off modes on the routed database
and its extracted parasitics. The flow's own mode leaves ``scan_en`` and ``test_mode`` free, so its
routed summary reads -1.216 ns on paths that no sign-off mode has.

- The stage meets its criterion in every scene after its first reroute. Its repair added 573
  buffers (1,006 in release 1.0).
- The spine's fullest rows are now at 80% and 68%, but a fifth of its Metal2 cells are over 85%.
  Those are local wiring among the dense cells that the wider spine now holds, the canceller's
  upper half among them (runs/yoke_otdr_spine_routed.png). The aim of at most about 85% in every
  routing cell is not met on Metal2.
- The two detoured nets carry the trace stores' write data from drivers in the host band, below
  the lower trace stores, to registers in the trace channel above them (net7967: 708 um shortest
  path, 2,038 um of guides round the column's right end).
- The routed database misses the routed criterion on its 8 nets: six weak gates (a21oi_1,
  nor2_1) in the trace channel and the band under the notch, at 1.02 to 1.19 times the slew limit,
  and two SRAM inputs, one of them trace store 0's A_DIN[25] driven from the host band under the
  macro (1.63 times). The first ECO round sized six drivers and buffered two nets.
- The second ECO round found nothing to repair, so one scripted round closes what routing leaves.
- Setup after the ECO stopped at +0.098 ns (acc_rdata[25] to acc_wdata[6], the trace accumulator's
  saturating add), because the ECO repaired setup only to the tree's 0.05 ns. The ECO now repairs
  to 0.15 ns (5c73990).

The stop on a miss was run once on the same tree-stage database, with ``GRT_STOP_ON_MISS=1`` and a
tolerance of -1 ns, which asks for +1 ns. The stage ended as it should, with no grt.odb written and
its database kept as grt_missed.odb::

    Error: global_route.tcl, 156 global-route criterion missed: setup 0.151 ns (tolerance -1.00 ns), 0 slew and 0 capacitance misses

Pictures: runs/yoke_otdr_routed_1_0.png and runs/yoke_otdr_spine_routed.png (cells by unit),
runs/yoke_otdr_congestion_1_0.png and runs/yoke_otdr_spine_congestion.png (wires against free
tracks per routing cell at global route).

Timing-driven placement buffers
-------------------------------

Of the 2,828 repair and ECO cells, 1,868 are left by timing-driven global placement, most of them
fanout trees for the kit's limit of 8 (core_rst_n alone takes 161), which the floorplan does not
change. A trial outside the flow ran global placement with ``-keep_resize_below_overflow 0`` on the
same database, so that placement keeps none of them and the placement stage buffers on legal
places. It stopped in the placement stage's setup repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net bank_scan_out\[15\]

and was not followed further.

Not checked
-----------

No sign-off run was made on this build: its figures are the flow's own. The 320 um spine was
not tried with spare cells, which came after it (5c73990).

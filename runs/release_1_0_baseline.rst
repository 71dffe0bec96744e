Release 1.0 baseline
====================

The release 1.1 targets count repair cells, final cells and power against release 1.0, so we
rebuilt release 1.0 and measured it with the scripts that measure release 1.1. A clean checkout
of f7c3a96 (release 1.0's flow, with reports and a tidy-up of the ECO scripts that leaves its
databases unchanged) ran
``make -j2 top-final-views THREADS=10`` from 07:17 to 09:10 on 2026-12-26. Its final top has
28,974 placed cells in 520,375 um2 and its bank 23,331 cells in 359,904 um2, equal to the release
build's sign-off runs, so these are the release's databases.

Cells by origin
---------------

``make report-cell-origin`` compares each stage database with the one before it by instance
name, from the synthesized netlist to the final database, and ties the totals out. The top's
stages, rows without a change left out::

    stage      kind                   added   added um2 removed removed um2 resized resized um2
    --------------------------------------------------------------------------------------------
    floorplan  buffer                     0         0.0       1         7.3       0         0.0
    scan       scan flop swap             0         0.0       0         0.0    3720     53996.5
    gpl        logic                      0         0.0       0         0.0       5        47.2
               flop                       0         0.0       0         0.0       6        10.9
               buffer                  1840     15117.6       0         0.0       0         0.0
               scan enable buffer       698      5076.7       0         0.0       0         0.0
    placed     flop                       0         0.0       0         0.0       1         1.8
               buffer                   110      1317.3       0         0.0       1         1.8
               port buffer              141      1279.2       0         0.0       0         0.0
               scan enable buffer         4        94.3       2        14.5      11        99.8
               tie                     3415     24784.7       2        14.5       0         0.0
    cts        logic                      0         0.0       0         0.0       3        18.1
               buffer                    10       203.2       0         0.0       2         3.6
               hold cell                180      2939.3       0         0.0       0         0.0
               scan enable buffer        30       284.9       1         9.1      39       484.4
               clock buffer            1346     61054.6       0         0.0       0         0.0
               clock gate clone          96      2961.1       0         0.0       0         0.0
               tie                        0         0.0    1627     11808.1       0         0.0
    grt        logic                      0         0.0       0         0.0     160       687.7
               buffer                   955     18394.4       2        16.3     130       413.7
               inverter                   0         0.0       0         0.0      20        61.7
               scan enable buffer        51      1188.4       0         0.0      29        96.2
               antenna diode            400      2177.3       0         0.0       0         0.0
    detailed   antenna diode            207      1126.7       0         0.0       0         0.0
    routed     fill                   65492    709428.6       0         0.0       0         0.0
               antenna diode            222      1208.4       0         0.0       0         0.0
    eco        logic                      0         0.0       0         0.0       1         7.3
               buffer                    17       401.0       0         0.0       4        14.5
               hold cell                307      5013.2       0         0.0       0         0.0
               fill                     995     11361.8    1313     15828.8     111     -1028.8
               antenna diode             11        59.9       0         0.0       0         0.0
    eco2       buffer                     9       212.3       0         0.0       1        21.8
               fill                     274      3813.9     286      4037.0       1       -10.9

Its summary::

    cells added by repair and ECO (buffers, inverters, hold cells)       3428      43598.2 um2
      by stage: gpl 1840, placed 110, cts 190, grt 955, eco 324, eco2 9
      of which left in the final database                                3426
      added apart from them: port buffer 141, scan enable buffer 783, clock buffer 1346, clock gate clone 96, tie 3415
    
    final placed cells (row cells with a signal pin), spares apart      28974     520375.4 um2
      of which antenna diodes                                             840       4572.3 um2
      of which ties                                                      1788      12976.6 um2
    final spare cells                                                       0          0.0 um2
    final macros and hardened blocks                                       13    3503627.5 um2
    final fill, tap and decap cells                                     65162     703698.7 um2

- Repair and ECO added 3,428 buffers, inverters and hold cells. Half of that, 1,714, is the
  release 1.1 target. Port buffers, scan-enable buffers, tree cells, gate clones and ties are
  counted apart.
- 1,840 of them come from timing-driven global placement, which keeps the buffers of its own
  repair, mostly fanout trees for the kit's limit of 8.
- The bank: 18,520 synthesized cells, 894 repair cells (gpl 738, placed 101, tree-stage hold
  cells 55), 98 port buffers, 498 scan-enable buffers, 648 tree buffers, 2,600 ties, 75 antenna
  diodes and 2,684 scan swaps, 23,331 placed cells in the end.

Power by group
--------------

``signoff run ... --only power`` on the bank and then on the top of the same build gave the figures
of the power check on the workload at the typical corner, and ``make report-power-groups``
(scripts/power_groups.py) groups them. A run of the power check alone charges no power to the bank
instances, so each bank is charged its own run's figure, as the full sign-off run of release 1.0
did (72.34 mW).

====================================  ==========  =====================================
group                                 mW          sign-off figure
====================================  ==========  =====================================
clock network                         17.75       ``clock_power_mw`` (top)
four banks                            40.82       4 x ``power_mw`` (bank run, 10.206)
SRAMs                                 0.42        ``macro_power_mw`` (top)
top logic and wires                   13.35       ``sequential_power_mw`` 9.23 +
                                                  ``combinational_power_mw`` 4.12
total                                 72.34       top ``power_mw`` 31.52 + the banks
====================================  ==========  =====================================

Switching power, the part that the wires carry with the pins they drive, is 9.78 mW of the top's
31.52 mW. Neither run was recorded with ``--record``.

Pictures of the same build: runs/yoke_otdr_routed_1_0.png (cells by unit) and
runs/yoke_otdr_congestion_1_0.png (wires against free tracks per routing cell at global route).

Release 1.1 development builds
==============================

Release 1.1 keeps the RTL, the outline, the pins and the mission targets of release 1.0, and
changes the top's floorplan (runs/yoke_otdr_spine.rst), adds spare cells to both levels
(runs/spare_cells.rst) and gives the global-route stage a verdict. Three development builds ran in
the development folder with 10 threads. Each started from the stage that its change touched, so
every stage of the last one comes from its own commit.

=====  =========  ====================================================  ===========================
build  commit     change                                                started from
=====  =========  ====================================================  ===========================
D1     5c73990    spare cells on both levels, ECO setup repair to        synthesis of both levels
                  0.15 ns
D2     4b4d6c1    gate clones never straddle an SRAM                    the tree stage
D3     32aa5e0    pins left over a limit at global route are sized       the global-route stage
=====  =========  ====================================================  ===========================

D1
--

The bank with spares signed off (``signoff run signoff/corr_bank.toml --record``, 28 checks passed,
SIGNOFF PASS): setup +1.078 ns, hold +0.055 ns, 363,557 um2 (58.0%), 10.21 mW. D2 and D3 left the
bank as it was, so this run is the bank's record.

The top met the global-route criterion (+0.112 ns, no pin over a limit). Routed, before the ECO,
setup was +0.826 ns and hold -0.027 ns at the fast corner, with 3 nets over a slew limit. One ECO
round closed them (2 buffers, 1 sized driver, 102 hold cells), and the second found nothing. Its
sign-off run failed one check, which stopped the run::

    FAIL  clocks       21 of 24 items passed, 437 s
            fail slew/func_on/typ_1p20V_25C: 165.43 ps (at most 150), acc_rdata[18]$_DFF_P_/CLK; 4 of 3723 pins over

The gate clone _33184__clone_1 stood in the trace channel with four of its registers, and its
fifth, acc_rdata[31], lay in the host band under trace store 2. The tree builder put the clone's
buffers in the host band, and the leaf net to acc_rdata[18] and [19] climbed round the macro.
Gate clones now key their registers by the SRAMs below them before the runs are cut (D2).

D2
--

The global-route stage missed its criterion by four pins:

::

    global-route criterion missed: setup 0.135 ns (tolerance 0.10 ns), 4 slew and 0 capacitance misses
    u_averager.g_macro[1].u_sram.u_macro/A_BM[11]    0.60    0.67   -0.07 (VIOLATED)

An sg13g2_buf_1 from global placement (place7461) drove four mask pins of averager SRAM 1, and
repair_design at this stage keeps footprints, so it could not grow. D3 runs the ECO's electrical
repair once on what the two rounds leave, and routes the changed nets again. D2 was stopped in
detailed routing.

D3
--

The global-route stage met its criterion after its leftover repair had sized one driver::

    electrical repair round 1: 1 edits
    global-route criterion met: setup 0.135 ns (tolerance 0.10 ns), 0 slew and 0 capacitance misses

Routed, before the ECO, setup was +0.511 ns and hold +0.072 ns at slow and -0.006 ns at fast (the
ECO's first timing in the sign-off modes), with 4 nets over a slew limit at 1.00 to 1.12 times it:
two sg13g2_buf_1 from global placement, the capture register u_trace_store.capture_q[0][26], and
trace store 2's A_DIN driven from the host band under the macro (net7634). The first ECO round
buffered two nets, sized two drivers and added 119 hold cells. It left hold at +0.040 ns at the
fast corner, under its 0.05 ns margin, and the second round added one more hold cell.

=========================================================  =============  =============
figure                                                     release 1.0    D3
=========================================================  =============  =============
global-route stage after its repair, setup                 -1.833 ns      +0.135 ns
global-route stage after its repair, pins over a limit     38 rows        0
fullest spine row, Metal2 / Metal4 (router capacity)       94% / 92%      79% / 71%
nets detoured by congestion                                78             6
routed before the ECO, setup / hold at fast                -0.679 /       +0.511 /
                                                           -0.419 ns      -0.006 ns
routed before the ECO, nets over a slew or capacitance     19             4
limit
ECO cells (buffers and hold cells, both rounds)            333            122
repair and ECO cells (``make report-cell-origin``)         3,428          2,690
final placed cells, spares apart                           28,974         28,193
spare cells (gates and ties)                               none           364 top, 294
                                                                          bank
=========================================================  =============  =============

The repair and ECO cells are 78% of release 1.0's, against a target of half. Global placement
keeps 1,856 of them, and the fanout limit of 8 alone asks for about 1,080 of those: the least
buffers that the fanout trees of the nets with more than eight loads need, ceil((loads - 8) / 7)
a net, counted on D3's global-placement database (the scan enable's tree apart). The tree stage's
repair (123 cells) and the ECO (122) come on top, so half of release 1.0's count is out of reach
of the floorplan, and a trial that let placement keep none of its buffers stopped
(runs/yoke_otdr_spine.rst).

``signoff run signoff/yoke_otdr.toml --record`` on D3 (11:37 to 12:01) passed 29 checks and failed
one::

    FAIL  electrical   25 of 28 items passed, 117 s
            fail capacitance/func_on/slow_1p08V_125C: 1 pins over; worst place7966/X 301.2 fF (at most 300)
    SIGNOFF FAIL yoke_otdr (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The ECO's second round had found no pin over a limit before its reroute, and the reroute for its
one hold cell left place7966/X at 300.2 fF in the flow's own extraction. The ECO now repairs pins
within 3% of a limit as well (D4).

======================================  ==============  ==============
sign-off figure (top)                   release 1.0     D3
======================================  ==============  ==============
setup, slow corner                      +0.016 ns       +0.537 ns
hold                                    +0.076 ns       +0.070 ns
clock slew at typical                   65.4 ps         65.9 ps
port skew                               0.186 ns        0.188 ns
IR drop VDD_AON / VSS / VDD_COR         0.283 / 0.623   0.256 / 0.639
                                        / 0.084%        / 0.084%
placed cells (spares included)          28,974          28,557
cell area                               520,375 um2     516,805 um2
wire length                             2.90 m          2.41 m
power on the workload                   72.34 mW        72.48 mW
======================================  ==============  ==============

``make report-power-groups`` on D3's runs: clock network 18.31 mW (17.75 in release 1.0), four
banks 40.85 mW (40.82), SRAMs 0.42 mW (0.42), top logic and wires 12.90 mW (13.35). The clock
network grew with the tree: 1,502 tree buffers and 139 gate clones against 1,346 and 96, so the
power target, below release 1.0's 72.34 mW, is missed by 0.14 mW. The spare cells add 0.03 mW in
the four banks.

D4
--

D4 reran the ECO rounds on D3's routed database. The first round repaired five nets, one of
them within the guard (u_trace_store.capture_q[2][6] at its limit), and added 119 hold cells. The
second round sized place7966 from sg13g2_buf_1 to sg13g2_buf_2 (at its limit after the first
round's reroute) and added one hold cell. After both rounds the ECO's own timing reads +0.538 ns
of setup and +0.070 ns of hold at the fast corner. Repair and ECO cells are 2,691, and the top
has 28,195 placed cells and 364 spare cells.

``signoff run signoff/yoke_otdr.toml --record`` on D4 (12:15 to 12:35)::

    PASS  electrical   28 of 28 items passed, 96 s
    PASS  drc          3 of 3 items passed, 1138 s
    SIGNOFF PASS yoke_otdr: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.538 ns and hold +0.070 ns, clock slew 65.9 ps, port skew 0.188 ns, IR drop 0.256% on
``VDD_AON``, 0.639% on ``VSS`` and 0.084% on ``VDD_COR``, 28,559 placed cells (spares included),
516,835 um2, 2.41 m of wire and 72.48 mW: clock network 18.31, banks 40.85, SRAMs 0.42, top logic
and wires 12.90 mW. ``make check-flat-timing`` on both levels' sign-off outputs passed in every
mode: setup +0.538 ns, hold +0.040 ns at slow and +0.059 ns at fast. On the same final netlists
``check-upf``, ``check-scan``, ``check-reset-x`` and ``report-spares`` passed (the scan case was run
on D3's netlists, and failed as it must).
The netlist power simulations were not run.

Still missed on D4, with their causes above: repair and ECO cells (2,691 against 1,714), the top's
power (72.48 against below 72.34 mW), the routed database's 4 nets over a slew limit before the
ECO, which also needed a second round (one hold cell and one sized driver), the spine's Metal2
cells over 85%, and 6 nets detoured at global route.

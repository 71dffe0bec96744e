The top with its clamps beside the bank pins, routed and closed by the ECO
========================================================================

Build
-----

``make top-gds top-final-views THREADS=8``, started on 4ca8eaa's flow for the stages up to the
route's finish (the files of those stages are unchanged since), and restarted at the ECO stage
three times: for the ECO's new settings (5210d1c, which the running make had not read), at
6cac9d5 and at a849699 (below). The final database is that of a849699. The stages from global placement on were rebuilt for the clamp placement of 45f34d8;
synthesis, floorplan, grid and the bank's views are those of the earlier builds, unchanged by
content. The tree stage gave setup +0.009 ns and hold +0.030 ns (slow), +0.026 ns (fast), in
flow mode.

Global route (12 min route, 73 min stage)
-----------------------------------------

No overflow (Metal2 35.1%, Metal3 27.6% used). Wires are scaled by corner as since bdf4e0b.

=====================================  ===========  ==========  ===========
step (func_on, slow)                   setup (ns)   TNS (ns)    hold (ns)
=====================================  ===========  ==========  ===========
before repair                          -3.708       -926.8      -1.991
after round 1                          -3.538       -100.4      -1.991
after round 2 and the last reroute     -1.306       -86.5       -1.991
=====================================  ===========  ==========  ===========

func_off read -0.956 ns after round 2; fast-corner hold -1.501 ns throughout (hold is left to
the ECO since 748ad94). After the last reroute 81 pin lines stay over a slew limit: the
scan-enable fanout buffers of u_bcast and the averager (up to 6.56 ns at
u_bcast.g_half[1].avg_a_q[13]/SCE) and u_bank3's test_mode clock-gate enable (4.81 ns). The
u_bank3 result outputs that led the list on 748ad94 are off it. The stage ended short of its
criterion for detailed routing (setup within 0.1 ns), and make went on to the route.

Detailed route and finish
-------------------------

Detailed route: 0 violations after 31 minutes on 8 threads, 2,818,857 um (748ad94: 2,848,398
um). After the finishing stage's antenna rounds one net stays over the ratio. Extracted, in the
sign-off modes (the ECO's first report): setup -0.715 ns (slow, func_on and func_off; 748ad94
read -2.343 ns), hold -0.273 ns (slow) and -0.238 ns (fast); 84 pin lines over a limit in the
flow's own report.

ECO stage
---------

The first start stopped in its electrical repair with RSZ-3003: it tried to put a buffer after
u_bank3's clamp gate g_bit[24].u_and, a do-not-touch cell. 6cac9d5 lists such drivers instead.

Electrical repair: 8 drivers sized (fanout and placement buffers sg13g2_buf_1 to buf_2), 4
buffers after registers or gates that cannot grow; three u_bank3 clamp outputs (ratios 2.27 to
3.00) left as do-not-touch drivers; 18 pin lines over a limit after it, on the stale wires.
Then setup sizing (11 cells, 5 pin swaps) and 413 hold cells for 527 hold endpoints:

=====================================  ===========  ===========  ============
step (slow, func_on and func_off)      setup (ns)   hold slow    hold fast
=====================================  ===========  ===========  ============
routed, before the ECO                 -0.715       -0.273       -0.238
after the ECO's repair                 +0.078       +0.133       +0.080
=====================================  ===========  ===========  ============

Legalization moved 28 of the new and resized cells more than 100 um (up to 224 um, hold delay
cells again) and 87 by 30 to 100 um; 877 nets were touched.

The second start (6cac9d5) stopped in the ECO's antenna rounds with ODB-0373: repair_antennas
tried to put a diode on a clamp enable net, which is do-not-touch. a849699 lifts the mark for
the rounds only (188 nets). One round then placed 101 diodes on 17 nets and left 0 nets over
the ratio; the reroute had 0 violations.

Once rerouted and extracted (the ECO's own report):

=================  ===========  ===========  ===========  ============
scene              setup before setup after  hold before  hold after
=================  ===========  ===========  ===========  ============
func_on slow       -0.715       -4.623       -0.273       -0.034
func_on fast       +3.643       +3.642       -0.238       -0.150
func_off slow      -0.715       -1.833       -0.273       -0.034
scan_shift slow    +3.129       +3.080       -0.273       -0.034
=================  ===========  ===========  ===========  ============

Why the ECO made setup worse: its hold repair put sg13g2_dlygate4sd3_1 cells on the nets from
u_bank3's clamp gates to the trace accumulator's bank-3 capture registers. The clamps stand at
the bank pins (y about 1,865 um) and those registers about 480 um below (y about 1,390 um);
the delay cells went half way (hold13833 at 1,291/1,625 um, moved 26 um by legalization) and
each drives the remaining 240 um, 1,288 fF at slow with 8.09 ns of slew, where the clamp gate
had driven the whole wire before. The worst path, u_power_ctrl.clamp_en_reg through the clamp
enable tree and g_bit[18].u_and into u_trace_acc.capture_q[3][18], arrives at 15.27 ns against
10.64 ns required. The cause to fix is the capture registers' place: the CLAMPS step moves the
clamps to the bank pins, but the trace accumulator's capture registers for bank 3 stay where
the placer put them, so the clamp outputs and now the hold cells carry the long wire.

The layout picture runs/yoke_otdr_routed.png is of this final database.

Release runs
------------

``signoff run signoff/corr_bank.toml --release -j 3`` on the bank of dc040b0 (unchanged by
content), about 18 minutes::

    SIGNOFF PASS corr_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/yoke_otdr.toml --release -j 8`` on the final top of a849699, from 01:20 to
01:47 (27 minutes; DRC 1,368 s of it)::

    FAIL  electrical   10 of 28 items passed, 231 s
    FAIL  slack        51 of 63 items passed, 234 s
    FAIL  clocks       24 of 25 items passed, 569 s
            fail pending/*: nothing fails under the pending row yoke_otdr:clocks: remove the row
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  lvs          13 of 13 items passed, 1375 s
    FAIL  record       9 of 18 items passed, 0 s
    SIGNOFF FAIL yoke_otdr (not signed off): 27 passed; failed: slack, clocks, electrical, record;
    not applicable: frozen, rebuilt, faults

- slack: setup -4.623 ns (func_on, slow, 29 endpoints, 39.81 ns in all), -1.833 ns (func_off,
  reg_address[3] to reg_error, 16 endpoints); output setup -0.175 ns at scan_out[14] from
  u_power_ctrl.clamp_en_reg (func_on); hold -0.150 ns (fast), -0.124 ns (typical), -0.034 ns
  (slow), one endpoint in every mode, u_bcast.avg_a_s1_q[1] to stream_avg_b[14]/SCD, behind
  the buffer that the ECO's electrical repair put after avg_a_s1_q[1].
- electrical: at slow 65 slew pins (8.82 ns at u_trace_acc.capture_q[3][18]/D) and 21
  capacitance pins (1,288 fF at hold13833/X) in func_on; 36 of the slew pins are the bank-3
  clamp nets and the hold cells on them; func_off adds u_bcast.g_half[1].avg_b_q[10] (711 fF)
  and u_code_store.bist_address_q[5] (657 fF).
- clocks: every item passes (clock slew 101.68 ps at typical against 150, port skew 0.364 ns
  at slow); the pending row from aff7534 was stale and is removed.
- record: the recorded figures are those of the first sign-off run (setup -6.914 ns, 20,020
  cells) and differ from this build's in nine figures.
- Passing, with their figures: IR at the pins, VSS 0.625%, VDD_AON 0.265%, VDD_COR 0.084%;
  power 70.71 mW (typical, workload); DRC every deck; LVS; rtl, equiv, gatesim, bench,
  coverage, mutants, routing, antenna, grid, crossings, structure, levels and goals.

Own checks on the final netlist of a849699 (make, one after another beside the release run):
check-upf (160 clamp inputs on 28 enable nets) and its case, check-scan (every chain, 959 shift
cycles) and its case, check-reset-x and its case, check-electrical-case, check-power-sim (1,825 s, banks from RTL) and
its case (1,165 s) pass. Flat timing
(make check-flat-timing on the release run's netlists and parasitics) fails with the top's own
figures: func_on slow setup -4.623 ns and hold -0.034 ns, func_on fast hold -0.150 ns, func_off
slow setup -1.833 ns.

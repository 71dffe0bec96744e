Electrical repair in the ECO stage, on routed parasitics
======================================================

Why the routed top keeps slew and capacitance misses
----------------------------------------------------

The routed top of 748ad94 (tree of 05ccb1a) read, extracted and before its ECO, 94 slew, 27
capacitance and 28 fanout pins in the flow's report (routed_electrical.txt). Its nets were read
one by one on the routed database (a probe listing each failing net's driver, fanout and load
spread):

- Fanout buffers of the placement repair, all sg13g2_buf_1, drive the scan-enable and control
  nets of the averager's capture registers along the SRAM column: fanout1818 with 8 loads over
  817 um (856 to 1,673 um in y), 4.82 ns at slow against 2.51 and 0.77 pF against 0.30;
  fanout1829, 1830, 1828, 1820 and 11905 the same way. The global-route repair had left
  fanout1818 at 2.51 ns (at its limit) on the estimated wire, so the extraction read nearly
  twice its estimate on these nets.
- Registers whose larger sizes are barred (sg13g2_sdfrbpq_1) drive 300 to 500 um:
  u_bcast.avg_a_s1_q[20] and [22], u_trace_acc.capture_q[3][7], clean_data[2].
- u_bank3's result outputs drive do-not-touch nets to clamps about 490 um below their pins;
  the clamps stand beside the pins since 45f34d8, which this database predates.

repair_design on the routed top had inserted sg13g2_buf_1 cells that the legalizer moved up to
912 um away (runs/yoke_otdr_grid_edges.rst), so it stays out of the ECO.

Fix (flow/electrical.tcl, in flow/eco.tcl ahead of the timing repair)
----------------------------------------------------------------------

- Read the pins over a slew or capacitance limit in any scene from report_check_types; a line
  of unknown form stops the stage (its case, make check-electrical-case, feeds it one).
- For each failing net take the worst ratio of value to limit, and size the driver to the
  smallest cell of its family whose drive is at least the old drive times that ratio over 0.8
  (20% margin, ECO_ELECTRICAL_MARGIN); the routed wire keeps its extracted parasitics.
- A driver that cannot grow gets one sg13g2_buf_8 beside it, taking every load; its new nets
  have no extracted parasitics, so it is judged after the ECO's route and extraction. Since
  5210d1c each driver gets at most one such buffer.
- Up to three rounds (ECO_ELECTRICAL_ROUNDS); clock and do-not-touch nets are listed, not
  touched.

Trial on the routed top of 748ad94 (6 threads)
----------------------------------------------

The trial ran flow/eco.tcl and flow/electrical.tcl as committed in 5210d1c on the routed
database of 748ad94 with its slow and fast SPEF, except that a driver that could not grow got a
further buffer in each round (21 buffers on 7 drivers), which 5210d1c stops.

=====================================  ===========  ===========  ============
step (slow, func_on and func_off)      setup (ns)   hold slow    hold fast
=====================================  ===========  ===========  ============
routed, before the ECO                 -2.343       -0.252       -0.187
after the electrical repair            -0.821       -0.252       -0.187
after sizing and 383 hold cells        +0.115       +0.143       +0.080
rerouted and extracted                 -0.942       +0.153       -0.036
=====================================  ===========  ===========  ============

Rerouted, the slow setup TNS is -3.163 ns (func_on) and the fast hold TNS -0.036 ns, one endpoint.
scan_shift: setup +2.953 ns, hold as in the functional modes. The electrical repair sized 13
drivers (sg13g2_buf_1 to buf_2 or buf_4, nand2_1 and a21oi_1 to their _2 sizes) and buffered 7;
the ten u_bank3 do-not-touch nets stayed. The reroute took 11 minutes with 0 violations, then
two antenna rounds (20 diodes) left 0 nets over the ratio.

What the reroute showed:

- The worst setup path after it is the register read mux into reg_rdata[1]: _31235_
  (sg13g2_a21oi_2) drives 0.359 pF with 2.35 ns of slew, 1.93 ns of delay.
- Legalization moved 42 of the new cells more than 100 um and 85 more by 30 to 100 um. The
  largest moves (218 to 245 um) are hold delay cells for the averager SRAMs' data inputs: the
  write-data registers and the buffers at the SRAM pins stand in the 40 um channel between
  facing SRAMs near x 1,550 to 1,630 um, and the delay cells between them went to x 1,340 to
  1,440 um, because the channel rows are full. Each such cell adds two wires of about 240 um
  on an sg13g2_dlygate4sd3_1.
- 121 pin lines stay over a limit after extraction, among them those delay cells' inputs (up to
  4.14 ns), u_bcast.g_half[1].avg_b_q registers (3.85 ns) and the u_bank3 clamp nets.

Open: the hold cells at the averager SRAM inputs need room in their channel (or a channel
free of logic that needs no SRAM pin), and the ECO repairs once, so what its own reroute
changes stays until another pass.

DRC on the trial's layout
-------------------------

The trial's database was streamed with the stage's own merge (def2stream, the kit's cells, the
SRAMs and the bank's GDS) and judged by ``signoff run signoff/yoke_otdr.toml --only drc
-D top_db=trial748 -j 4`` (2,314 s)::

    FAIL  drc          3 of 4 items passed, 2314 s
            fail pending/*: nothing fails under the pending row yoke_otdr:drc: remove the row
            note: density was not checked

Every deck passes on the layout of 748ad94, whose grid keeps the rows' via stacks off the SRAM
grid's Metal5 straps (d44d2d9): the TopVia1 and Metal5 items at the SRAM column's right edges
are gone, so the pending row was removed. The layout that sign-off takes as final is judged in
its own run.

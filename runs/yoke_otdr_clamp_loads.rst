The top with each clamp's load beside its clamp, and two ECO rounds
===================================================================

Build
-----

``make top-gds top-final-views THREADS=8`` from global placement at 01c3831 (03:12), stopped in
the route's finish, and restarted there at dc5bd30 (05:22), which also carries the second ECO
round (c2263fb). Synthesis, floorplan, grid and the bank's views are those of the earlier builds,
unchanged by content.

Placement
---------

On the global placement of a849699, u_trace_acc's capture registers stood 225 to 540 um from
u_bank3's clamps and 268 to 669 um from u_bank0's, and four placement buffers on status outputs
up to 1,150 um (a probe listing each clamp's load and its distance). Since 01c3831 the clamp's
single load goes beside the clamp after global placement (flow/yoke_otdr/capture_registers.tcl):
156 loads moved, and on a849699's placement the largest clamp-to-load distance fell to 11 um.
The tree stage followed in 3 minutes.

Global route (13 min route, 31 min stage)
-----------------------------------------

No overflow after 36 extra iterations (Metal2 35.6%, Metal3 29.0% used), 3,483,561 um of global
wire.

=====================================  ===========  ==========  ===========
step (func_on, slow)                   setup (ns)   TNS (ns)    hold (ns)
=====================================  ===========  ==========  ===========
before repair                          -6.139       -1,077.3    -0.675
after round 1                          -2.760       -196.7      -0.675
after round 2 and the last reroute     -0.274       -1.2        -0.675
=====================================  ===========  ==========  ===========

a849699 read -3.708, -3.538 and -1.306 ns at the same steps, and -1.991 ns of hold. The worst
paths after round 2 run from the host's register address (reg_address[12] to corr_abort and
clear_start, -0.274 and -0.268 ns) and from u_averager.bist_data_q into SRAM 0 (-0.115 ns).
Slew and capacitance: 1,110 pin lines over a limit before repair, 139 after the last reroute,
all slew, led by the scan-enable pins of u_trace_acc's bank-3 capture registers (8.03 ns at
slow on the estimate): the sg13g2_buf_1 fanout buffers of the scan enable were placed for the
registers' old places, and fanout1959 now drives 9 pins over 518 um. The stage again ended
short of its criterion for detailed routing, and make went on to the route.

Detailed route and finish
-------------------------

Detailed route: 0 violations after 49 minutes (62 for the stage) on 8 threads, 2,920,269 um
(a849699: 2,818,857 um).

The route's finish stopped in its first antenna repair at 01c3831: 127 nets over the ratio, and
repair_antennas ended on ODB-0373 (a diode onto net6982, a do-not-touch clamp enable net of
u_bank2). dc5bd30 wraps repair_antennas for the top (flow/yoke_otdr/antenna_nets.tcl): each call
lifts the mark from the 188 do-not-touch signal nets and puts it back. The restarted finish
inserted 294 diodes in its first round. The second round put 21 more diodes, and the finish ended with 0 nets over the ratio at 05:55
(33 minutes). Extracted, in the flow's own mode (scan enable and test mode free), setup read
-3.489 ns, all of it from the scan_en port into the averager's address registers, a path that
every sign-off mode holds constant.

ECO, first round
----------------

In the sign-off modes (the ECO's own first report): setup -1.295 ns at slow in func_on and
func_off (36 endpoints; avg_busy into the enable of the clone _33177__clone_1 of an inferred clock
gate), +2.854 ns in scan_shift; hold -0.433 ns (slow) and -0.408 ns (fast), 599 endpoints, led by
the averager SRAMs' data and address inputs. a849699 read -0.715, -0.273 and -0.238 ns here.
The worst fast hold path of the route's own report (routed_fast_hold.txt, flow mode) is a scan
input: u_canceller.g_apply[2].step_size[19], clocked at 1.435 ns from a leaf of the register
tree, into u_averager.phase_q[6]/SCD, clocked at 2.165 ns through the inferred clock gate
_33197_ on a branch of the ungated tree (-0.408 ns): that gate's branch arrives 0.73 ns after
the register tree's leaves, which the hold cells then make up.

In its first round the electrical repair sized 16 drivers (the scan-enable fanout buffers
fanout1906 and fanout1818 from sg13g2_buf_1 to buf_4, others to their _2 sizes) and buffered 14
(u_bcast's avg_a_s1_q[1], [2], [17], [22], avg_b_q[11], capture registers of the averager and the
trace store); its second and third rounds made 3 more edits, and 30 pin lines over a limit stayed on the stale wires of the new buffers' nets. Setup
sizing (17 cells, 5 pin swaps) reached +0.161 ns and hold repair added 535 delay cells for
+0.080 ns at fast, both on the routed parasitics before the round's reroute. Legalization moved
hold cells up to 296 um (hold13762), out of the averager's SRAM channels. The reroute touched
1,129 nets (578 wires destroyed); its detailed route went from 12,387 violations to 97 after
eight passes, the last of them 13 minutes on one thread, stayed near 66 for three more and
ended with 0 after 17 passes and 1 h 36 min (a849699's ECO route: 11 minutes). The
violations stood in two places, about (2,200, 1,600 to 1,640) um and (1,400 to 1,420, 1,420)
um, shorts on Metal2 and Metal3 between capture-register, BIST-address and hold-cell nets
(eco_drc.rpt-10.rpt). The first antenna round found 46 nets over the ratio and put 121 diodes.
Its reroute went from 7,477 violations to 36 after nine passes, and the stage was stopped there
at 08:29, 2 h 33 min after it started, so this build has no ECO database, no second round and no
sign-off run.

What this build shows, and what comes next
------------------------------------------

- The clamp loads beside their clamps took the global-route stage from -1.306 to -0.274 ns and
  its hold from -1.991 to -0.675 ns, and the routed top's worst setup endpoint before the ECO
  was a clock gate's enable (_33177__clone_1/GATE in the ECO's repair log), not a clamp path;
  whether the clamp paths are met on a final top is not yet known.
- The scan enable of the moved capture registers keeps the fanout buffers placed for their old
  places (8.03 ns of slew on the global-route estimate): the buffers are to follow the registers
  when they move, or the scan-enable tree is to be rebuilt after the move.
- Hold after routing is larger than on a849699 (-0.433 against -0.273 ns, 599 endpoints), the
  worst on a gated branch that arrives 0.73 ns after the register tree; the ECO's 535 hold cells
  then crowd the averager's SRAM channels, and its route took 1 h 36 min to converge. Hold at
  the SRAM inputs is to be closed in the tree (balancing the gated branches and the SRAM
  branches with the register tree) rather than by delay cells in the channels.

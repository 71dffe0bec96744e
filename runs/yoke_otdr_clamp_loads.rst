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
u_bank2). dc5bd30 wraps
repair_antennas for the top (flow/yoke_otdr/antenna_nets.tcl): each call lifts the mark from the
188 do-not-touch signal nets and puts it back. The restarted finish inserted 294 diodes in its
first round.
The second round put 21 more diodes, and the finish ended with 0 nets over the ratio at 05:55
(33 minutes). Extracted, in the flow's own mode (scan enable and test mode free), setup read
-3.489 ns, all of it from the scan_en port into the averager's address registers, a path that
every sign-off mode holds constant.

ECO, first round
----------------

In the sign-off modes (the ECO's own first report): setup -1.295 ns at slow in func_on and
func_off (36 endpoints; avg_busy into the enable of the clone _33177__clone_1 of an inferred clock
gate), +2.854 ns in scan_shift; hold -0.433 ns (slow) and -0.408 ns (fast), 599 endpoints, led by
the averager SRAMs' data and address inputs. a849699 read -0.715, -0.273 and -0.238 ns here.

The electrical repair sized 16 drivers (the scan-enable fanout buffers fanout1906 and fanout1818
from sg13g2_buf_1 to buf_4, others to their _2 sizes) and buffered 14 (u_bcast's
avg_a_s1_q[1], [2], [17], [22], avg_b_q[11], capture registers of the averager and the trace
store); 30 pin lines over a limit stayed on the stale wires of the new buffers' nets. Setup
sizing (17 cells, 5 pin swaps) reached +0.161 ns and hold repair added 535 delay cells for
+0.080 ns at fast, both on the routed parasitics before the round's reroute. Legalization moved
hold cells up to 296 um (hold13762), out of the averager's SRAM channels. The reroute touched
1,129 nets (578 wires destroyed); its detailed route went from 12,387 violations to 97 after
eight passes, the last of them 13 minutes on one thread.

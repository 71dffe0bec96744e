Second ECO round: trial on the final top of a849699
====================================================

Why the first round is not enough
---------------------------------

The ECO stage's summary on the build of a849699 (eco_summary.txt) read setup +0.078 ns and hold
+0.133 ns at fast after its repair, on the routed parasitics, and -4.623 ns (func_on), -1.833 ns
(func_off) and -0.150 ns (fast hold) once its own reroute was extracted. The func_off path and
the fast hold endpoint were read on the routed and the ECO databases with their slow SPEFs (a
probe reporting the path through place7554 and the nets' pins; a DEF reader summing each net's
segments by layer):

- reg_address[3] to reg_error: the sg13g2_buf_4 place7555 at the host band (1,506, 43 um) drives
  net7543 up the die to place7554 at y = 1,363 um and an inverter at y = 1,744 um. The ECO sized
  place7554 up (sg13g2_buf_2 to buf_8) and legalization moved it 66 um, so net7543 lost its wire
  and was routed again. Its wire capacitance went from 0.461 to 0.938 pF with the same pins (the
  segment length on Metal3 more than doubled), the wire delay to place7554 from 0.337 to 1.619 ns
  and the slew there to 3.17 ns. The path went from -0.108 ns (ideal clocks, routed) to -1.229 ns
  on the same probe.
- stream_avg_b[14]/SCD: the electrical repair had buffered u_bcast.avg_a_s1_q[1] with an
  sg13g2_buf_8; its new nets had no extracted parasitics when hold was repaired.

So what the first round's reroute changes is only seen after its extraction, and nothing repairs
it. The fix runs the same stage again on its own output: flow/eco.tcl takes ECO_NAME for its
reports and new cells, and the stage eco2 (flow/yoke_otdr.mk) reads eco.odb with eco_slow.spef
and eco_fast.spef, keeps the tree's 0.05 ns hold margin since it reroutes only its own edits,
and is the final top (c2263fb).

Trial (6 threads, 03:18 to 04:10, beside the main build on 8)
--------------------------------------------------------------

flow/eco.tcl and flow/electrical.tcl of c2263fb with ECO_NAME=eco2 and HOLD_MARGIN=0.05, the other
settings as in TOP_ECO_ENV, on build/yoke_otdr/eco.odb of a849699 and its slow and fast SPEF.
Figures from eco2_summary.txt and the stage's scene reports.

=====================  ============  ============  ============  ============
scene                  setup before  setup after   hold before   hold after
=====================  ============  ============  ============  ============
func_on, slow          -4.623        -0.514        -0.034        +0.135
func_on, fast          +3.641        +3.630        -0.150        +0.044
func_off, slow         -1.833        -0.514        -0.034        +0.135
func_off, fast         +3.641        +3.630        -0.150        +0.044
scan_shift, slow       +3.093        +3.157        -0.034        +0.135
scan_shift, fast       +5.884        +5.910        -0.150        +0.044
=====================  ============  ============  ============  ============

"Before" is the first round's database on its extracted parasitics, "after" the second round's,
rerouted and extracted. Estimated after its repair and before its reroute, the second round read
-0.550 ns (func_on) and +0.097 ns (func_off). Its electrical repair sized three drivers
(place7555 from sg13g2_buf_4 to buf_8 and then buf_16, fanout11909 from buf_1 to buf_2) and put
an sg13g2_buf_8 after 21 (13 of them the first round's hold cells on u_bank3's clamp nets, then
u_bcast.g_half[1].avg_b_q[10], u_code_store.bist_address_q[5], bist_clear, pair_q[1][17],
mismatch_q[19], two gates and, in its third round, place7555); with setup repair, 21 cells were
resized in all, and hold repair added one delay cell. Detailed route
ended with 0 violations and two antenna rounds (20 diodes) with 0 nets over the ratio.

Left after the trial, in the stage's own report (eco2_electrical.txt): 19 slew pins (against 65
in the first round's), six of them on u_bank3's do-not-touch clamp nets, 0.02 to 0.22 ns over on
the rest (scan-enable nets of the averager's capture registers, cs_write); 4 capacitance pins.
The worst setup path is still reg_address[3] to reg_error (-0.514 ns), then avg_busy to the
clones of clock gate _33177_ (-0.254 ns). This trial is no sign-off run: the final top of the
next build is judged by signoff.

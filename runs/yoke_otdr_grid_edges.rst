Grid at the SRAM edges, far tree sinks, code store row, ECO electrical trial
============================================================================

Commits d44d2d9, 05ccb1a and 1b8282f. Flow changes judged at the stage that they touch; no
routed database or sign-off run was made from them in this record.

DRC at the SRAM column's right edges (power grid)
-------------------------------------------------

Sign-off DRC of the final top of aff7534 (runs/yoke_otdr_channels.rst): TV1.a 17, TV1.b 57,
M5.b 2, all at x 2,211 to 2,281 um. Read from the grid database (pdn.odb of that build):

- The SRAM grid's Metal5 straps (2 um) run past the macro's edge to finish their TopVia1 array
  on a TopMetal1 strap (20 um) that stands across the edge: the averager's VSS strap at
  x 2,194.28 to 2,214.28 (macro edge 2,200.48), the trace store's VDD_AON strap at 2,261.48 to
  2,281.48 (edge 2,269.44).
- The rows beside the macro reach the same TopMetal1 strap through their own via stacks. Their
  Metal5 pad and TopVia1 lay inside the SRAM strap with cuts off its grid (at 2,212.0,
  1,190.6: a 3-cut TopVia1 offset 0.1 um in x and 0.18 um in y from the strap's array), or
  0.11 to 0.13 um from it (the two M5.b items at 196.2 and 668.7 um).
- Removing `-grid_over_boundary` from the SRAM grid changed nothing: the strap is extended by
  the via itself.

Fix (flow/yoke_otdr/pdn_rails.tcl, called from pdn.tcl after pdngen): a rail stack whose
Metal5 pad overlaps an SRAM strap of its own net loses its TopVia1 (the rail reaches TopMetal1
through the strap); one that comes within 1.0 um loses the whole stack. The stage stops if any
stack is left within 1.0 um or crosses a strap of the other net. On this floorplan: 35 stacks
found on the grid as built before (the check fails on that grid), 21 TopVia1 rows and 14 stacks
removed, none left; check_power_grid finds every shape of VDD_AON, VDD_COR and VSS connected.
Not yet confirmed by sign-off DRC: the top has not been routed with this grid.

Far clock sinks (tree stage)
----------------------------

Sign-off of aff7534: clock slew 302 ps against 150 ps (typical) at
u_canceller.tap_coef_q[0][9], 6 pins. In that database the register hangs straight on a trunk
net (clknet_6_23_0_clk_regs) whose buffer stands in the spine at x 1,387 um, about 980 um away
across the averager macros. The tree-stage database of 435c078 had one register 652 um from its
tree buffer.

Fix (clock_branches.tcl, FAR SINKS): a register or gate more than STUB_REACH (400 um) from its
tree buffer gets a buffer of the branch master beside it. Tree stage of 05ccb1a: 8 buffers
added; the tree-stage summary (flow mode, estimated parasitics) reads setup +0.065 ns, hold
+0.047 ns at slow and +0.034 ns at fast. Not yet confirmed after routing.

Code store pin row (floorplan)
------------------------------

The build of d44d2d9 stopped at its first global route: GRT-0116, 12 over on Metal3, all in the
routing-cell row y 2,080.8 to 2,088.0 um under the code store, on the nets to its A_BIST_DIN
pins (one MBIST background bit drives eight pins). The macro's bottom stood at 2,080.68 um and
its pin row at 2,080.81, 0.01 um inside a 7.2 um routing cell that the macro covers whole, with
no horizontal track. 05ccb1a steps the macro down the 0.42 um track grid until its pin row sits
in the middle third of a routing cell: bottom 2,078.16 um, pin row 0.65 of the way up its cell.
Floorplan, grid, placement and tree stages of 05ccb1a ran; its global route was started and
stopped at landing.

ECO with an electrical repair (trial, taken out)
------------------------------------------------

flow/eco.tcl with `repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint` ahead of
the timing repair, on the routed database of aff7534 (4 threads, about 30 min):

=====================================  ===============  ==========================
figure                                 ECO of aff7534   ECO with repair_design
=====================================  ===============  ==========================
misses found by repair_design          not run          38 slew, 20 fanout, 87 cap
buffers from repair_design             not run          35 (all sg13g2_buf_1)
hold cells                             216              216
setup after, slow (func_on, func_off)  -1.047 ns        -1.477 ns
hold after, fast                       +0.068 ns        +0.068 ns
route violations, antenna nets         0, 0             0, 0
=====================================  ===============  ==========================

After it, flow-mode slew misses remained (worst 4.45 ns against 2.51 at _32283_/A, behind a new
buf_1 driving 912 um). The fanout misses were not read net by net; antenna diodes counted as loads are a likely source,
not checked. The trial
was taken out (1b8282f).

Why routed slew exceeds the global-route estimate: the whole top's extracted wire capacitance
(nominal, 453.4 pF on 2,534,664 um of routed wire, read from the routed SPEF and the route log
of aff7534) is 1.10 times the layer values of the flow's RC file on the same per-layer lengths,
and the slow SPEF scales it by 1.12. Net _03861_ (an inv_2, 8 loads at global route, 946 um
half-perimeter) reads 413 fF at slow; its global-route estimate was not printed. A global-route repair margin sized from that ratio, or per-corner layer values, is the
next step; neither was run.

Top build of aff7534: compare in groups, full SRAM channels
===========================================================

The top was rebuilt from synthesis on the bank of this commit (rebuilt from RTL on a new machine: its whole sign-off
run gives SIGNOFF PASS again, 29 checks, setup +1.130 ns, hold +0.055 ns, 10.21 mW, the figures of 5fdcccb). Figures
come from the flow's reports at the stage named unless a sign-off run is named.

Averager compare
----------------

The routed top of 35978bc missed setup by 1.600 ns at the slow corner on ``u_averager.capture_q[2][34]`` into the
macro's mismatch register. The 64 capture registers spread over the SRAM's whole pin edge and one ``sdfrbpq_1``
drove 307 fF towards a single 64-bit reduction. Each group of eight capture bits now has its own mismatch register
beside it, and the sticky flag takes the eight (dc040b0). The flag is set on the same edge, so ``BIST_FLAG_LATENCY``
stays 5. Synthesis: 20,412 cells, 3,711 flops (20,348 and 3,683 before). The function checks pass on the new RTL
(bench 16 of 16 items, coverage, mutants 2 of 2 items with the same five survivors).

Full channels at the repair's legalization
------------------------------------------

The first tree of this RTL cut gate clones at eight registers as well as at 150 um, so that no clock buffer would
drive 16 sinks again. That gave 289 clones instead of 124, each with a tree buffer of its own. The global-route
repair then reached +0.050 ns before legalization, and legalizing every cell moved 776 of them more than 40 um out
of the channels between facing SRAMs::

    max displacement          322.0 u
    func_on_slow     setup wns   -6.462 ns  tns    -36.820 ns

On the worst path, into ``tr_rdata[21]``, a ``nand2_1`` had moved 243 um and an ``a22oi_1`` drove 425 fF.
Cell area per channel on the tree-stage database, 40 um rows between the pin halos:

.. list-table::
   :header-rows: 1

   * - Channel
     - All cells (um2)
     - Tree buffers
     - Ties
   * - Trace stores, clones cut at eight
     - 32,487
     - 5,220
     - 2,758 (394 cells)
   * - Trace stores, clones by span, ties shared
     - 27,550
     - 3,330
     - 560
   * - Averagers 0 and 1, the same two builds
     - 28,885 / 25,171
     - 4,230 / 2,835
     - 2,205 / 637
   * - Averagers 2 and 3, the same two builds
     - 27,530 / 24,329
     - 4,230 / 2,700
     - 1,799 / 637

Fixes (aff7534):

- Gate clones are cut by span alone again (125), and a clock buffer with more than eight sinks is split after the
  tree (one this build).
- Ties of one kind within 20 um share a cell, up to eight loads (2,233 cells removed).
- The repair's legalization holds every cell that it did not add or resize (flow/legalize.tcl, which the ECO shares),
  and a second round repairs what the new cells' moves cost.
- Hold buffers at global route go only where setup keeps 0.3 ns, because two of them had cost the averager compare
  1.85 ns after detailed routing.
- ``A_BIST_CLK`` follows ``A_CLK`` onto the SRAM's own branch. Left on the tree it shared a buffer with another
  macro's pin 500 um away (0.62 ns of slew against 0.38 ns).

.. list-table::
   :header-rows: 1

   * - Global route, every mode at both corners
     - func_on slow setup
     - Hold (fast)
     - Slew / capacitance pins
   * - Clones cut at eight, every cell legalized (one round)
     - -6.462 ns
     - +0.021 ns
     - 331 lines in the report
   * - Clones cut at eight, cells held (two rounds)
     - -0.180 ns (1 endpoint)
     - +0.050 ns
     - 20
   * - aff7534, before repair
     - -1.314 ns
     - -0.381 ns
     - 
   * - aff7534, after two rounds
     - -0.015 ns (1 endpoint)
     - +0.050 ns
     - 4 (averager 3 ``A_BM``, 0.65 ns against 0.60 ns)

Mutant survivor 29
------------------

Survivor 29 sets the code store's ``run_q`` at a stop instead of clearing it, so chips keep leaving the store into
the banks' code chains until the next start. We read what that changes. The next start clears ``run_q``, ``bit_q``
and the credits. The stream starts ``LAGS_PER_PASS`` chips ahead of chip 0, so every stage of the code chains holds a
chip of the new pass before a lane takes its first term, and that first term replaces the accumulator's old sum.
A result register loads only at the end of a pass and in the drain. No port can therefore show the extra chips.
This was reasoned from the RTL and not checked by a tool.

Routed top and ECO
------------------

Detailed routing of aff7534 ended with 0 violations in about 30 minutes on 8 threads, and two antenna rounds took
119 nets to 7 and then 1. The ECO stage (flow/eco.tcl) then ran on the extracted routed database, every mode at both
corners, in 21 minutes: setup repair by sizing (9 cells), 216 hold delay cells, one detailed route with 0
violations, and antenna rounds that added 10 diodes and left no net over the ratio.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, routed
     - Setup, after ECO
     - Hold, routed
     - Hold, after ECO
   * - func_on and func_off, slow
     - -2.127 ns (17 endpoints)
     - -1.047 ns (3 endpoints)
     - -0.111 ns
     - +0.142 ns
   * - func_on and func_off, fast
     - +3.445 ns
     - +3.453 ns
     - -0.126 ns
     - +0.068 ns
   * - scan_shift, slow / fast
     - +2.924 / +5.871 ns
     - unchanged
     - -0.111 / -0.126 ns
     - +0.142 / +0.068 ns

The remaining setup miss is the trace store's 32-bit compare: ``u_trace_store.capture_q[0][17]`` drives 254 fF and a
``nand4_1`` of the reduction 178 fF. The trace store now compares in groups of eight as the averager does (435c078).

Sign-off run on the final top
-----------------------------

``signoff run signoff/yoke_otdr.toml -j 4`` on the ECO database of aff7534, in a checkout of that commit whose
build/yoke_otdr held this build's final files and the synthesized netlist of the same RTL. The bank's sign-off run
was not yet linked into that checkout's build/signoff, so power, IR, LVS and levels ran again once it was
(``--only power,ir,lvs,levels``, build/signoff/yoke_otdr_levels): all four pass, power 70.857 mW, IR ``VDD_AON``
0.29%, ``VDD_COR`` 0.08%, ``VSS`` 0.62%. The lock check was not applicable in that checkout (no locked limits beside
it); the limits file is the one CI compares.

.. list-table::
   :header-rows: 1

   * - Check
     - Routed 35978bc, before ECO
     - aff7534 after ECO
   * - Setup, slow, func_on and func_off
     - -1.600 ns, 117 endpoints
     - -1.047 ns, 3 endpoints (trace store compare)
   * - Hold
     - -0.083 ns, 22 endpoints
     - +0.068 ns (fast, every mode)
   * - Slew / capacitance pins, slow
     - 121 / 51
     - 70 / 59 (worst 3.515 ns at ``_31934_/A2``, 482 fF at ``place8488/X``)
   * - Slew at typical and fast
     - averager SRAM 3 inputs
     - 5 pins, averager SRAM 3 ``A_DIN`` (0.696 ns against 0.476 at typical)
   * - Clock slew at typical, pins over 150 ps
     - 2 (276 ps)
     - 6 (302 ps, ``u_canceller.tap_coef_q[0][9]``)
   * - Clock fanout over 8
     - 1 buffer
     - none
   * - Antenna nets
     - 1
     - 0 (the pending row now fails for want of a miss)
   * - IR, VSS / VDD_AON / VDD_COR
     - 0.594% / 0.287% / 0.084%
     - 0.62% / 0.29% / 0.08%
   * - Power, typical
     - 71.32 mW
     - 70.86 mW
   * - LVS, levels
     - not run
     - pass

Passing as well: design, size, structure, placement, grid, equiv, crossings, coverage, bench, parasitics, corners,
routing, rtl, macros, sdc, constrained, exceptions and gatesim (24 items, every bench run on the synthesized and the
final netlist, ``mbist_fault`` and ``test_mode`` among them).

DRC took 7,544 s of the run and fails on the power grid at the right edges of the SRAM column::

    fail rule/M5.b: 2 ... at (2280.42, 196.19), (2212.56, 668.68)
    fail rule/TV1.a: 17 ... at (2211.79, 1190.61), (2212.63, 1190.61), (2213.47, 1190.61) and 14 more
    fail rule/TV1.b: 57 ... at (2280.19, 75.37), (2280.61, 75.37) and 54 more

The front-end, well and remaining decks report no item. The places are where the top's TopVia1 arrays meet the macro
grids over the averager (right edge at 2,211 um) and trace store macros (2,280 um). The run did not reach its verdict
line for the other checks within this session, so slack, electrical and clocks are quoted from their fail lines.

Own checks on this build
------------------------

- ``check-scan`` and ``check-reset-x`` pass on the final netlist (959 shift cycles, all 23 chains), and their cases
  fail as they must. Both passed on the routed netlist as well.
- ``check-upf`` passes on the final database (160 clamp inputs on 26 enable nets), and its case fails.
- ``check-flat-timing`` on the sign-off run's netlists and parasitics of both levels: hold +0.060 ns at fast across
  the levels, ``scan_shift`` passes at both corners (the 20 ns reset bound is met), and func_on and func_off miss
  setup at slow by the top's own -1.047 ns. The bank's flops see the clock 0.080 to 0.165 ns after the top's mean.
- ``check-power-sim`` (banks from RTL) passes on the final netlist in 1,791 s, and ``check-power-sim-banks`` on the
  routed netlist (before the ECO's hold cells, banks as their final netlist) in 8,444 s on a loaded machine. Both
  match all 2,048 bins of the first trace after power-up (45,441 core cycles from ``CORR_START`` to the interrupt)
  and leave the status as specified after power-good falls during the drain. Their case was not run on this
  build.

435c078 at global route
-----------------------

The trace store's compare in groups changes 16 flops of 20,570 cells, yet global placement came out with 12% more
wire (3,429,295 um against 3,049,545 um at global route) and -3.725 ns before repair (-1.314 ns at aff7534). Two
faults of the new steps showed on it and are fixed in the tree stage:

- Ties shared between SRAM pins routed along the macro's pin row, in gcells that leave no horizontal track: 7 wires
  over on Metal3 under the code store, and global routing stopped (GRT-0116). SRAM pins keep a tie each.
- Repair tried to buffer a clamp enable net whose loads are held (RSZ-3006). The 26 enable nets are held too.

With both fixes the first repair round reached +0.042 ns before legalization. Its hold repair (976 endpoints) was
stopped at landing, so this RTL has no repaired or routed database yet.

Release 1.2
===========

Release 1.2 repairs eight defects of the RTL found against the interface and AMBA AHB-Lite, judges
static IR drop at the power of a correlation pass as the specification asks, and closes gaps in the
documents. The outline, pins, floorplan and clock structure of release 1.1 are unchanged; the top's
TopMetal1 straps are 30 um wide instead of 20. The bank's RTL and flow are unchanged, so its
databases are those of release 1.1's flow.

RTL repairs
-----------

Each repair has a test that failed on the RTL before it and passes after it (the commit messages
quote the failing lines).

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Defect
     - Repair
     - Test
   * - An LMS_MU or CTRL.LMS_ADAPT write within four cycles of a sample split that sample's update
     - both held with the sample in ``otdr_canceller``
     - ``lms_settings`` (run ``regs,lms_settings``): 10 of 32 trials failed before
   * - A strobe meeting ABORT got no probe chip but adapted the canceller
     - the canceller drops a strobe in ABORT's cycle, the probe no longer masks ``probe_valid``
     - ``abort_strobe`` (run ``commands,abort_strobe``): 4 of 16 trials failed before
   * - The update's step, floored, pulled the coefficients off the crosstalk at LMS_MU 10 and above
     - rounded to nearest by a carry (interface, Arithmetic; model and cases regenerated)
     - ``lms_rounding`` (run ``accumulate,lms_rounding``): coefficients moved 4.8 to 8.4% before
   * - STATUS read neither AVG_BUSY nor AVG_VALID for one core cycle at the end of averaging
     - busy clears on ``avg_done``
     - STATUS polled across every averaging end in five runs
   * - The same at the end of a clear (CLEAR_BUSY 0, TRACE_INVALID 1)
     - busy held through ``clear_done``
     - a swept STATUS read over 18 clear ends in ``regs``
   * - HREADYOUT low during a new hresetn pulse
     - the catch flops reset from the hresetn port
     - a monitor in every run and 16 pulses in ``reset_fabric``
   * - A power-good fall near an edge could split the power controller's flops
     - the sequence reads the clamp's power-good through its own synchronizer
     - skew bench (``make check-skew``), ``power_lost``
   * - rst_n near an edge could end a transfer OKAY with no effect
     - the core-ready flag is registered once before it steers the transfer
     - skew bench, ``reset_core``

The skew bench holds one flop at a time at the edge after the asynchronous change, which a
zero-delay run through the ports cannot show and the sign-off bench may not do.

Build
-----

The bank was built at 21:13 to 21:42 on 2026-12-26 (``make bank-final-views THREADS=8``, GDS at
22:27) from the files of 9a91e67, whose bank inputs every later commit leaves unchanged. The top was
built from 2c36c7d (later commits change documents, proofs and records only, and the rail-pad stage
below) with ``make top-final-views top-gds THREADS=8`` from 22:17 to 00:06, beside other runs.

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Ended
     - Figures
   * - synthesis
     - 22:18
     - 20,598 cells, 332,345 um2
   * - tree
     - 22:29
     - setup -0.008 ns, hold +0.037 ns (flow's report)
   * - global route
     - 22:42
     - ``global-route criterion met: setup 0.117 ns (tolerance 0.10 ns), 0 slew and 0 capacitance
       misses``
   * - detailed route and antenna rounds
     - 23:31
     - 0 violations; setup -0.583 ns in ``func_on`` slow, hold -0.014 ns fast, 7 pins at 1.00 to
       1.20 times a slew or capacitance limit
   * - ECO round 1
     - 23:51
     - 4 buffers and 3 sizings for the 7 pins, 1 sizing for setup, 165 hold cells (4 resized);
       setup +0.535 ns, hold +0.076 ns after extraction
   * - ECO round 2
     - 00:03
     - no edit (``hold cells added: 0, resized: 0``, 0 pins over a limit)

Routing detoured the trace accumulator's read-modify-write nets (up to 0.19 pF on ``nand2_1`` and
``a21oi_1``), so the routed database missed its criterion by 0.68 ns. One ECO round closed it, and
the second had nothing left to do.

Sign-off
--------

The bank, ``signoff run signoff/corr_bank.toml --record`` (22:30 to 22:58)::

  SIGNOFF PASS corr_bank: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

A first run of the bank failed drc and lvs only because its GDS was not yet streamed.

The top's first run, on the eco2 database (00:06 to 00:44), passed 29 checks and failed drc::

  fail rule/M5.b: 6 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1558.56, 174.06) ...
  fail rule/M5.e: 6 of '5.17. M5.e Min. space of Metal5 lines ...' at (1558.56, 174.06) ...

Where pdngen left a rail stack without its TopVia1 beside an SRAM grid strap of the same net, the
stack's Metal4-to-Metal5 via enclosure stands 0.015 to 0.115 um from the strap. The 30 um straps
reach these places, and the pdn stage's own check looks only at stacks that keep their TopVia1. A
stage after the second ECO round (flow/yoke_otdr/grid_notches.tcl, padfill.odb) fills each gap with
Metal5 of the net: ``rail pads joined to SRAM straps: 6``. Its netlist is byte-identical to eco2's.

The top's run on the padfill database (``signoff run signoff/yoke_otdr.toml --record``, 01:38 to
02:20 on 2026-12-27)::

  PASS  drc          3 of 3 items passed, 2350 s
  SIGNOFF PASS yoke_otdr: 30 passed; not applicable: frozen, rebuilt, faults, record

A first padfill run (00:50 to 01:35) still failed M5.b on 18 markers: the fill had started at the
via's outline, whose Metal4 enclosure stands 0.045 um beyond its Metal5 one, so each fill left a
new notch. The stage now takes the Metal5 enclosure from the via's own boxes (6f8baf7), and its six
fills cover exactly the gaps that the deck reported.

.. list-table::
   :header-rows: 1

   * - Figure (top, pass window)
     - Release 1.2 build
   * - Setup, slow, ``func_on`` and ``func_off`` / ``scan_shift``
     - +0.533 / +3.592 ns
   * - Hold, fast / slow
     - +0.076 / +0.239 ns
   * - Clock slew, port skew
     - 61.2 ps, 0.176 ns
   * - Power (typical corner, 622.6 to 1,016.2 us of the workload)
     - 136.58 mW: clock 18.87, the four banks 103.77, SRAMs 2.10, other cells and wires 11.84
   * - IR drop ``VSS`` / ``VDD_AON`` / ``VDD_COR``
     - 0.854% / 0.22% / 0.21% (limit 1.0% each)
   * - Placed cells, cell area
     - 28,906 (364 spares), 519,595 um2

The bank, at the pass: 25.94 mW and IR drop 0.094% (``VSS``) and 0.075% (``VDD_COR``) against its
0.6%, setup +1.078 ns, hold +0.055 ns, utilization 58.0%. ``signoff run signoff/corr_bank.toml
--release`` (its own folder, 01:41 to 01:55) gave ``SIGNOFF PASS corr_bank: 29 passed``.

Own checks
----------

``make netlist-checks CHECK_JOBS=4`` on the final netlists (00:06 to 01:32): ``check-reset-x``,
``check-floorplan``, ``check-scan``, ``check-upf`` and ``check-power-sim`` pass and each fails on
its case, ``check-electrical-case`` and ``report-spares`` pass, and ``check-power-sim-banks`` (the
banks as their final netlist) passes in 86 minutes::

  first trace after power-up: 2048 of 2048 bins match the model, 395110 ns (45441 core cycles) from the CORR_START write to the interrupt
  after the loss 53 bins hold their drained value, the other 1995 their earlier one, 53 writes in all
  VDD_AON state: 3989 cells watched, 0 went unknown, 0 unknown at the end

They ran on the eco2 netlist, which is byte-identical to the final one; ``check-upf`` and
``report-spares`` ran again on the padfill database and passed.

``make check-flat-timing`` on the sign-off runs' netlists and parasitics (02:21 to 02:35) gives
``FLAT TIMING PASS`` in every mode at both corners: setup +0.533 ns (``func_on``, ``func_off``) and
+3.592 ns (``scan_shift``), hold +0.055 ns slow and +0.058 ns fast. ``make handoff`` (02:21) wrote
the views of both levels; its manifest names 6f8baf7 with the uncommitted record changes of that
moment, which touch no view.

Release 1.1 targets on this build
---------------------------------

``make report-cell-origin``: 2,884 repair and ECO cells (gpl 1,903, placed 88, cts 138, grt 586,
eco 169), 28,542 final placed cells with 364 spares apart. ``make report-grt-floorplan``: 2,959 of
the spine's 13,725 Metal2 routing cells over 85% of capacity (fullest row 81%), 2 nets detoured.
The global-route criterion is met, the routed database before the ECO misses its own, and the ECO
needs one round. These stay in signoff/pending as the project's own items.

Not run
-------

- ``make signoff`` from a clean checkout: the bank's databases are from a build of the unchanged
  bank inputs in the same folder, and the steps above ran as make's own targets one after another.
- ``signoff run signoff/yoke_otdr.toml --release``.
- The top's power over the whole workload, which sign-off no longer measures.

The first two were run later on a clean checkout of 2ea14d6 and passed (runs/release_1_2_signoff.rst).

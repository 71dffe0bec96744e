Release 1.2, make signoff
=========================

Release 1.2 was first put together from separate make targets (runs/release_1_2.rst). This run
rebuilt both levels with ``make signoff`` from a clean checkout, which is how the design is signed
off, and gave SIGNOFF PASS at both levels with every own check passing.

Build
-----

A clean clone of 2ea14d6 with no ``build/`` folder, the locked limits beside it, and
``make -j2 signoff THREADS=8 CHECK_JOBS=4``, begun at 03:34 on 2026-12-27. Every stamp of both
levels read ``changed``, so every database comes from this run.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Figures
   * - bank synthesis to GDS and final views
     - 03:54
     - 18,520 cells at synthesis, 23,631 placed, 0 route violations
   * - bank sign-off run (``signoff run signoff/corr_bank.toml``)
     - 04:02
     - ``SIGNOFF PASS corr_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults``
   * - top clock tree
     - 04:03
     - setup -0.008 ns, hold +0.037 ns fast (flow's report)
   * - top global route
     - 04:11
     - ``global-route criterion met: setup 0.117 ns (tolerance 0.10 ns), 0 slew and 0 capacitance
       misses``
   * - top detailed route and antenna rounds
     - 05:04
     - setup -0.583 ns in ``func_on`` slow, hold -0.014 ns fast (``eco_before_scenes.txt``)
   * - ECO rounds 1 and 2, rail pads, views, GDS
     - 05:37
     - round 1: ``electrical repair: 4 buffers``, ``hold cells added: 165, resized: 4``; round 2:
       ``hold cells added: 0, resized: 0``; ``rail pads joined to SRAM straps: 6``
   * - top sign-off run (``signoff run signoff/yoke_otdr.toml``)
     - 06:12
     - ``SIGNOFF PASS yoke_otdr: 31 passed; not applicable: frozen, rebuilt, faults``
   * - ``make handoff``
     - 06:20
     - manifest names 2ea14d6
   * - flat timing and its cases
     - 06:36
     - ``FLAT TIMING PASS`` in every mode at both corners
   * - netlist checks, 4 at a time from 05:37
     - see below
     - see below

Both sign-off runs passed lock, because the locked limits stood beside the checkout. The figures
equal those of the release 1.2 build, stage by stage, and the final netlists of both levels are
byte-identical to that build's (MD5 207b7bf6... for the top, 4535c85d... for the bank). The GDS
files differ in their bytes from that build's. What differs was not examined. No new layout picture
was drawn: runs/yoke_otdr_routed.png and runs/yoke_otdr_congestion.png come from that build.

Sign-off
--------

The release runs on the same build, each in its own folder, side by side from 06:15::

  signoff run signoff/corr_bank.toml --release      (06:15 to 06:32)
  SIGNOFF PASS corr_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  signoff run signoff/yoke_otdr.toml --release      (06:15 to 06:44)
  PASS  drc          3 of 3 items passed, 1730 s
  SIGNOFF PASS yoke_otdr: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - corr_bank
     - yoke_otdr
   * - Setup, slow (``func_on``; top ``func_off`` the same, ``scan_shift`` +3.592 ns)
     - +1.078 ns
     - +0.533 ns
   * - Hold, fast / slow
     - +0.055 / +0.185 ns
     - +0.076 / +0.239 ns
   * - Clock slew, port skew
     - 49.2 ps, 0.065 ns
     - 61.2 ps, 0.176 ns
   * - Power at typical, correlation pass (622.6 to 1,016.2 us of the workload)
     - 25.94 mW
     - 136.58 mW (clock 18.87), the four banks included
   * - IR drop
     - ``VSS`` 0.094%, ``VDD_COR`` 0.075% (limit 0.6%)
     - ``VSS`` 0.854%, ``VDD_AON`` 0.22%, ``VDD_COR`` 0.21% (limit 1.0%)
   * - Placed cells, cell area, utilization
     - 23,631, 363,557 um2, 58.0%
     - 28,906 (364 spares), 519,595 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

Flat timing across both levels, on the sign-off runs' netlists and parasitics: setup +0.533 ns
(``func_on``, ``func_off``) and +3.592 ns (``scan_shift``), hold +0.055 ns slow (into
``u_bank0``) and +0.058 ns fast (inside ``u_bank3``). Its two cases failed as they must.

Own checks
----------

``check-reset-x``, ``check-floorplan``, ``check-scan``, ``check-upf`` and ``check-power-sim`` pass
and each fails on its case, ``check-electrical-case`` and ``report-spares`` pass.
``check-power-sim-banks`` (the banks as their final netlist, 05:37 to 07:02) passes::

  first trace after power-up: 2048 of 2048 bins match the model, 395110 ns (45441 core cycles) from the CORR_START write to the interrupt
  after the loss 53 bins hold their drained value, the other 1995 their earlier one, 53 writes in all
  VDD_AON state: 3989 cells watched, 0 went unknown, 0 unknown at the end
  POWER SIM PASS

``make signoff`` ended at 07:02 with exit status 0, 3 h 28 min after it began (largest process 5.6 GB).

Not run
-------

- ``signoff run ... --record``: both runs passed record against runs/signoff.csv, which is
  unchanged.
- The top's power over the whole workload, which sign-off no longer measures.

Release 1.1 targets
-------------------

Run on this build after ``make signoff``: ``make report-cell-origin CELL_ORIGIN_SPARES='spare_*'``
gives 2,884 repair and ECO cells (gpl 1,903, placed 88, cts 138, grt 586, eco 169) and 28,542
final placed cells with 364 spares apart. Without the pattern, the target counts the spare cells
among the repair cells (2,988). ``make report-grt-floorplan`` gives 2,959 of the spine's Metal2
routing cells over 85% of capacity and 2 nets detoured by congestion. Both equal the release 1.2
build, and these targets stay missed in signoff/pending.

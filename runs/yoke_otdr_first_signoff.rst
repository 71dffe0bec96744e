yoke_otdr first full sign-off run
=================================

This is the first pass of the top from its tree to GDS and a whole ``signoff run``, on the bank
rebuilt at the same time. It shows where closure work lies and is far from clean.

Bank rebuilt
------------

Splitting the route stage (577997f) changed the bank's route script, so ``make`` routed the bank
again from its tree. The result was not the same layout: the detailed router left two antenna
diodes out, some obstructions in the abstract moved, and the views' arcs moved by about 1 ps
(0.29656 to 0.29746 ns in one slow-corner table). The top reads the views by content, so it went
back to its floorplan. A whole ``signoff run signoff/corr_bank.toml -j 6 --record`` on the new
GDS ended::

  SIGNOFF PASS corr_bank: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

with setup +1.061 ns, hold +0.048 ns, 10.12 mW and 359,752 um2 of cells.

Top build
---------

Floorplan to the tree took 7 minutes on 8 threads. The tree came out as before: 3,446 registers
on ``clk`` with a mean arrival of 3.416 ns (2.902 to 4.056), SRAMs 0.477 to 0.548 ns ahead of
their capture registers, and the bank clock pins 1.126 to 1.166 ns ahead of the mean against the
views' 1.171 ns.

Global routing with 0.3 on Metal3 ended two wires over after 50 extra iterations, both in the
gcells at the left end of the band under the notch (x = 1,994 to 2,002 um, 27 wires on 26
horizontal tracks). The same tree was routed in two scratch folders at once:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, 3, 4, 5)
     - Outcome
   * - 0.3, 0.3, 0.1, 0
     - 2 over after 50 extra iterations
   * - 0.3, 0.25, 0.1, 0
     - 1 over after 50 (Metal5, 28 on 27)
   * - 0.3, 0.2, 0.1, 0 (kept)
     - no overflow after 10; Metal2 33%, Metal3 26%, Metal4 14%, Metal5 6%

The kept run is the top's route stage of f560207, so its ``detailed.odb`` was taken into the
build. The first detailed route took 21 iterations (about 70 minutes) to reach 0 violations. Its
last 70 violations sat in the upper averager channel (x = 2,276 to 2,337 um, y = 1,296 to
1,347 um), Metal2 shorts and spacing at the capture registers.

check_antennas then found 159 nets (182 pins). The drivers are ordinary cells (68 scan flops,
25 ``buf_1``, 15 delay cells) and the nets are long, up to 1,648 um of half perimeter. The top
takes no antenna round yet (``ANTENNA_ROUNDS=0``). In a scratch run of the finishing stage with one
round, the diodes sent the router over the whole die again (5,768 violations at its first pass)
and it ended clean after 8 iterations in 22 minutes on 6 threads, with 10 nets (15 pins) left.

Extracted timing and global-route estimates
-------------------------------------------

The flow's own timing after extraction (OpenROAD RCX, nominal) read slow setup -5.388 ns
(TNS -449 ns), slow hold -0.360 ns and fast hold -0.721 ns. After the tree the same mode had read
-0.524 ns and +0.018 ns on placement estimates. The loss appears at global routing: there the
flow's mode read -3.179 ns and, in a separate session in ``func_on``, -1.99 ns with 228 slew and
123 capacitance violations. The worst paths are long wires driven by the smallest cells::

  avg_bist_read_data[90]$_DFF_P_/Q  sdfrbpq_1  0.344 pF  slew 2.169 ns   (global route)
  _24178_/Y                         o21ai_1    0.206 pF  slew 3.074 ns
  -> mbist_result[1]$_DFF_PN0_/D    slack -1.990 ns

No vertical layer crosses an SRAM, so a net from an averager channel to the host band runs round
the macro column. Placement sees only its half perimeter, and the repair after the tree sized and
buffered for that. A trial repair on global-route parasitics (``repair_design`` with a margin of
20%, then ``repair_timing``) inserted 312 buffers in 301 nets, but the legalizer inside
``repair_timing`` then failed on ``avg_bist_read_data[85]`` (DPL-0036), in the full averager channel.

Sign-off
--------

``signoff run signoff/yoke_otdr.toml -j 10 --record`` on the GDS of 7ec73fb (the top's flow
files of f560207 and 7ec73fb, the bank of this section)::

  SIGNOFF FAIL yoke_otdr (not signed off): 23 passed; failed: rtl, antenna, ir, clocks, electrical; open: gatesim, slack; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst item
   * - slack
     - fail (pending)
     - setup -6.914 ns, slow, ``func_on`` and ``func_off`` (``avg_bist_read_data[95]`` to
       ``mbist_result[1]``, 367 of 8,607 endpoints); hold -0.613 ns, fast (averager
       ``read_enable`` to ``avg_bist_read_data[21]/SCD``, 598 endpoints); output hold -0.007 ns at
       ``scan_out[17]``; ``scan_shift`` passes
   * - electrical
     - fail
     - slew 761 pins over at slow (6.35 ns against 2.507 at ``_24195_/B``); capacitance 197 pins
       (704 fF against 300 at ``avg_bist_read_data[95]``); fanout 16 at five gate-tree roots;
       the inputs of averager SRAM 3 at 1.76 ns against 0.476 ns (typical)
   * - clocks
     - fail
     - clock slew 587 ps against 150 ps at the typical corner on 54 of 3,566 pins
       (``coef_wdata[6]``); port skew 0.530 ns against 0.5 ns at ``u_trace_acc.slot_bin_q[0][47]``
   * - antenna
     - fail
     - 159 nets, ratios up to 712 against 200 (no repair round after detailed routing)
   * - ir
     - fail
     - ``VSS`` 1.028% against 1% at ``u_bank3``, the bank farthest from the six ``VSS`` pins on
       the bottom edge; ``VDD_AON`` and ``VDD_COR`` pass
   * - rtl
     - fail
     - 319 of 3,570 registers and 231 of 2,102 macro inputs not shown equal to the RTL; 287 RTL
       registers have no partner by name (128 of them ``trace_bist_read_data``, which synthesis
       names after the top-level wire), so the registers they feed cannot be proved. ``equiv``
       (final against synthesized netlist) passes
   * - gatesim
     - fail (pending)
     - the final netlist fails the bench's ``test_mode`` run; every other run passes on both
       netlists (see below)
   * - the rest
     - pass
     - lock, design, size, placement, bench, structure, grid, equiv, crossings, parasitics,
       corners, coverage, constrained, exceptions, sdc, macros, power, routing, mutants, lvs, drc
       (862 rules, 2,022 s), levels, goals

Once every miss above stood in ``signoff/pending``, a second whole run on the same GDS
(``--out build/signoff/yoke_otdr_open``, figures within 2% of the first) ended::

  SIGNOFF OPEN yoke_otdr (not signed off): 24 passed; open: gatesim, rtl, antenna, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

Power came to 68.47 mW at the typical corner on the workload run, each bank counted at the
10.12 mW of its own run. The mutation run caught 28 of 30 and 17 of 20 in control logic; the
survivors are listed below.

Surviving mutants
-----------------

The bench gained pipelined AHB-Lite pairs (each second address phase over the first data phase),
code-store reads across a power-good loss mid-pass and a code read straight after ``ABORT``. All
pass, and the same five mutants survive. Reading what each one changes, none can be seen at the
ports:

- ``u_mbist.element_q[1]`` inverted while the march is idle: every use of the counter is gated by
  the running flag, and ``MBIST_START`` clears it.
- Bank 2's clamp on scan-out bit 1 held open: the RTL bank ties its scan outputs low, so the clamp
  input is constant. Only a netlist simulation with the bank's outputs unknown can see it, and the
  netlist power simulation makes every bank output unknown while the bank is off.
- The bridge's held address loaded on every cycle but the launch: the slave's address is stable
  from the address phase until the core has taken it, and only a master that drives an address
  phase during ``hresetn`` could expose it, which AHB-Lite forbids.
- The averager's BIST capture enable stuck at 1: every reader samples the capture register one
  cycle after a legitimate load, so the extra loads are never read.
- The code store's host access ignoring a running stream read: the host is refused while
  ``CORR_BUSY`` is set, and the stream stops before ``CORR_BUSY`` falls, so an accepted access
  reaches the store after the stream has ended. The new reads across the abort and the loss reach
  it as early as the ports allow.

None of these is proved equivalent; the reasoning above was not checked by a tool.

Test-mode defect
----------------

In ``+test=test_mode`` on the final netlist every AHB read returned the flops' initial value
(``115350e9`` from seed 1, ``ffffffff`` from all ones). A traced rerun of the same simulation
showed the cause. Synthesis turns the load enables of 102 register groups into clock gates with
their test enable tied low, and the scan swap joined those test enables to ``test_mode``. With
``test_mode`` high every such gate passes every edge, so the AHB read data, the bridge's held
answer and the register read mux reloaded on each ``hclk`` edge instead of holding. Equivalence
holds ``test_mode`` at 0 and the scan shift simulation holds ``scan_en`` at 1, so neither could see
it. With the 102 test enables moved to ``scan_en`` in a copy of the simulation netlist, all 44 runs
of the bench (eleven tests, four starts) passed. The scan swap now joins them to ``scan_en``
(9391f29); that flow change has not been run to a layout yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``make check-scan``
     - final netlists of both levels
     - SCAN PASS, 23 chains, 959 shift cycles at 40 ns
   * - ``make check-reset-x``
     - same
     - RESET X PASS
   * - ``make check-upf``
     - routed top
     - UPF PASS, 160 clamp inputs on 27 enable nets; its case fails as it must
   * - ``make check-power-sim``
     - final top netlist, banks from RTL
     - POWER SIM PASS (663 s): no ``VDD_AON`` flop unknown with the banks off, 2,048 of 2,048 bins of
       the first trace match, 1,997 undrained bins unchanged after power-good is lost mid-drain
   * - ``make check-flat-timing``
     - both levels' sign-off netlists and SPEFs
     - fails in every mode: the top's own misses as in sign-off, and in ``scan_shift`` 303 bank lane
       resets up to 2.338 ns past the 8 ns bound from ``rst_n``; its two cases fail as they must

Flat timing read the clock per level at the slow corner (``func_on``)::

  level      clock  registers      min     mean      max     skew  from top
  top        clk         3446    2.970    3.752    5.081    2.111     0.000
  u_bank0    clk         2684    3.630    3.769    3.875    0.245     0.017
  u_bank3    clk         2684    3.578    3.716    3.823    0.245    -0.036

The banks' insertion is 1.41 ns there (entry 2.30 to 2.42 ns), and their flops arrive within
0.08 ns of the top's mean, against 0.35 to 0.41 ns late at the tree stage. The top's own registers
spread 2.111 ns after routing, against 1.15 ns on placement estimates, and the averager SRAMs now
lead their capture registers by 0.59 to 0.86 ns instead of 0.5 ns. At the fast corner the banks'
flops arrive 0.16 to 0.26 ns before the top's mean.

What to try next
----------------

- Rebuild both levels with the clock-gate test enables on ``scan_en``.
- Repair on global-route parasitics before detailed routing, with room in the averager channels
  for the buffers, or rebuffer the long nets round the macro column by hand.
- One or two antenna rounds after the first detailed route (22 minutes for the first).
- Mend the rest by an ECO stage on the routed database: hold in every mode, the clock slew behind
  the gate trees, the port register at 0.53 ns.
- Widen the ``VSS`` straps to the top bank or give them more vias, for the 0.028% over.
- Pair the RTL's registers with the synthesized ones where synthesis names a flop after the wire
  it drives.

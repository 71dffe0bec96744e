Spare cells on both levels
==========================

Both levels now get spare groups at the end of the global-placement stage (flow/spares.tcl). A group
is placed in one row at a point of a square grid over the free rows, and the placement stage
legalizes it. It holds eleven gates (two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_8`` and the
reset flop ``sg13g2_dfrbpq_1``) and three ``sg13g2_tielo`` cells for its 22 inputs. The bank takes 21
groups (231 gates, 1.0% of the 23,331 cells of release 1.0's routed bank) and the top 26 (286 gates,
1.0% of 28,974).

The bank was built on f7c3a96 with these changes by ``make bank-place bank-route bank-final-views
bank-gds THREADS=4``, and ``signoff run signoff/corr_bank.toml`` ran on it. Its databases were set
beside those of the reference build of f7c3a96 without spares, made with the same scripts on 10
threads. A first build with 17 groups served the trials below. The top was not built. Its spare step
ran alone on a copy of the reference build's global-placement database, and the scan stitching,
placement, tree and global-route stages then ran on the copy (4 threads).

Which cells are held
--------------------

Trials on the placed database of the first bank build, with every spare held:

- The tree stage passed (``flow/cts.tcl``, 41 s), with slack equal to that of the database whose
  flops were free.
- With one spare flop moved onto ``clk`` and held, the tree builder stopped::

      [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_3_10_dfrbpq_1

So the tree builder stops only on a held flop that is one of its sinks. The spare flops have their
clock pin tied, and we hold them from the start with the gates. The held flops also passed the top's
tree stage on the copy, with its early sinks, gate clones and tie sharing.

Two further findings set the order of the steps:

- ``global_connect`` skips a held cell (ODB-0383) and leaves its supply pins open. The spare step
  joins the supplies first and holds the cells afterwards.
- ``repair_tie_fanout`` at placement replaced the 51 spare ties of the first build by 374 single-load
  ties when they were free. Held, they were left alone. The top's tie sharing already skips held ties.

The CI check of the placed bank (flow/ci_checks.tcl) ran ``check_setup`` on all items, and the tied
spare clocks failed it as unclocked register pins. It now lists the unclocked pins apart and fails
on any that is not the clock pin of a spare, or on a line that it cannot read. With a scan flop of
the bank tied to a spare tie, it failed and named that flop. The early sign-off runs on the bank's
and the top's placed databases pass ``constrained`` with the spares.

Bank
----

The 21 groups stand on a grid of 172.7 um, seven across and three up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Cells, without fill (routed)
     - 23,331
     - 23,631 (231 spares, 63 ties)
   * - Cell area, routed
     - 359,904 um2 (57.4%)
     - 363,557 um2 (58.0%)
   * - Global route, Metal2 / Metal3 / Metal4 usage
     - 67.06% / 39.74% / 9.40%, no overflow
     - 67.06% / 39.95% / 9.50%, no overflow
   * - Hold buffers at the tree stage
     - 55
     - 55
   * - Setup / hold after the tree (slow, fast)
     - +0.228 / +0.045 ns
     - +0.228 / +0.046 ns
   * - Setup / hold at global route
     - -0.078 / +0.045 ns
     - -0.080 / +0.046 ns
   * - Setup / hold routed, flow estimate
     - +0.339 / +0.055 ns
     - +0.327 / +0.055 ns
   * - Setup / hold in sign-off, extracted
     - +1.130 / +0.055 ns (release 1.0)
     - +1.078 / +0.055 ns
   * - Wire length in sign-off
     - 882,093 um (release 1.0)
     - 886,070 um
   * - Power at the workload, typical
     - 10.21 mW (release 1.0)
     - 10.21 mW

The sign-off run gave SIGNOFF PASS with 29 checks passed, ``equiv``, ``gatesim``, ``drc``, ``lvs``
and ``record`` among them. The detailed route ended with no violation and no antenna left.
Legalization moved a spare 3.9 um on average and 19.1 um at most, so each group lies on two to five
rows at its grid point.

Checks with spares:

- ``make bank-spares``: 21 groups, 231 gates and 63 ties, each held, on ``VDD_COR`` and tied by its own
  group. It failed on a trial copy with one spare removed and a spare flop on ``clk``.
- ``make check-floorplan``: passes and counts 231 spares, 21 of them flops outside the chains.
  ``make check-floorplan-case`` still fails on its moved pin. The trial copy failed on the count and
  on the clock pin.
- ``make ci-bank-gpl``: passes in ``func_on`` and ``scan_shift`` with 21 unclocked pins, all on spare
  flops.

Top
---

On the copy, the spare step put the 26 groups on a grid of 218.8 um:

- eight in the spine and eight in the right margin,
- three in the channel between the trace store pairs,
- four in the band under the notch,
- three between the averagers and the code store.

None stands in a halo, the bank column or a channel between banks. Legalization moved a spare
1.7 um on average and 20 um at most. The placement stage kept the 78 spare ties, and the tree stage's
tie sharing removed 1,626 other ties (1,627 in the reference build). ``make top-spares
TOP_SPARES_DB=build/trial_top/cts.odb`` on the tree database passes (26 groups on ``VDD_AON``). The
stitched chains are those of the reference build.

``make check-scan`` ran on the copy's tree netlist with the bank's final netlist and passed all 23
chains. It counts 2,684 scan flops a bank and 3,720 in the top, and the 21 and 26 spare flops apart.
``make check-scan-case`` still fails on its cut chain.

The global-route stage on the copy kept every spare (``make top-spares`` passes on its database) and
ended with no overflow, at -0.398 ns of setup and 41 pins over a limit, against -1.833 ns and 38 pins
in the reference build. Global routing there is sensitive to small changes of placement (the
detours across the spine), so this difference is not a measure of the spares.

Not run
-------

- No full top build with spares. Routing, the ECO rounds, the UPF check and the top's sign-off were
  not run with them, so the top's figures with spares are still open.
- The metal-only change of *Yoke-OTDR integration notes*, Spare cells, was not tried on a spare.

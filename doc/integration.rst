Yoke-OTDR integration notes
===========================

``yoke_otdr`` is a hard block in IHP SG13G2 for the chip team that places it beside the receive front end. Its outline
is an L, 2,500 x 2,209.58 um, with the top-right 500 x 500 um notched out for the front end. It uses the signal layers
up to Metal5 and takes three supplies at 1.2 V on TopMetal2 taps: ``VDD_AON``, ``VDD_COR`` and ``VSS``. The four
correlator banks inside are on ``VDD_COR``, which the board switches off between measurements. Everything else, the
nine SRAMs included, is on ``VDD_AON``.

The ports and registers are specified in *Yoke-OTDR interface* and the design in *Yoke-OTDR specification*. These
notes give what placing and powering the block needs. Both levels sign off in release 1.0, built by ``make signoff``
from a clean checkout of commit 43d8eee (run record *Release 1.0*). Power and IR figures below come from that build's
sign-off run of the top; other measured figures name their build.

Outline and notch
-----------------

The die corners are (0, 0), (2500, 0), (2500, 1709.58), (2000, 1709.58), (2000, 2209.58) and (0, 2209.58) um. The
abstract gives SIZE as the bounding box and the L itself as an obstruction on the OVERLAP layer.

- The notch is outside the block. No cell, wire, pin or grid shape of the block lies in it, and the abstract has no
  obstruction there, so the chip may place the receive front end in it and route over it.
- The sample and data-pattern pins are on the notch's inner edges, so the front end drives them from inside the notch.

Pins
----

Signal pins are 0.2 um wide and reach 1 um into the block from its edge.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Edge
     - Layer
     - Pins
   * - Notch, upright edge (x = 2,000 um)
     - Metal3
     - ``smp_valid``, ``smp_data[9:0]``, from y = 1,729.5 to 1,771.7 um
   * - Notch, floor (y = 1,709.58 um)
     - Metal2
     - ``pat_data[7:0]``, from x = 2,019.7 to 2,053.5 um
   * - Left edge (x = 0)
     - Metal3
     - ``probe_chip`` and ``probe_valid`` at y = 1,102.5 and 1,106.7 um, in the channel between ``u_bank1`` and
       ``u_bank2``
   * - Bottom edge (y = 0)
     - Metal2
     - 145 pins from x = 1,265.2 to 2,057.4 um: the scan chains, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``,
       ``cor_pwr_req``, ``cor_pwr_good``, ``hclk``, ``hresetn``, the AHB-Lite slave and ``irq``
   * - Left edge
     - TopMetal2
     - ``VDD_COR`` x4
   * - Bottom edge
     - TopMetal2
     - ``VDD_AON`` x6, ``VSS`` x6

Supplies
--------

Each tap is a TopMetal2 pin on the die edge. ``VDD_COR`` has four taps, one at the height of each bank, fed from the
chip's own ``VDD_COR`` pads and switched by the board. ``VDD_AON`` and ``VSS`` alternate along the bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Rail
     - Taps
     - Tap size (um)
     - Tap positions (lower-left corner, um)
   * - ``VDD_COR``
     - 4
     - 10 x 10
     - x = 0, y = 270.0, 824.4, 1,378.8, 1,933.2
   * - ``VDD_AON``
     - 6
     - 10 x 8
     - y = 0, x = 1,401.52, 1,609.04, 1,816.56, 2,024.08, 2,231.60, 2,439.12
   * - ``VSS``
     - 6
     - 10 x 8
     - y = 0, x = 1,297.76, 1,505.28, 1,712.80, 1,920.32, 2,127.84, 2,335.36

The current of each rail follows from the sign-off power during a correlation pass with trace readout, 136.58 mW at
the typical corner, of which the four banks draw 25.94 mW each (release 1.2 build, runs/release_1_2.rst). How a rail's
current divides between its taps was not measured, so the per-tap figure is the mean.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Current (mA)
     - Per tap (mA)
     - At 1.25 x power (mA)
   * - ``VDD_COR``
     - 103.8
     - 86.5
     - 21.6
     - 108.1
   * - ``VDD_AON``
     - 32.8
     - 27.3
     - 4.6
     - 34.2
   * - ``VSS``
     - 136.6
     - 113.8
     - 19.0
     - 142.3

IR-drop budget
--------------

The specification allows a static drop of 2% on each rail at 1.25 times the power of a correlation pass with trace
readout, which is 1.6% at the pass's own power. *Yoke-OTDR specification*, IR-drop budget, shares that 1.6% out as
0.6% inside ``corr_bank`` and 1.0% in the top. Both levels were measured at the pass, with ideal supplies at their own
pins, in the sign-off runs of the release 1.2 build, so the chip's drop from its pads to the taps is in none of these
figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``corr_bank`` (share 0.6%)
     - ``yoke_otdr`` (share 1.0%)
     - Sum at 1.25 x power
     - Left of 2%
   * - ``VDD_COR``
     - 0.075%
     - 0.21%
     - 0.36%
     - 1.64%
   * - ``VSS``
     - 0.094%
     - 0.854%
     - 1.19%
     - 0.81%
   * - ``VDD_AON``
     - none
     - 0.22%
     - 0.28%
     - 1.72%

The shares give the whole 2% to the block, so the chip's grid has no allocation of its own. What the block leaves
unused is in the last column, and the chip may spend it only if the chip's own limit is counted from its pads.

Bank power sequence
-------------------

The block asks for ``VDD_COR`` with ``cor_pwr_req`` and waits for ``cor_pwr_good`` from the board. *Yoke-OTDR
interface*, Bank power, gives the register view.

Power-up:

1. The host sets ``CTRL.PWR_REQ`` and ``cor_pwr_req`` rises.
2. The board switches ``VDD_COR`` on and raises ``cor_pwr_good`` once the rail is valid.
3. Once the synchronized ``cor_pwr_good`` is high, the block runs the bank clocks for 16 cycles with the bank reset
   asserted, releases the reset, opens the clamps and sets ``STATUS.BANKS_READY``.

Power-down:

1. The host clears ``CTRL.PWR_REQ``. During a correlation this waits until the last bin is written.
2. The block closes the clamps, stops the bank clocks, asserts the bank reset and drops ``cor_pwr_req``.
3. The board drops ``cor_pwr_good`` and then switches ``VDD_COR`` off.
4. The block raises ``cor_pwr_req`` again only after it has seen the synchronized ``cor_pwr_good`` low.

The board must meet these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Rule
   * - ``cor_pwr_req``
     - A level from a register. It reaches the pin within half a core cycle, which leaves the board 4.35 ns of wire.
       The switch samples nothing.
   * - ``cor_pwr_good``
     - Asynchronous. High only while ``VDD_COR`` is valid, and low whenever the rail is off. It may stay high through
       an ``rst_n`` pulse until the board has switched the rail off. The block waits for that low before its next
       request.
   * - ``VDD_COR`` after ``cor_pwr_good`` falls
     - Valid for at least one core cycle (8.695 ns), in a power-down and in a loss alike

If ``cor_pwr_good`` falls while the banks are on, its low level closes the clamps at once without a clock. The block
bounds that path at 8 ns, so the clamps are closed before the rail may go. The block then sets ``ERR.POWER_LOST``,
aborts a correlation in progress and powers down. ``TRACE_INVALID`` sets only when the loss stops a correlation or its
drain.

The netlist simulation with ``VDD_COR`` off and every bank output unknown passes on the final top netlist of release 1.0
(commit 43d8eee), with the banks from their RTL and with the banks as their final netlist. No ``VDD_AON`` flop goes unknown,
the first trace after power-up matches the model in all 2,048 bins, and a loss of power-good in mid-drain leaves the
undrained bins unchanged.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - Core clock. It reaches the top's registers 2.97 to 5.08 ns after the pin (mean 3.75 ns) at the slow corner
   * - ``hclk``
     - 10.0 ns (100 MHz) or longer
     - 40 ns
     - Fabric clock for the AHB-Lite slave, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 40 ns at any ``hclk`` frequency
     -
     - Core reset, asserted asynchronously, released through a synchronizer
   * - ``hresetn``
     - low for at least 40 ns at any ``hclk`` frequency
     -
     - Fabric reset, asserted asynchronously, released through a synchronizer

The constraints assume an ``sg13g2_buf_2`` driving every input and 15 fF on every output. The port budgets below are
the time outside the block, counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ns)
   * - ``smp_*``, ``pat_*`` in
     - ``clk``
     - 3.5
   * - ``probe_*`` out
     - ``clk``
     - 3.9
   * - ``ahb_*`` in and out, ``irq`` out
     - ``hclk``
     - 5.0
   * - ``cor_pwr_req`` out
     - ``clk``
     - 4.35
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk`` (chain 22 ``hclk``)
     - 2.0
   * - ``rst_n``, ``hresetn``, ``cor_pwr_good``
     - asynchronous
     - 8 ns bound to their first flops

After ``rst_n`` the contents of all nine SRAMs are undefined. The host must reload the codes, clear the trace and
repeat the averaging before a correlation is accepted. AHB transfers complete with ERROR while the core is in reset
and for three to four ``hclk`` edges after ``rst_n`` rises. *Yoke-OTDR interface*, Resets, gives each reset alone.

Scan and test mode
------------------

The block ships 23 plain scan chains, and compression is left to the chip. No chain crosses a clock or power domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Flops a chain
   * - 0 to 15 (bank b, chain c at 4b + c)
     - ``clk``, ``VDD_COR``
     - 671
   * - 16 to 21
     - ``clk``, ``VDD_AON``
     - 573 or 574
   * - 22
     - ``hclk``, ``VDD_AON``
     - 120

The chain lengths are those of the build of commit 7ec73fb. The clamp enable register and the clamp's own power-good
synchronizer are on no chain.

The test protocol:

1. Hold ``test_mode`` high for the whole test. The reset synchronizers are then bypassed, ``cor_pwr_req`` is held at
   1 and each bank reset follows ``rst_n``.
2. Power ``VDD_COR`` and raise ``cor_pwr_good``. The clamps open only while the clamp's own synchronizer shows
   ``cor_pwr_good`` high, so without it the bank chains read 0 at ``scan_out[15:0]``.
3. Shift with ``scan_en`` high at 25 MHz on both clocks.
4. Capture with ``scan_en`` low. Every clock gate that the RTL instantiates passes the clock. The gates that synthesis
   inferred keep their register enables.

The hand-off has no constraint mode for capture. Only shift is timed, in ``scan_shift``.

Memory BIST
-----------

MBIST runs March C- on all nine SRAMs at once, all 64 bits of the averager words included, through the AHB-Lite
registers of *Yoke-OTDR interface*, Host interface.

1. With nothing busy, write ``CMD`` (0x0008) with bit 3, ``MBIST_START``. A start while busy is refused and sets
   ``ERR.CMD_REFUSED``.
2. While it runs, ``STATUS.MBIST_BUSY`` (bit 7) is set and host access to ``CODE`` and ``TRACE`` completes with ERROR.
   Set ``IRQ_EN.MBIST_DONE`` (bit 3) to get ``irq`` at the end.
3. When ``STATUS.MBIST_DONE`` (bit 8) is set, ``STATUS.MBIST_FAIL`` (bit 9) tells whether any macro failed, and
   ``MBIST_RESULT`` (0x0028) gives a fail flag for each macro: bits 3:0 the averager macros 0 to 3, bit 4 the code
   store, bits 8:5 the trace store macros 0 to 3.
4. Afterwards the SRAM contents are undefined, ``AVG_VALID`` is clear and ``TRACE_INVALID`` is set, so the codes must
   be reloaded, the trace cleared and the averaging repeated.

A run takes about 5,130 core cycles (*Yoke-OTDR specification*, Test).

Spare cells
-----------

Both levels carry spare gates for changes of function in metal only. They are placed in groups on a square grid over
the free rows, right after global placement, and each group stands in one row before legalization. A group holds two
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, one each of ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_8``, and one ``sg13g2_dfrbpq_1``, the reset flop that synthesis
uses for every register. Three ``sg13g2_tielo`` cells hold its 22 inputs low, at most eight on each.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare gates
     - Ties
     - Supply
     - Where
   * - ``corr_bank``
     - 21
     - 231
     - 63
     - ``VDD_COR``
     - the whole core
   * - ``yoke_otdr``
     - 26
     - 286
     - 78
     - ``VDD_AON``
     - the rows right of the bank column, at least 5 um clear of every halo and macro

Every spare and every tie net is do-not-touch, so no repair resizes or removes them and the placement stage does not
split their ties. The outputs are open and a spare flop has its clock, data and reset pins tied, so it stands on no
clock tree and no scan chain. Names carry the group: ``spare_G_I_CELL`` for the gates (``spare_4_10_dfrbpq_1``),
``spare_G_tie_T`` for the ties and ``spare_G_low_T`` for the tie nets. A timing run on either netlist reports the
clock pins of the spare flops as unclocked, which is expected.

``make report-spares`` writes the list of each level with master, place and supply to
``build/corr_bank/reports/spares.txt`` and ``build/yoke_otdr/reports/spares.txt`` (``make bank-spares`` or
``make top-spares`` for one level). It fails if a group's mix, its ties, its supply or the number of groups differs
from the plan, or if a spare has lost its hold or drives a net.

A metal-only change uses the spares as follows:

1. Pick from the list the nearest spare of the needed function to the nets that it will join.
2. Open the final database in the manner of ``flow/eco.tcl``: read the extracted parasitics of each corner and start
   an incremental global route. Fillers stay, because no cell moves.
3. Lift the hold from the spare and from its tie net, disconnect the spare's inputs from the tie, and connect its
   inputs and output to the nets of the change. The tie stays in place, driving the group's other spares or nothing.
4. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``), end the incremental global route and
   run the detailed route, the antenna rounds and the extraction as ``flow/eco.tcl`` does. Never run detailed
   placement, because it moves cells and so changes the base layers.
5. Time every mode at both corners and write the GDS. Its layers up to ``Cont`` must equal those of the previous GDS.

The list check holds the design to its plan, so it fails once a change has used a spare. The change's run record
names the spares that it used.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases, ``corr_bank`` for reference and
``yoke_otdr`` for placement, with a manifest that names the commit and a digest of each view. In the release build
(commit 43d8eee), ``make handoff`` wrote all thirteen views of each level and the manifest after both sign-off runs. The copy compares no dates, so a view left stale by a stage run outside make is not caught.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Files
     - Content
   * - GDS
     - ``NAME.gds``
     - The layout as sign-off reads it, merged with the kit's cells and SRAMs (and, at the top, the bank's GDS)
   * - LEF abstract
     - ``NAME.lef``
     - Outline on OVERLAP, pins, obstructions by layer, supply pins (bank on TopMetal1, top on TopMetal2)
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing model at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C, each from its own corner's
       extraction
   * - Netlist
     - ``NAME.v``, ``NAME.pg.v``
     - Final netlist without fill cells, and the same with the supply ports and every cell's supply pins for
       power-aware checks
   * - SPEF
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - Extracted parasitics, nominal for typical, with 12% more capacitance for slow and 12% less for fast
   * - SDC
     - ``NAME_MODE.sdc``
     - Constraints by mode, ``func_on``, ``func_off`` and ``scan_shift`` at the top, ``func_on`` and ``scan_shift``
       for the bank
   * - UPF
     - ``yoke_otdr.upf``
     - Both domains and the clamps, held to the final top by the UPF check

Reading the views:

- Use ``func_on`` for timing with the banks powered, ``func_off`` with ``VDD_COR`` off (the clamp enable held, every
  clamp output low) and ``scan_shift`` for shift.
- Each SDC was read on the final database with the clocks propagated and written back, as sign-off reads it. The port
  budgets refer to the clock pin of the register nearest the mean clock arrival, picked over all three corners, so an
  SDC needs the final netlist that names that register. In the trial, slack read through the written SDCs was within
  18 ps of slack read through the committed constraints at the slow corner.
- Pair each Liberty corner with the SPEF of the same name. The slow corner times setup and both the slow and fast
  corners time hold, with 5% on-chip variation that the SDCs carry.
- The Liberty models were written without port drivers and with the test controls free, so their arcs serve every
  mode. They contain the block's clock insertion.

Estimates
---------

- The kit's SRAM timing views exist at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast at 1.32 V and -55 C, not
  at the cells' -40 C. Every fast-corner figure of the top, and its fast Liberty model, rest on SRAMs at -55 C.
- The power, and so the currents and IR drops above, comes from the testbench's workload run at the typical corner,
  counted over its correlation pass and trace readout (622.6 to 1,016.2 us of 1,021.8 us), with activity from a
  simulation without cell delays, so glitch power is left out. Each bank counts with the 25.94 mW of its own run over
  the same window.
- The slow and fast parasitics scale the nominal extraction by 12% in capacitance. They are not separate extractions.

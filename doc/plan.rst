Yoke-OTDR specification
=======================

Yoke-OTDR is the OTDR correlation processor of the 10G PON line-terminal transceiver. It drives a Golay-coded probe,
one chip for each received sample, and measures the fibre by correlating the returned backscatter with the codes. It is
built in IHP SG13G2 with a 115 MHz core clock, as a top level ``yoke_otdr`` and a hardened correlator partition
``corr_bank`` placed four times. The four banks are on ``VDD_COR``, which the board switches off between measurements.
Everything else, the nine SRAM macros included, is on ``VDD_AON``.

The ports, registers, commands and arithmetic are specified in *Yoke-OTDR interface*. This note gives the design
behind them and the sizes and budgets that the implementation is held to. Figures marked as estimates are planning
figures. Measured figures are kept with the runs.

Operation
---------

A measurement has two phases.

- Averaging runs with the banks off. Every sample is cleaned of data-pattern crosstalk by a 16-tap LMS canceller and
  added into a sum at its code phase. There are 2,048 phases and one sum for each code at every phase.
- Correlation runs with the banks on. The sums are streamed past 4 x LANES correlator lanes once per pass. Each lane
  correlates them with both codes at one lag and adds the two results. The trace accumulator scales each lane result
  and adds it into its bin of the 2,048-bin trace, which the host reads over AHB-Lite.

A run, as the host sees it:

1. Load both codes and the canceller coefficients, and clear the trace with ``TRACE_CLEAR``.
2. Start averaging with ``AVG_START`` and wait for ``AVG_DONE``.
3. Request bank power with ``CTRL.PWR_REQ`` and wait for ``BANKS_READY``.
4. Start the correlation with ``CORR_START`` and wait for ``CORR_DONE``.
5. Release bank power and read the trace.

Further runs add into the same trace until it is cleared. A correlation that ends early (``ABORT`` or loss of bank
power) sets ``TRACE_INVALID``, because the passes that had finished already added their part of the run, and
``CORR_START`` is refused until ``TRACE_CLEAR``. A repeated run can then never count part of the trace twice.

Units
-----

Every unit is one module in one file. SRAMs, clock gates, synchronizers and clamps sit behind the wrappers
``otdr_sram_512x64``, ``otdr_sram_256x16``, ``otdr_sram_512x32``, ``otdr_clock_gate`` (on ``sg13g2_slgcp_1``),
``otdr_sync``, ``otdr_reset_sync`` and ``otdr_clamp`` (on ``sg13g2_and2_1``). Every ``corr_bank`` input is registered
at its edge and every output leaves a register. The shared sizes are in ``otdr_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 56 12

   * - Unit
     - Level
     - Job
     - Cells (estimate)
   * - ``otdr_sample_in``
     - top
     - Port registers for the sample and the pattern word
     - 100
   * - ``otdr_canceller``
     - top
     - 16-tap LMS filter, cleaned sample out once per sample
     - 3,500
   * - ``otdr_averager``
     - top
     - Phase and period counters, read-modify-write of {A sum, B sum} per phase, sum stream for the passes, BIST
       compare and fail flag for each of its macros
     - 1,900
   * - ``otdr_probe``
     - top
     - Probe chip of the current code at the current phase
     - 100
   * - ``otdr_code_store``
     - top
     - 256x16 holding both codes, host access, probe reads, continuous chip stream for the passes, BIST compare and
       fail flag
     - 500
   * - ``otdr_corr_seq``
     - top
     - Chain fill, passes, pass markers ``bc_first`` and ``bc_last``, drain requests
     - 600
   * - ``otdr_bcast``
     - top
     - Three register stages from the averager strip to every bank, code delay line tapped for banks 1 to 3
     - 1,500
   * - ``otdr_clamp``
     - top
     - One AND gate on ``VDD_AON`` for every bank output bit
     - 200
   * - ``otdr_trace_acc``
     - top
     - Bank drains, scaling, saturation and addition into the bins, trace clear
     - 800
   * - ``otdr_trace_store``
     - top
     - Four 512x32, bin b in macro b mod 4 at word b div 4, BIST compare and fail flag for each macro
     - 1,200
   * - ``otdr_ahb_slave``, ``otdr_cdc_bridge``
     - top
     - AHB-Lite slave on ``hclk``, four-phase request and acknowledge into ``clk`` with held data
     - 1,500
   * - ``otdr_regs``
     - top
     - Control, status, coefficients and interrupt
     - 1,000
   * - ``otdr_power_ctrl``
     - top
     - Supply handshake, bank reset and clocks, clamp enable
     - 150
   * - ``otdr_mbist``
     - top
     - March C- sequence for all nine macros, expected bit and flag clear to the owners, result from their nine
       fail flags
     - 200
   * - ``corr_bank``
     - corr_bank
     - Port registers, A + B and A - B formed once, group registers for every 8 lanes, LANES lanes on one code chain,
       result chain
     - 18,510 (first synthesis, 24 lanes)
   * - ``corr_lane``
     - corr_bank
     - Code chain stage, term, 36-bit accumulator, result register on the drain chain
     - 420

The rows of ``otdr_averager``, ``otdr_code_store``, ``otdr_trace_store`` and ``otdr_mbist`` give each unit
synthesized alone with the flow's script, after the BIST compare moved into the three macro owners.

The requirements estimate 14,000 cells for the partition and 15,000 for the top's own logic, and the rows above were
first planned to that. The first synthesis gave about 770 cells a lane, so ``otdr_pkg`` holds 24 lanes, the nearest
the range of 24 to 40 allows, and a trace takes 22 passes. At 24 lanes the bank has 18,510 cells and the top's own
logic 20,020, before scan and clock-tree cells. The top is over the estimate mainly because of the canceller, whose
four 12x8 and four 16x8 multipliers alone take about 13,700 cells. These two figures are the plan's sizes from here
on. The unit rows other than the bank and the four MBIST-related units remain planning estimates.

The bank clock gates (one ``otdr_clock_gate`` for each bank), the clamps and the last broadcast stage are top cells
placed in the spine beside the banks.

Number formats
--------------

All values are two's complement. Each width follows from the range that reaches it.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Value
     - Bits
     - Derivation
   * - Sample
     - 10
     - Port width of the receive decimator
   * - Pattern word
     - 8
     - Port width of the transmitter
   * - Coefficient
     - 16
     - Q1.15
   * - Cleaned sample
     - 12
     - Sample less the crosstalk estimate, saturated. Two bits above the sample width leave room for a residual of up
       to four times the input range while the filter adapts.
   * - Average (A or B sum)
     - 24
     - 2,048 summed periods of a 12-bit value lie in [-2^22, 2^22 - 2^11], which needs 23 bits. The word keeps the
       specification's 24 bits, one spare, and A and B together fill 48 bits of a macro word.
   * - Lane term
     - 26
     - The sum of two 24-bit values is 25 bits, and its negation needs one more bit for the most negative value. The
       lane holds it as 25 bits and a carry into the accumulator.
   * - Accumulator, R
     - 36
     - With both sums at most 2^22 in magnitude, a term is at most 2^23 and a pass of 2,048 terms at most 2^34, which
       a 36-bit signed value holds.
   * - Trace bin
     - 32
     - The trace macro and AHB word. R is at most 2^34 in magnitude, so R >> 4 always fits, and with
       ``TRACE_SHIFT`` of 4 or more only the accumulation over runs can saturate.

Averaging periods
-----------------

Each code is sent for two periods in a row, and only the second period is added into the sums. With period q counted
from the start of averaging, code A goes out in periods with q mod 4 of 0 and 1, code B in 2 and 3, and periods 1 and
3 are summed. The first period of each code still emits its probe chips. The first summed pair writes the sums instead
of adding to them.

The reason is that the correlation is cyclic. R(L) pairs the sum at phase p with chip (p - L) mod 2048 of the same
code. An echo at lag L that reaches phase p < L was sent during the previous period, so it matches that pairing only
if the previous period carried the same code. Echoes reach back at most 2,047 samples, so one period of the same code
in front of every summed period is enough.

A period is 2,048 samples at one sample in 8 cycles, 16,384 cycles. Averaging ends after 4 x (``AVG_PAIRS`` + 1)
periods.

Passes and lags
---------------

Lanes are numbered across the banks, g = bank x LANES + lane, so lane 0 of bank 1 is lane LANES.

- During a correlation the code store sends both codes as one unbroken stream, chip (t - t0) mod 2048 at cycle t.
- Lane g sees the stream g cycles late. Inside a bank it passes one lane per cycle (two flops a lane, one for each
  code). In the spine a delay line gives bank b the stream after b x LANES stages, so bank b's first lane continues
  where bank b-1's last lane ends.
- Pass n streams the sums from phase s(n) = 4 x LANES x n through s(n) + 2047, modulo 2048. Lane g then holds
  lag s(n) + g. Passes follow each other with no gap.
- The code chain is filled once, 4 x LANES cycles before the first pass, by starting the code stream at chip
  2048 - 4 x LANES.
- ``bc_first`` travels with the first phase of a pass and restarts every accumulator with that phase's term.
  ``bc_last`` travels with the last phase and loads accumulator + term into the lane's result register. Every pass is
  captured at its own end, the last pass included, and no sum formed during the chain fill is ever captured.
- After each ``bc_last`` the trace accumulator drains the 4 x LANES results, one a cycle and bank after bank, while the
  next pass runs.
- The pipeline offset between the sum path and the code path is the same for every lane and is removed in the
  sequencer, so bin b holds lag b exactly.
- Lags of 2,048 and above, which the last pass has when 4 x LANES does not divide 2,048, are dropped.

There are ceil(2048 / (4 x LANES)) passes. A trace takes passes x 2,048 cycles, plus the chain fill and the pipeline
latencies at the start and the last drain at the end, and must finish within 2,112 cycles a pass.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lags a pass
     - Passes
     - Lags dropped
     - Stream cycles
     - Limit at 2,112 a pass
   * - 24
     - 96
     - 22
     - 64
     - 45,056
     - 46,464
   * - 32
     - 128
     - 16
     - 0
     - 32,768
     - 33,792
   * - 40
     - 160
     - 13
     - 32
     - 26,624
     - 27,456

Throughput
----------

- Samples arrive at most once in 8 cycles, 14.4 Msample/s at 115 MHz. A period takes 16,384 cycles (142.5 us).
- Averaging takes four periods a pair, 65,536 cycles (570 us) at the full sample rate. The largest average, 2,048
  pairs, takes about 1.17 s.
- The averager makes one read and one write of a 48-bit {A, B} word in every 8 cycles. During a pass it streams one
  word a cycle.
- The code stream needs one 16-bit word of each code every 16 cycles, and the probe one chip in 8 cycles.
- The trace accumulator makes 4 x LANES read-modify-writes a pass, 96 in 2,048 cycles at 24 lanes, so host reads are
  served between them.
- At 24 lanes a trace takes 22 x 2,048 = 45,056 cycles of streaming and about 250 cycles of fill and final drain,
  about 45,300 cycles or 394 us (estimate), within the specification's 46,464 (22 passes of at most 2,112 cycles).

The testbench's workload run prints ``FIGURE trace_cycles N``, counted from the cycle in which ``CORR_START`` is
accepted to the write of the last bin, and marks the same window for power.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 38 8 38

   * - Function
     - Macro
     - Count
     - Contents
   * - Averager
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 2,048 phases x {A sum, B sum}, 48 of 64 bits used
   * - Code store
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - Both codes, 16 chips a word
   * - Trace store
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 2,048 bins of 32 bits

- The kit has no 512x48, so the averager uses the 512x64. Functional writes leave its upper 16 bits alone (bit mask
  0), and BIST writes use the full mask, so MBIST tests all 64 bits.
- ``A_DLY`` is tied to 1 on every macro, the setting that the macro datasheets recommend.
- All nine macros are on ``VDD_AON``, so the sums, codes and trace survive while the banks are off.

The kit's slow Liberty (1.08 V, 125 C) gives a clock-to-output of 6.42 ns for the 512x64, 6.38 ns for the 512x32
and 4.99 ns for the 256x16, at the smallest load and slew, against a period of 8.695 ns. Read data is therefore
captured by a register in the channel at the macro's pin edge, with no logic before it. Muxing between the four
averager macros comes after those registers.

The same Liberty gives hold times of 0.8 to 1.05 ns on address, data and mask, and setup times below zero (-0.40
to -0.94 ns on data). We clock the macros 0.8 ns ahead of the registers that capture their data and launch their
inputs. The read path gains that 0.8 ns, the input hold need falls to about 0.25 ns, which the launching register's
clock-to-output covers, and the input setup paths keep several ns (estimates). With the macro clocks balanced to
their registers, some 450 nets would miss hold by about 0.6 ns and take about 700 delay cells (estimate). A lead of
0.5 ns left 599 hold misses at the macro inputs on the routed top of 01c3831, up to 0.433 ns at slow.

Clocks, modes and crossings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - All core logic, and the banks through one ``otdr_clock_gate`` for each bank
   * - ``hclk``
     - 10.0 ns (100 MHz)
     - 40 ns
     - The AHB slave and the fabric side of the bridge

The two clocks are asynchronous to each other. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in every
mode.

Clock tree
~~~~~~~~~~

No vertical signal layer crosses an SRAM, so a tree net with loads on both sides of an SRAM row is routed round the
macro column, far longer than the tree builder's straight wires. The top's ``clk`` tree is therefore built in parts
that no macro divides:

- Region trees. The free area is cut into regions: the spine between the bank column and the SRAM column, the margin
  right of the SRAM column, and the bands between the SRAM rows. The part of the top band under the notch's floor and
  right of its inner edge is a region of its own, so that no tree net runs round the notch's corner. Each region's
  registers and inferred clock gates hang on a root buffer of their own, and the tree builder builds one tree inside
  each region.
- Region feeds. Each root is fed by a chain of buffers from the end of seven buffers at the clock port, along the
  bottom band and up the spine or the margin. The chains are lengthened until every region's registers see the clock
  at the same mean time, about 3.5 ns after the port at the slow corner.
- Each SRAM has a branch of its own that makes its clock lead the mean arrival at its capture registers by 0.8 ns.
- Each bank's clock gate stands beside the bank's ``clk`` pin and is fed by a repeated branch from the tree. The
  branch makes the ``clk`` pin lead the top's mean register arrival by the bank's own insertion delay (the middle of
  the clock tree path range in the bank's slow view), so the bank's flops see the clock with the top's registers.

Branches are taken only from the ungated part of the tree, so no macro loses its clock with a gated group of
registers, and only along paths clear of the macros. ``hclk`` has a tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Case analysis
     - Notes
   * - ``func_on``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Banks powered and clamps open. Paths into and out of the banks are timed.
   * - ``func_off``
     - As ``func_on``, and the clamp enable = 1
     - Banks off. Only the clamp enable is held. The bank clocks still propagate, so no bank pin is unclocked and the
       paths into the banks stay timed.
   * - ``scan_shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Both clocks at 40 ns (25 MHz).

The partition has the modes ``func_on`` and ``scan_shift``. Scan ports carry input and output delays in every mode.

The clock-domain crossings are:

- the bridge's request (``hclk`` to ``clk``) and acknowledge (``clk`` to ``hclk``), each through a two-flop
  synchronizer that resets to 1,
- the bridge's held address, direction, write data and read data, which are stable while the request or acknowledge
  that qualifies them is up and pass no synchronizer,
- ``cor_pwr_good`` into the power controller's synchronizer and into the clamp's own synchronizer,
- each reset into the reset synchronizer of its own domain, and ``rst_n`` into a second reset synchronizer on
  ``hclk`` that tells the fabric side that the core is in reset,
- the interrupt level, and any other status level that the fabric side reads directly, each through a two-flop
  synchronizer.

Every crossing path has a ``set_max_delay -ignore_clock_latency`` of one period of the receiving clock and a
``set_false_path -hold``. There are no clock groups and no false paths that cover setup.

Resets
------

Both resets are asserted asynchronously and released through a reset synchronizer in their own domain. In
``test_mode`` the synchronizers are bypassed and the reset comes straight from the port.

``rst_n`` alone:

- clears all core logic, including the core half of any host transfer, closes the clamps, drops ``cor_pwr_req`` and
  holds the banks in reset with their clocks stopped,
- leaves the contents of all nine SRAMs undefined, because an asynchronous reset can cut a macro write short. It sets
  ``STATUS.TRACE_INVALID`` and clears ``STATUS.AVG_VALID``, so no correlation is accepted until the codes are
  reloaded, the trace cleared and the averaging repeated,
- makes every AHB transfer complete with ERROR until its release has passed the fabric-side synchronizer,
- leaves the core-side read data register of the bridge as it was. That register has no reset and loads only before
  the acknowledge rises, so a read never returns cleared data with OKAY,
- sets the power controller's ``cor_pwr_good`` synchronizer to 1 and the clamp's own synchronizer to its closed
  state. The controller then waits for a low level sampled from the pin before it raises ``cor_pwr_req``.

Samples and pattern words are ignored while ``rst_n`` is low, and averaging stays idle until the next ``AVG_START``.

``hresetn`` alone clears the AHB slave and the bridge's request flop. The held address, direction and write data have
no reset and load only as the request rises. A request already seen by the core side therefore completes there with
its own address and data, and a write already requested may land. The fabric side waits until the core has finished
any request in flight before it raises the next one. No core register changes.

With both resets together every effect above applies, and both sides of the bridge start idle.

In the functional modes each reset reaches only its synchronizers (and ``rst_n`` the fabric side's view of it), with
a bound of 8 ns from the pin, under one core cycle. In ``scan_shift`` the synchronizers are bypassed, so ``rst_n``
reaches every core flop and every bank lane, and ``hresetn`` every fabric flop. The tester moves a reset 2 ns after a
shift edge, as it moves the scan inputs, and the reset must be removed at every flop before the next edge of the
40 ns shift clock with the flops' recovery time to spare. The bound in that mode is therefore 20 ns, half the shift
period. The first routed top reached the farthest bank lane 10.34 ns after the pin, which missed the earlier 8 ns
bound and meets this one.

Each reset must be held low for at least 40 ns at any ``hclk`` frequency, which is 4.6 ``clk`` periods. The design
needs at most one ``clk`` cycle and no ``hclk`` edge inside the pulse, and the figure covers every part that a reset
must clear.

- Flops. Every flop with a reset clears on the asynchronous assertion, with no clock. Each reset synchronizer releases
  on the second edge of its own clock after the reset rises.
- Clock gates. A gate's latch is transparent while its clock is low, so one low phase inside the pulse loads the
  cleared enable before the reset ends. Every clock gate is on ``clk``, and the pulse holds at least three of its low
  phases.
- Pipelines. Registers without a reset hold data only, and each is read behind a valid bit, marker or sequencer state
  that does reset, so no pipeline needs clock edges to come out clean.
- The bridge handshake. The fabric side sees ``rst_n`` at once through its own reset synchronizer (asynchronous
  assertion), which holds it until the second ``hclk`` edge after ``rst_n`` rises. The slave registers that flag once,
  so it ends the transfer in flight with ERROR and drops its request at the second ``hclk`` edge after ``rst_n``
  falls. That edge lies inside a 40 ns pulse only while ``hclk`` runs at 50 MHz or more, and a later fall is covered
  by the core side's wait for a low request. The core side's request synchronizer and acknowledge both reset to 1.
  After its release the core side therefore waits to see the request low and never replays a request from before the
  reset, and the fabric side raises no new request until it sees the acknowledge low. The fabric side's acknowledge
  synchronizer resets to 1 for the same reason, so after ``hresetn`` a request still being served in the core is never
  taken for a new one.

Power domains
-------------

``PD_COR`` holds the four bank instances on ``VDD_COR``. Everything else is ``PD_AON`` on ``VDD_AON``. Both rails are
1.2 V, so there are no level shifters. ``VSS`` is shared and joined in metal.

Every bank output bit passes a clamp, a plain ``sg13g2_and2_1`` on ``VDD_AON`` in the top, which outputs 0 while the
clamp enable is high. The clamp enable comes from one register in ``otdr_power_ctrl``. The UPF describes these clamps
as they are in the RTL: the two domains, their supply ports and states, a power-state table for banks on and off, and
isolation on every ``PD_COR`` output with clamp value 0, location parent and the clamp enable as the active-high
isolation signal.

The register-level view of bank power is in *Yoke-OTDR interface*, Bank power. The controller in
``otdr_power_ctrl`` steps through these states.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - State
     - Outputs
     - Next state
   * - ``WAIT_LOW``
     - ``cor_pwr_req`` low, clamps closed, bank reset asserted, bank clocks stopped
     - ``OFF`` once the synchronized ``cor_pwr_good`` is low
   * - ``OFF``
     - As ``WAIT_LOW``
     - ``REQUEST`` when ``CTRL.PWR_REQ`` is set
   * - ``REQUEST``
     - ``cor_pwr_req`` high
     - ``BANK_RESET`` once the synchronized ``cor_pwr_good`` is high, ``WAIT_LOW`` if ``CTRL.PWR_REQ`` clears first
   * - ``BANK_RESET``
     - Bank clocks run with the bank reset asserted
     - ``RELEASE`` after 16 cycles
   * - ``RELEASE``
     - Bank clocks stopped, bank reset released
     - ``OPEN``
   * - ``OPEN``
     - Clamp enable clears
     - ``READY``, and ``BANKS_READY`` sets
   * - ``READY``
     - Banks usable. Their clocks run while a correlation starts or runs
     - ``CLOSE`` when ``CTRL.PWR_REQ`` is clear and no correlation or drain runs, or when the banks are lost
   * - ``CLOSE``
     - Clamps close, ``BANKS_READY`` clears, bank clocks stop
     - ``DROP``
   * - ``DROP``
     - Bank reset asserts
     - ``WAIT_LOW``, and ``cor_pwr_req`` falls

A lost supply or a cleared ``CTRL.PWR_REQ`` in ``BANK_RESET``, ``RELEASE`` or ``OPEN`` also leads to ``CLOSE``.

A power-down that the host asks for during a correlation waits in ``READY`` until the last drain has ended. The clamps
therefore close during a correlation only when the banks are lost.

If ``cor_pwr_good`` falls while the banks are on, its low level sets the clamp enable register asynchronously, so the
clamps close without waiting for a clock. The release of that set goes through the clamp's own synchronizer, and
``cor_pwr_good`` is declared as a further reset for it. The controller then sets ``ERR.POWER_LOST`` and clears
``CTRL.PWR_REQ``, a correlation in progress is aborted, a drain in progress is dropped and the controller powers down
through ``CLOSE``. ``TRACE_INVALID`` sets only when the loss stops a correlation or its drain. A power-good dip too
short for the pin's synchronizer still clears the clamp's own power-good until its synchronizer releases it, and the
sequence reads that flag through a synchronizer of its own, so every flop of the sequence sees the loss in the same
edge. While ``BANKS_READY`` is set, a fall of ``cor_pwr_good`` of any length is therefore handled as a loss.

The board must keep ``VDD_COR`` valid for at least one core cycle (8.695 ns) after ``cor_pwr_good`` falls. The clamps
close within the asynchronous set delay, but a capture edge can fall inside that delay, and one cycle makes sure that
every value captured from a bank was driven by a powered bank.

Floorplan
---------

The outline is fixed at RTL freeze. The coordinates below are planning figures, to be set from the first synthesis.

::

             y (um)                                          x = 2000              x = 2500
        2210 +--------------------+------+-----------------------+- - - - - - - - - - -+
             |                    |      | code store, probe     |                     :
             |      u_bank3       |      | sequencer             |  notch for the      :
             |                    |  s   |          canceller    |< smp_*  receive     :
             |                    |  p   |                       |         front end   :
             |                    |  i   |                       +---------------------+ 1710
        1680 +--------------------+  n   |                       ^ pat_*               |
        1650 +--------------------+  e   |                                             |
             |                    |      | [ averager 3, pins down ]                   |
             |      u_bank2       |      |   read-modify-write channel                 |
             |                    |      | [ averager 2, pins up ]                     |
        1120 +--------------------+      |                                             |
     probe_* <=== probe channel =========| [ averager 1, pins down ]                   |
        1090 +--------------------+      |   read-modify-write channel                 |
             |                    |      | [ averager 0, pins up ]                     |
             |      u_bank1       |      |                                             |
             |                    |      | [ trace 1 ] [ trace 3 ]  pins down          |
         560 +--------------------+      |   trace accumulator channel                 |
         530 +--------------------+      | [ trace 0 ] [ trace 2 ]  pins up            |
             |      u_bank0       |      |                                             |
             |                    |      | AHB slave, bridge, registers, MBIST         |
           0 +--------------------+------+---------------------------------------------+
             0                  1246       1566                                      2500  x (um)

- The die is L-shaped, about 2,500 x 2,210 um as bounding box, with the top-right corner (about 500 x 500 um) notched
  out for the receive front end.
- The four banks stand in one column at the left edge, ``u_bank0`` at the bottom, with 30 um channels between them.
  The column is flush with the bottom and top edges and sets the die height. Left of it a margin of about 40 um holds
  only the ``VDD_COR`` collector. The bank pins are on the right edges, facing the spine.
- The spine is 320 um wide and runs the full height. It holds the last two broadcast stages, the code delay line
  and its taps, the clamps at each bank's output pins, the bank clock gates, the drain merge and the probe output
  register.
- Right of the spine at mid height, the four averager macros stand in two pairs, each pair with its pin edges facing a
  channel that holds the read-modify-write logic and the first broadcast stage.
- Above them, below and left of the notch, are the code store, the probe, the sequencer and the canceller. The
  canceller sits at the notch's inner corner, next to ``smp_*`` on the notch's vertical edge and ``pat_*`` on its
  horizontal edge.
- At the bottom right, the four trace stores face a channel that holds the trace accumulator. Below them are the AHB
  slave, the bridge, the registers and MBIST.
- ``probe_*`` leaves on the left edge through the channel between ``u_bank1`` and ``u_bank2``. No other cells are
  placed in the channels between banks.

The high-rate path, the broadcast of 51 bits every cycle, is kept short. The low-rate paths (the cleaned sample once
in 8 cycles and the probe chip) take the long routes, with a register stage on the way and no multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pin side
     - Pins
   * - Left edge
     - ``VDD_COR`` x4 on TopMetal2, one at each bank's height, and ``probe_chip``, ``probe_valid``
   * - Notch, vertical edge
     - ``smp_data[9:0]``, ``smp_valid``
   * - Notch, horizontal edge
     - ``pat_data[7:0]``
   * - Bottom edge
     - 145 signal pins right of the spine (AHB 90, ``irq``, two clocks, two resets, ``cor_pwr_req``,
       ``cor_pwr_good``, ``scan_en``, ``test_mode``, 23 scan inputs and 23 scan outputs), ``VDD_AON`` x6 and ``VSS`` x6
       on TopMetal2
   * - Bank, right edge
     - 61 inputs and 40 outputs, facing the spine

The sizes follow from the cells and the broadcast.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - Derivation
   * - Bank outline rule
     - Outline area = synthesized cell area x 1.15 to 1.20 / 0.58, because scan, clock tree and repair add 15 to 20%
       over synthesis (estimate) and the final placed cells must fill the specification's 58%. The height stays at
       530 um and the width follows the area.
   * - Bank outline
     - Planned at 14,000 cells: about 690,000 um2, or 1,320 x 530 um. Set from the first synthesis at 24 lanes
       (274,900 um2). The first routed bank held 1.312 times that area and reached 58.49% in an outline of
       1,186.56 x 530 um. The outline is now 1,205.76 x 530 um: 274,900 x 1.312 / 0.575 over 521.6 um of rows
       gives a core 1,202 um wide, which keeps half a point under 58% for later repair.
   * - Bank column and die height
     - 4 x 530 um + 3 x 29.86 um = 2,209.58 um
   * - Die width
     - 40.32 um collector margin, 1,205.76 um banks, 320 um spine (to x = 1,566 um), then the macro column: the
       512x64 is 784.5 um wide and two 512x32 side by side with their halos take 853.3 um, so the column ends at
       x = 2,429 um. The die stays 2,500 um wide.
   * - Spine width
     - Only Metal2 and Metal4 run upright, and no SRAM lets them through, so the top's traffic between its bottom and
       top bands runs in the spine. With a spine of 160 um (330 tracks a layer in a row of routing cells), the global
       router of release 1.0 could use about 198 Metal2 and 262 Metal4 tracks of a row once its adjustments and the
       grid's via stacks were taken off. The fullest rows took 94% and 92% of that, and 78 nets were detoured by up to
       4 mm. At 320 um the fullest rows take 80% of Metal2 and 68% of Metal4, and 2 nets are detoured
       (``make report-grt-floorplan``). The margin right of the column, which release 1.0 left nearly empty, gives
       up the 160 um.
   * - Macro column height
     - A 60 um host band, then three facing pairs of 2 x 191.34 um macros, 2 x 40 um pin halos and 40 um of logic,
       with 20 um between pairs and 10 um halos: 1,628 um. That leaves a band 81 um high under the notch, through
       which the canceller reaches the pattern ports.
   * - Broadcast stages
     - The farthest bank pins are about 1.7 mm from the averager channel. At about 700 um of buffered wire a stage
       (estimate) that takes three register stages, one in the averager channel, one in the spine for each half of
       the column and one at the bank pins. Every bank gets the same three.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Signals
     - Grid
   * - ``corr_bank``
     - Metal1 to Metal4
     - Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical straps that are the ``VDD_COR`` and ``VSS`` pins
   * - ``yoke_otdr``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps over the SRAMs (whose supply pins are vertical on Metal4), TopMetal1 vertical and
       TopMetal2 horizontal straps outside the banks, TopMetal2 only over the banks

- ``VDD_COR`` enters only at four TopMetal2 pins on the left edge, one at the height of each bank, joined by a
  TopMetal1 collector in the left margin. TopMetal2 straps carry it to the right across each bank and down into its
  TopMetal1 pins, so no bank is fed through another.
- ``VDD_AON`` and ``VSS`` enter at six TopMetal2 pins each on the bottom edge and rise on TopMetal1 straps. The ``VSS``
  TopMetal2 straps run the full width and join the banks' ``VSS``.

Because ``VDD_COR`` comes from the left only, every bank's current flows along the TopMetal2 straps across the
bank's width, about 1,190 um. The drop grows with the distance from the left edge and is largest at each bank's right
side, where the group registers and the lanes nearest the pins sit.

IR-drop budget
--------------

The specification allows 2% of 1.2 V on each rail at 1.25 times the power of a correlation pass with trace readout.
Static drop scales with current, so at the pass's own power the limit is 2% / 1.25 = 1.6%. The drops of the two levels
add, so we share the 1.6% out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the pass's power
     - At 1.2 V
   * - ``corr_bank``, from its pins
     - 0.6%
     - 7.2 mV
   * - ``yoke_otdr``, from the pads to the bank pins and to every top cell
     - 1.0%
     - 12.0 mV
   * - Sum
     - 1.6%
     - 19.2 mV

The top is held to 1.0% on every rail. ``VDD_AON`` alone could take 1.6%, but ``VSS`` is shared with the banks, so one
figure serves both. Sign-off measures each level at the power of a correlation pass with trace readout, which is the
workload run's window from the accepted ``CORR_START`` to ``CORR_DONE`` (its figures ``corr_start_ns`` and
``corr_end_ns``). In the sign-off runs of the release 1.2 build the pass drew 136.58 mW at the typical corner, the
four banks 25.94 mW each, and the drops were 0.094% in the bank (``VSS``) and 0.854% in the top (``VSS``), the
largest of each level (runs/release_1_2.rst).

Timing budget
-------------

At the slow corner (1.08 V, 125 C) a stage has about 7.3 ns of logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Basis
   * - Period
     - 8.695
     -
   * - Setup uncertainty
     - -0.26
     -
   * - Flop clock-to-output and setup
     - -0.35
     - estimate
   * - 5% OCV, late on launch clock and data, early on capture clock, taken as 10% of the rest
     - -0.81
     - estimate
   * - Left for logic and wire
     - about 7.3
     -

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Plan (estimates)
   * - Lane loop
     - 36-bit Kogge-Stone adder with the term's carry in, and the restart gate on the old sum, about 4 ns
   * - Lane term
     - A + B and A - B are formed once a bank, between the port and group registers (25-bit add, about 4 ns). Each
       lane selects one by its two chips and inverts it (about 1.5 ns), registered before the loop
   * - SRAM read
     - 6.4 ns clock-to-output, captured at the pin edge, about 1.8 ns of slack with the macro clock 0.5 ns early
   * - Broadcast hop
     - At most about 700 um of buffered wire a stage
   * - Canceller
     - 16 taps in the 8 cycles of a sample, four taps a cycle. Each tap is a coefficient update ((e x d + h) >> mu,
       rounded to nearest by a carry into the coefficient adder) then a 16x8 product, with registers between the
       update, the product and the adder tree. The error of sample n is ready before the first update of sample n + 1
   * - Input ports
     - 3.5 ns of the 8.695 ns are outside, leaving about 4.5 ns from the notch pins to the port registers beside them
   * - Probe
     - 3.9 ns are outside. The output register in the spine drives about 1.3 mm of buffered wire to the left-edge pin
       through the bank channel
   * - AHB
     - 5.0 ns of the 10 ns are outside in each direction, with registers at the bottom-edge ports

Port budgets count from the mean clock arrival at the port registers, which the clock tree balances. Each bank's
flops are balanced to the top's through the partition's own insertion delay, and flat timing across both levels
checks it.

Every ``corr_bank`` input comes from a register in the spine and every output goes to one there, through a clamp.
The partition's ports are budgeted 3.5 ns outside the bank, for that register or clamp and the wire across the
spine, which leaves about 5.2 ns to or from the bank's own port registers (estimate).

Test
----

Every flop is on a scan chain, except the clamp enable register and the clamp's own ``cor_pwr_good`` synchronizer.
``sg13g2_sdfrbp`` cells are swapped in after the floorplan, and the chains are stitched by location after global
placement. A chain stays in one clock domain and one power domain, and no chain ends on the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - Bank b, ``clk``, ``VDD_COR``
     - 4 each, about 860 flops a chain (estimate)
     - 4b + c for chain c
   * - Top, ``clk``
     - 6
     - 16 to 21
   * - Top, ``hclk``
     - 1
     - 22

Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. In ``test_mode``:

- every clock gate that the RTL instantiates passes the clock, in shift and in capture, through its test enable on
  ``test_mode``. The gates that synthesis infers take ``scan_en`` on their test enable instead, so they pass the clock
  in shift and keep the RTL's register enables in capture and in test-mode transfers. Tied to ``test_mode``, they
  reloaded the AHB read data on every ``hclk`` edge of the bench's test-mode run on the final netlist,
- the reset synchronizers are bypassed from the reset ports,
- ``cor_pwr_req`` is held at 1 and each bank reset comes from ``rst_n``, so shift data never toggles the supply
  request or clears the banks,
- the clamps open only while the clamp's own synchronizer shows ``cor_pwr_good`` high.

The block ships plain balanced chains, and compression is left to the chip.

MBIST runs March C- on all nine macros in parallel through their BIST ports, all 64 bits of the averager words
included. ``MBIST_START`` starts it, and ``STATUS.MBIST_DONE`` and ``MBIST_RESULT`` give the done flag and a fail flag
for each macro. Two testbench runs show it on the final netlist: ``mbist`` on fault-free macros, and
``mbist_fault``, in which the SRAM simulation models hold one read-data bit of one macro at a time for one BIST run,
so that ``MBIST_RESULT`` must flag exactly that macro in each of nine runs and none in a tenth.

Each word read is compared by the unit that owns the macro (``otdr_averager``, ``otdr_trace_store`` or
``otdr_code_store``), in the macro's own channel. ``otdr_mbist`` steps through the elements and sends the owners the
background bit that a read expects, beside the BIST commands, and a clear at each accepted start. In the owner:

- every BIST read raises a compare strobe, which follows the read through the owner's port registers and the macro
  together with its expected bit, so both meet the word in the capture register at the macro's pin edge,
- each group of eight capture bits is reduced to all ones and all zeros beside its registers, the expected bit
  selects one, and the group's mismatch is registered,
- any of a macro's registered group mismatches sets its sticky fail flag.

Only the nine flags return to ``otdr_mbist``, which loads them into ``MBIST_RESULT`` at the end of the run, and no
BIST read data leaves its owner. We moved the compare into the owners after the first sign-off run of the routed
top. There the 400 bits of captured read data ran from the macro channels to one comparator in ``otdr_mbist`` in
the host band, round the SRAM column on the smallest drivers. They made the worst setup path (-6.914 ns at the slow corner, averager read
data to the MBIST result), the 704 fF capacitance miss and most of the 761 slew misses.

- The averager first reduced its whole 64-bit word in one step. In the routed top of 35978bc that missed setup by
  1.600 ns at the slow corner (``u_averager.capture_q[2][34]`` to its mismatch register), because the capture
  registers spread over the SRAM's whole pin edge and one weak flop drove 307 fF towards the reduction. The group
  registers take the place of the single mismatch register, so the flag is set on the same edge as before. The
  routed top of aff7534 then missed setup by 2.127 ns at the trace store's 32-bit compare of macro 0, so the trace
  store compares in groups of eight as well. The code store's 16-bit word keeps the single reduction.
- The code store has 256 words, so it is enabled, and its reads compared, only in the lower half of each element.
- The owners' flags clear on ``rst_n`` and three cycles after each accepted start, while the first element only
  writes. ``MBIST_RESULT`` clears at the start and loads from the flags only at the end, so it never shows a flag of
  the previous run or a partial result.
- A read's flag is set five cycles after the read leaves the port registers of ``otdr_mbist``
  (``BIST_FLAG_LATENCY``). ``otdr_mbist`` marks the cycle in which the last read's flag is set, and the next edge
  loads ``MBIST_RESULT``, sets ``MBIST_DONE`` and ``IRQ_STATUS.MBIST_DONE`` and clears ``MBIST_BUSY``. A run takes
  5,128 core cycles from the accepted write to the first cycle in which ``MBIST_DONE`` reads 1, of which 5,120 are
  March steps.
- The flag routes have no spare cycle. A register stage added between a macro and its flag must be added to
  ``BIST_FLAG_LATENCY`` as well, or ``MBIST_DONE`` would rise before the last read's flag is in the result.

Sign-off and hand-off
---------------------

Both levels are signed off with ``signoff``, ``corr_bank`` first and then ``yoke_otdr`` with the routed bank's
views. Each level's limits are locked, and the outline joins them at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at its content of commit 4007110, unchanged since. From the commit that adds this section on, a
change to rtl/ needs a reason from a report, a review or a failing test, written in its commit message. The outlines
are fixed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
   * - ``corr_bank``
     - 1,205.76 x 530.00 um, core inset 2.2 um, pins on the right edge
   * - ``yoke_otdr``
     - L-shaped, 2,500.00 x 2,209.58 um with the top-right 500 x 500 um notched out (corners at (0, 0),
       (2500, 0), (2500, 1709.58), (2000, 1709.58), (2000, 2209.58), (0, 2209.58)); banks at x = 40.32 um and
       y = 0, 559.86, 1,119.72 and 1,679.58 um

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Level
     - Signals up to
     - Grid up to
     - IR share
     - Modes
   * - ``corr_bank``
     - Metal4
     - TopMetal1
     - 0.6%
     - ``func_on``, ``scan_shift``
   * - ``yoke_otdr``
     - Metal5
     - TopMetal2
     - 1.0%
     - ``func_on``, ``func_off``, ``scan_shift``

At every landing, CI runs the testbench and design checks of ``signoff``, the early run on every level (on the
partition's placed database and the top's synthesized netlist) and the floorplan check on the partition after global
placement. The full build and sign-off of both levels runs outside CI.

Project scripts cover what ``signoff`` leaves to the project:

- flat timing across both levels,
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers),
- the placed design against the UPF: each bank's supply pins on ``VDD_COR``, every other cell on ``VDD_AON``, and every
  net driven by a bank output pin feeding only ``otdr_clamp`` cells,
- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- a netlist simulation with ``VDD_COR`` off and the bank outputs unknown, in which no ``VDD_AON`` flop goes unknown
  and the first trace after power-up, averaged over one A and B pair, matches the reference model.

Each level hands over the views below.

.. list-table::
   :header-rows: 1

   * - View
     - ``corr_bank``
     - ``yoke_otdr``
   * - GDS
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, slow and fast
     - yes
     - yes
   * - Final netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, by mode
     - yes
     - yes
   * - UPF
     -
     - yes

Yoke-OTDR interface
===================

Yoke-OTDR takes one backscatter sample and one data-pattern word every eight core cycles, emits one probe chip for
each sample, averages the cleaned samples by code phase, correlates the averages with the probe codes and adds the
result into a trace of 2,048 bins. The host controls it and reads the trace through a 32-bit AHB-Lite slave. This note
gives what is seen at the ports and in the registers, in enough detail to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 
     - Fabric clock, any frequency up to 100 MHz, at any phase and ratio to ``clk``
   * - ``hresetn``
     - in
     - async
     - Fabric reset, active low
   * - ``smp_data[9:0]``
     - in
     - clk
     - Backscatter sample, two's complement, valid with ``smp_valid``
   * - ``smp_valid``
     - in
     - clk
     - One-cycle strobe, at most once in any 8 consecutive cycles
   * - ``pat_data[7:0]``
     - in
     - clk
     - Data-pattern word of the same sample, two's complement, valid with ``smp_valid``
   * - ``probe_chip``
     - out
     - clk
     - Probe chip of the current sample (1 means +1, 0 means -1), valid with ``probe_valid``
   * - ``probe_valid``
     - out
     - clk
     - One-cycle strobe, once for every sample taken while averaging runs
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - Interrupt, active high level
   * - ``cor_pwr_req``
     - out
     - clk
     - Request for the ``VDD_COR`` rail, active high
   * - ``cor_pwr_good``
     - in
     - async
     - ``VDD_COR`` is valid, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - clk, hclk
     - Scan chains: bits 0 to 15 are bank b chain c at index 4b + c, bits 16 to 21 the core's own chains,
       bit 22 the fabric chain

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain. Each must be
held low for at least 40 ns at any ``hclk`` frequency. Nothing that a reset clears needs an ``hclk`` edge inside the
pulse.

- ``rst_n`` alone clears all core logic, including the pending half of any host transfer, closes the clamps, drops
  ``cor_pwr_req`` and holds the banks in reset with their clocks stopped. The contents of all nine SRAMs are undefined
  afterwards. ``STATUS.TRACE_INVALID`` is set and ``STATUS.AVG_VALID`` is clear, so the host must reload the codes,
  clear the trace and repeat the averaging before a correlation is accepted. While ``rst_n`` is low, and until its
  release has passed the fabric-side synchronizer and the slave's own register (three to four ``hclk`` rising edges
  after ``rst_n`` rises), every AHB transfer completes with an ERROR response and has no effect.
- ``hresetn`` alone clears the AHB slave and the fabric side of the bridge. A write whose request had already been
  raised may still land in the core, and a read has no effect. No core register is changed otherwise. The fabric side
  waits for the core to finish any request in flight before it raises the next one, so a transfer after ``hresetn``
  never merges with one from before it. A transfer that starts while the slave's own reset synchronizer still holds
  it, in the first cycles after ``hresetn`` rises, completes with an ERROR response and has no effect. ``irq`` is low
  while ``hresetn`` is low, and follows ``IRQ_STATUS`` and ``IRQ_EN`` again from the fourth ``hclk`` rising edge after
  ``hresetn`` rises.
- The power controller waits, after ``rst_n``, for the synchronized ``cor_pwr_good`` to be low before it may raise
  ``cor_pwr_req``, and its synchronizer resets to 1, so only a low level sampled from the pin ends that wait.

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` at 1 the reset synchronizers are bypassed,
so each reset takes effect and ends with its port, and a transfer started as ``hresetn`` or ``rst_n`` rises completes
with OKAY and its full effect. ``cor_pwr_req`` is held at 1, each bank reset follows ``rst_n``, the clock gates pass
the clock, and the clamps open only while the clamp's own power-good synchronizer shows power-good high. Shift data
therefore never toggles the supply request or clears the banks.

Samples and probe
-----------------

A sample is taken on each ``smp_valid`` with its ``smp_data`` and ``pat_data``. A strobe that comes fewer than 8 cycles
after the previous taken one is dropped and sets ``ERR.SAMPLE_OVERRUN``. While averaging runs, sample i (counted from
0 at the first sample taken after ``AVG_START`` is accepted) has

- period q = i div 2048 and phase p = i mod 2048,
- code A when q mod 4 is 0 or 1, code B when q mod 4 is 2 or 3,
- probe chip = bit p of that code, driven on ``probe_chip`` with ``probe_valid`` after sample i's ``smp_valid`` and
  before sample i + 1 can arrive (within 7 cycles), in sample order.

Each code is sent for two periods in a row, and only the second is added into the average, so every summed period
holds the cyclic echo of its own code. Averaging ends after 4 x (``AVG_PAIRS`` + 1) periods. No probe chip is emitted
for a sample that arrives while averaging is idle.

Arithmetic
----------

All shifts are arithmetic (rounding towards minus infinity), and sat-N clamps to the N-bit two's complement range.

Canceller, for sample n with sample x(n) and pattern word d(n), and d(m) = 0 for samples before the start:

1. When ``CTRL.LMS_ADAPT`` is 1, every coefficient k = 0 to 15 is updated first:
   w\ :sub:`k` = sat-16(w\ :sub:`k` + ((e(n-1) x d(n-1-k) + h) >> ``LMS_MU``)), with e(-1) = 0 at the start and
   h = 2\ :sup:`LMS_MU - 1` (h = 0 at ``LMS_MU`` 0). Adding h rounds the step to nearest, halves up. A step rounded
   towards minus infinity would lose half a unit on average at every update and pull the coefficients away from the
   crosstalk at ``LMS_MU`` 10 and above.
2. estimate = (sum over k of w\ :sub:`k` x d(n-k)) >> 15, with coefficients in Q1.15.
3. e(n) = sat-12(x(n) - estimate). This is the cleaned sample c(n).

Averager: for every phase p, A[p] is the sum of c(i) over the samples of phase p in summed A periods (q mod 4 = 1), and
B[p] the same over summed B periods (q mod 4 = 3). Both are 24-bit signed and cannot overflow at 2,048 pairs.

Correlation, for each lag L = 0 to 2047, with a[j] and b[j] the code chips as +1 or -1:
R(L) = sum over p = 0 to 2047 of a[(p - L) mod 2048] x A[p] + b[(p - L) mod 2048] x B[p]. R is 36-bit signed.

Trace: bin L = sat-32(bin L + sat-32(R(L) >> ``TRACE_SHIFT``)).

Code store layout: chip j of code A is bit (j mod 16) of word j div 16, and chip j of code B is bit (j mod 16) of word
128 + j div 16.

Host interface
--------------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to the offsets below. Every register,
the code store and the trace store are on the core clock, so each transfer crosses the bridge and is stretched with
wait states until the core has answered. The slave answers ERROR (the two-cycle AHB error response) and changes
nothing for another size or an unaligned address, an unmapped offset, a write to a read-only location, an access that
the table marks as refused in the current state, and any transfer while the core is in reset. IDLE and BUSY transfers
get a zero-wait OKAY.

At the rated clocks a transfer that crosses the bridge has at most 21 wait states, and a trace read while a correlation
runs has at most 23, because a drain can hold the bin's macro for two core cycles. Both figures allow one extra
cycle of the receiving clock at each of the four synchronizer crossings, and an address phase taken in the cycle that
completes the previous transfer. A transfer that the slave refuses by itself (size, alignment, core in reset) has two
wait states, the first cycle of ERROR included. A transfer cut short by a reset and the first one after a reset are not
covered by these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - [7:0] lanes per bank, [15:8] passes per trace
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``PWR_REQ`` bank power request, [1] ``LMS_ADAPT`` canceller adaptation enable
   * - 0x0008
     - ``CMD``
     - WO, reads 0
     - [0] ``AVG_START``, [1] ``CORR_START``, [2] ``TRACE_CLEAR``, [3] ``MBIST_START``, [4] ``ABORT``
   * - 0x000C
     - ``STATUS``
     - RO
     - [0] ``AVG_BUSY``, [1] ``AVG_VALID``, [2] ``CORR_BUSY``, [3] ``CLEAR_BUSY``, [4] ``TRACE_INVALID``,
       [5] ``BANKS_READY``, [6] ``PWR_GOOD`` (synchronized pin), [7] ``MBIST_BUSY``, [8] ``MBIST_DONE``,
       [9] ``MBIST_FAIL`` (any macro)
   * - 0x0010
     - ``ERR``
     - RW1C
     - [0] ``CMD_REFUSED``, [1] ``POWER_LOST``, [2] ``SAMPLE_OVERRUN``
   * - 0x0014
     - ``IRQ_EN``
     - RW
     - [0] ``AVG_DONE``, [1] ``CORR_DONE``, [2] ``CLEAR_DONE``, [3] ``MBIST_DONE``, [4] ``ERROR``
   * - 0x0018
     - ``IRQ_STATUS``
     - RW1C
     - Same bits as ``IRQ_EN``. ``ERROR`` is high while any bit of ``ERR`` is set and falls when ``ERR`` is cleared;
       writing it has no effect
   * - 0x001C
     - ``AVG_PAIRS``
     - RW
     - [10:0] number of A and B pairs to sum, minus one, read when ``AVG_START`` is accepted
   * - 0x0020
     - ``TRACE_SHIFT``
     - RW
     - [3:0] right shift of each correlation result before it is added, read when ``CORR_START`` is accepted
   * - 0x0024
     - ``LMS_MU``
     - RW
     - [3:0] step size shift of the LMS update
   * - 0x0028
     - ``MBIST_RESULT``
     - RO
     - [8:0] fail flag per macro, mapped under `Memory BIST`_
   * - 0x0040 + 4k
     - ``COEF[k]``
     - RW
     - [15:0] canceller coefficient k = 0 to 15, signed Q1.15. Writes refused while ``AVG_BUSY``
   * - 0x0400 + 4w
     - ``CODE[w]``
     - RW
     - [15:0] code store word w = 0 to 255. Refused while ``AVG_BUSY``, ``CORR_BUSY`` or ``MBIST_BUSY``
   * - 0x2000 + 4b
     - ``TRACE[b]``
     - RO
     - [31:0] trace bin b = 0 to 2047, signed. Refused while ``CLEAR_BUSY`` or ``MBIST_BUSY``

Unused register bits read 0 and ignore writes. Reset values are 0, except ``STATUS.TRACE_INVALID`` (1) and
``STATUS.PWR_GOOD``, which follows the pin (its synchronizer resets to 1, so it reads 1 for up to two core cycles
after ``rst_n`` rises, while host transfers still get ERROR). ``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_EN`` are both set,
and follows a change within four ``hclk`` cycles.

Commands
--------

A write to ``CMD`` always completes with OKAY. Only bits 4:0 count. A write with more than one of them set is refused
whole, and one with none set has no effect. A command that is refused changes nothing but sets ``ERR.CMD_REFUSED``, at
the end of the cycle that would have accepted it and before its ``CMD`` write completes.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Command
     - Accepted when
     - Effect
   * - ``AVG_START``
     - nothing busy (averaging, correlation, clear, MBIST)
     - ``AVG_VALID`` clears, canceller history and previous error clear, averaging starts with the next sample.
       At the end one edge clears ``AVG_BUSY``, sets ``AVG_VALID`` and raises ``IRQ_STATUS.AVG_DONE``.
   * - ``CORR_START``
     - nothing busy, ``BANKS_READY``, ``AVG_VALID`` and not ``TRACE_INVALID``
     - Runs all passes and adds R(L) into every bin. ``IRQ_STATUS.CORR_DONE`` rises when the last bin is written.
   * - ``TRACE_CLEAR``
     - no correlation, clear or MBIST running (averaging may run)
     - Writes 0 to all 2,048 bins. At the end one edge clears ``CLEAR_BUSY`` and ``TRACE_INVALID`` and raises
       ``IRQ_STATUS.CLEAR_DONE``.
   * - ``MBIST_START``
     - nothing busy
     - Runs the memory BIST described under `Memory BIST`_.
   * - ``ABORT``
     - always
     - Stops averaging (``AVG_VALID`` stays clear) or a correlation (``TRACE_INVALID`` sets). No effect when idle,
       on a clear or on a memory BIST run, which go on to their end. After an aborted correlation every bin holds
       either its value from before the run or that value with the run's addition, never a partial one.

A host or a testbench that waits for the end of an operation can count on these latencies, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Operation
     - End
   * - Averaging
     - ``AVG_VALID`` sets at most 16 cycles after the ``smp_valid`` of the last sample of the average
   * - ``TRACE_CLEAR``
     - ``TRACE_INVALID`` clears and ``IRQ_STATUS.CLEAR_DONE`` rises 516 cycles after the cycle that accepts it

Memory BIST
-----------

``MBIST_START`` runs March C- on all nine macros at once through their BIST ports. Every bit of every word is
written and compared, the 16 upper bits of the averager words included, although functional writes never change
them. Each macro has its own fail flag in ``MBIST_RESULT``, and ``STATUS.MBIST_FAIL`` is the OR of the nine.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``MBIST_RESULT``
     - Macro
   * - [k], k = 0 to 3
     - Averager macro k, which holds the sums of phase p with p mod 4 = k at word p div 4
   * - [4]
     - Code store
   * - [5 + k], k = 0 to 3
     - Trace macro k, which holds bin b with b mod 4 = k at word b div 4

The table below counts core cycles from the one in which the ``CMD`` write is accepted (cycle 0). Every change in
a row is made by the same clock edge, at the end of the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - End of cycle
     - Change
   * - 0
     - ``AVG_VALID`` clears and ``TRACE_INVALID`` sets.
   * - 1
     - ``MBIST_BUSY`` sets. ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_RESULT`` clear.
   * - 5,127
     - ``MBIST_BUSY`` clears. ``MBIST_DONE`` and ``IRQ_STATUS.MBIST_DONE`` set, and ``MBIST_RESULT`` and
       ``MBIST_FAIL`` take the final flags, those of the last read included.

Both changes at the start come before any later host access can reach the registers. From cycle 2 to cycle 5,127,
``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_RESULT`` read 0, so a run in progress never shows a result, its own or
the previous run's. ``MBIST_DONE`` is cleared only by an accepted ``MBIST_START`` and by ``rst_n``.
``IRQ_STATUS.MBIST_DONE`` is cleared only by writing 1 to it (or by ``rst_n``), never by a start.

After the run the contents of all nine SRAMs are undefined. As after ``rst_n``, the host must reload the codes,
clear the trace and repeat the averaging before a correlation is accepted.

Bank power
----------

Setting ``CTRL.PWR_REQ`` starts the power-up: ``cor_pwr_req`` rises, the controller waits for the synchronized
``cor_pwr_good`` to be high, runs the bank clocks for 16 cycles with the bank reset asserted, releases the reset and
then opens the clamps, and ``BANKS_READY`` sets. Clearing ``PWR_REQ`` powers down in the reverse order: the clamps
close and the bank clocks stop, the bank reset asserts and ``cor_pwr_req`` falls. Outside the power-up reset and a
correlation the bank clocks are gated off. A power-down requested while a
correlation runs waits until its last bin is written. After ``cor_pwr_req`` falls, the controller waits for the
synchronized ``cor_pwr_good`` to be low before it raises the request again.

If ``cor_pwr_good`` falls while the banks are powered, its low level closes the clamps at once, without a clock. The
controller then treats the banks as lost: it sets ``ERR.POWER_LOST``, clears ``CTRL.PWR_REQ`` and powers down. A
correlation in progress is aborted and a drain in progress is dropped. ``TRACE_INVALID`` sets only when the loss stops
a correlation or its drain. While ``BANKS_READY`` is set, a fall of ``cor_pwr_good`` of any length is handled as a
loss. The board must keep ``VDD_COR`` valid for at least one core cycle after ``cor_pwr_good`` falls.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Host code-store access against probe or correlation reads
     - Refused with ERROR while averaging, correlation or MBIST runs, so the codes never change under a measurement.
   * - Host trace read against accumulation
     - Served between the accumulator's accesses. The value is the bin before or after the current pass's addition,
       never a mix of the two.
   * - Host trace read against a clear
     - Refused with ERROR while the clear runs.
   * - Coefficient write against the LMS update
     - Refused with ERROR while averaging runs. A coefficient read returns the value at some cycle of the update.
   * - ``LMS_MU`` or ``CTRL.LMS_ADAPT`` write against the LMS update
     - Accepted while averaging runs. Each sample's update uses one value of each, and a write takes effect from the
       first sample taken after it completes at the latest.
   * - ``ABORT`` against a sample strobe
     - The sample is taken, with its probe chip and its coefficient update, or dropped with neither. The chip of a
       sample taken just before ``ABORT`` may come after it.
   * - Start while busy
     - Refused (``ERR.CMD_REFUSED``). The running operation goes on unchanged. A refused ``MBIST_START`` during a
       memory BIST run leaves the run, its fail flags, ``STATUS`` and ``MBIST_RESULT`` as they are.
   * - Power-down while correlating
     - Deferred until the last bin is written.
   * - Power-good lost mid-pass or mid-drain
     - Correlation aborted, ``ERR.POWER_LOST`` and ``TRACE_INVALID`` set. No unknown or partial value reaches a bin
       that is not already counted as invalid.
   * - ``rst_n`` during a host transfer
     - The transfer completes with ERROR, or with OKAY and its full effect if the core had already finished it. A
       read never returns cleared data with OKAY.
   * - ``hresetn`` during a host transfer
     - The transfer is dropped on the AHB side. A write already requested may land, with its own address and data.

First synthesis and the lane count
==================================

The first synthesis of ``corr_bank`` (``make bank-synth``, Yosys with the slow library, ABC mapping
for delay and Kogge-Stone carry trees) was run at 32 lanes and then at 24. Cell counts leave out
buffers and ties.

.. list-table::
   :header-rows: 1

   * - Level
     - Lanes
     - Logic cells
     - Flops
     - Area (um2)
   * - corr_bank
     - 32
     - 24,109
     - 3,309
     - 351,179
   * - corr_bank
     - 24
     - 18,508
     - 2,684
     - 274,847
   * - yoke_otdr (own logic, banks as black boxes)
     - 24
     - 20,109
     - 3,564
     - 321,502

The bank comes to about 750 cells a lane, against the 420 of the plan. The flop count is close to
the plan (104 a lane), so the difference lies in the mapping: the accumulator's fast carry tree and
ABC's delay mapping split the logic into many small cells. The area per lane is close to the plan's
budget, so the bank outline derived from area barely moves.

The plan sets ``LANES`` within 24 to 40 so that the bank comes nearest 14,000 cells. At 24 lanes the
bank has 18,508, the nearest that the range allows, so ``LANES`` is 24. A trace then takes 22 passes.
The bench's workload run measured 45,270 cycles from the correlation start to the last bin written,
under the specification's 46,464.

The top's own logic is 20,109 cells against the requirements' estimate of 15,000, still within the
planned 30,000 of the limits. The canceller alone maps to about 13,700 cells in a separate synthesis
of that unit (four 12x8 and four 16x8 multipliers for four taps a cycle), against the plan's 3,500.
A slower schedule cannot hold the error ready for the next sample eight cycles later, so the figure
stands and is listed here.

A scratch synthesis of the bank with ABC's area script and the clock target gave 12,764 cells at
32 lanes; that script was not taken into the flow and its timing after placement was not measured.

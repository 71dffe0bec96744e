yoke_otdr through detailed placement
====================================

``make top-place`` with the banks as macros (LEF abstract and Liberty written from the placed bank),
nine SRAMs, timing-driven global placement, scan stitching into six core chains and one fabric chain,
repair and detailed placement, then timing at the slow and fast corners with ideal clocks. Run on 4
threads: global placement 106 s, detailed placement 61 s. Clock tree, routing and sign-off were not
run.

.. image:: yoke_otdr_placed.png

Floorplan
---------

The die is a six-point L-shaped polygon, 2,500 x 2,209.58 um with the 500 x 500 um notch at the top
right; OpenROAD keeps the polygon and blocks the notch on every layer itself. The banks stand at the
left edge (x = 40.32 um) with 29.86 um channels, and the rows start at the spine, so no cell can
land between banks. SRAM pairs face 120 um channels (two 40 um pin halos around 40 um of logic).
Cells fill 424,254 um2 of 1,424,297 um2 of rows (29.8%), with 26,454 cells.

Findings that changed the flow
------------------------------

- OpenSTA refused the synthesized netlist (STA-0171): slang left the black box's own parameters on
  each ``corr_bank`` instance. Synthesis now strips them.
- ``check_upf.tcl`` found that timing-driven placement had buffered the bank ``scan_out`` nets, which
  left bank outputs driving a cell other than a clamp. Bank output nets are now dont-touch before
  global placement.
- Left alone, the placer pulled the SRAM capture registers 140 to 440 um from the macro pins. After
  global placement each is moved to the edge of its macro's halo and legalized, 45 to 65 um from the
  pins.

Results
-------

::

  slow  setup wns   -0.174 ns  tns     -1.344 ns
  slow  hold  wns   -0.525 ns  tns    -97.654 ns
  fast  setup wns    1.315 ns  tns      0.000 ns
  fast  hold  wns   -0.218 ns  tns    -42.259 ns

The worst setup path runs from ``lms_mu[0]`` to ``u_canceller.tap_coef_q[1][0]``: the variable shift of
the LMS update, its add, saturation and the coefficient mux in one cycle. It lies within 5% of the
period. Moving the shift into the update product's register would take it off that path.

All hold misses (405 endpoints at the slow corner, 391 at the fast one) are SRAM inputs, whose hold
times are 0.8 to 1.05 ns. They wait for the clock tree, which clocks the macros about 0.5 ns ahead
of their registers. ``check_upf.tcl`` passes: four banks on ``VDD_COR``, every other cell on
``VDD_AON``, 160 clamp inputs under ``u_power_ctrl.clamp_en_reg``. ``signoff run --early`` passes
sdc, constrained and exceptions in ``func_on``, ``func_off`` and ``scan_shift`` on the placed database.

Rerun after the canceller feed fix
----------------------------------

The canceller now takes exactly the samples that the probe counts (one AND input changed). The rerun
at commit 4007110 gave 20,030 logic cells at synthesis and 26,376 placed (423,194 um2, 29.7%), and::

  slow  setup wns   -0.109 ns  tns     -0.441 ns
  slow  hold  wns   -0.507 ns  tns    -94.712 ns
  fast  setup wns    1.268 ns  tns      0.000 ns
  fast  hold  wns   -0.217 ns  tns    -41.124 ns

The worst setup paths are still the LMS update from ``lms_mu`` into ``u_canceller.coef_q``. The picture
above is from this rerun.

Next: the clock tree with advanced macro clocks and the banks balanced through their insertion
delay, then timing repair and routing.

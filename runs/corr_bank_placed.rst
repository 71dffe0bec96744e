corr_bank through detailed placement
====================================

``make bank-place`` at 24 lanes: synthesis, floorplan, scan flop swap, power grid, timing-driven
global placement, scan stitching into four chains, repair and detailed placement, then timing at the
slow and fast corners with ideal clocks and 5% derates. Run on 4 threads in about 2.5 minutes after
synthesis. Clock tree, routing and sign-off were not run.

.. image:: corr_bank_placed.png

Outline and utilization
-----------------------

The outline is 1,186.56 x 530 um. Synthesis gave 274,900 um2; placement brought it to 343,988 um2
(1.25 times: scan flops 14%, a tie cell for each flop without reset 7%, buffers 4%). With 4% more for
the tree and repair, 58% final utilization needs 616,000 um2 of core at a height of 530 um, which
lets four banks and three channels stack in 2,210 um. The floorplan check reads 55.8% placed against
the planned final 58%.

Findings that changed the flow
------------------------------

- Yosys merged the RTL's kept register copies (the broadcast group stage and each lane's control
  flops) into single flops driving the whole bank. At 32 lanes that gave -1.23 ns. Synthesis now moves
  the keep mark onto the registers themselves.
- Timing-driven global placement runs on this kit without a crash and took setup WNS from +0.047 to
  +1.169 ns, so it stays on.
- The CI supply check found the buffers that timing-driven placement adds on no supply net. Global
  placement is now followed by ``global_connect``.

Results
-------

::

  slow  setup wns    1.169 ns  tns      0.000 ns
  slow  hold  wns    0.298 ns  tns      0.000 ns
  fast  setup wns    3.221 ns  tns      0.000 ns
  fast  hold  wns    0.093 ns  tns      0.000 ns

The worst setup path starts at the ``scan_en`` port; the worst register-to-register path, from a port
register into the group stage of the broadcast, has 3.79 ns of slack. ``signoff run --early`` on the
placed database passes sdc, constrained and exceptions in ``func_on`` and ``scan_shift``.

Next: the clock tree, with the lane result gates, and routing.

Release 1.0
===========

Both levels were built from RTL to GDS by ``make signoff`` on a clean checkout with an empty
``build/``, 10 threads a stage, and released from that build.

Build
-----

The build began at 14:51 on 2026-12-25 from a clean clone of ca9994b, with
``make -j2 signoff-bank top-route THREADS=10``: the bank from synthesis to its sign-off run, and the
top to its routed database, which it reached at 16:58 (2 h 06 min). The bank's sign-off run in it
ended ``SIGNOFF PASS corr_bank: 28 passed``. The top's routed figures equal those of ef83869's build
(``routed_summary.txt``: setup -1.444 ns, hold -0.358 ns slow and -0.419 ns fast).

The checkout was then moved to 43d8eee, whose changes since ca9994b touch only the ECO stage
(runs/yoke_otdr_macro_slew.rst), the GDS rules and ``make signoff``'s own checks, and
``make -j2 signoff THREADS=10 CHECK_JOBS=4`` went on from there at 16:58. Make's content stamps
found the ECO rounds, the final views and the GDS changed (``changed: build/yoke_otdr/stamps/eco``,
``eco2``, ``finish``, ``gds``) and every earlier stage of both levels unchanged, so everything in
the release's databases comes from 43d8eee.

=======================================  =====================================
step                                     ended
=======================================  =====================================
bank sign-off run, again in              before 17:38 (PASS, 28 passed)
make signoff
ECO rounds, GDS and final views          17:38
netlist checks, 4 at a time              from 17:38 (bank netlist simulation
                                         until 20:02)
top sign-off run (within make signoff)   18:17 (PASS, 31 passed)
flat timing and its cases                18:31
``make handoff``                         18:34 (views up to date, manifest
                                         names 43d8eee)
``make signoff``                         20:02 (exit status 0, 5 h 11 min after
                                         the build began)
=======================================  =====================================

The ECO rounds gave the same figures as the rerun on ef83869's routed top
(runs/yoke_otdr_macro_slew.rst): after the second round setup +0.016 ns and hold +0.220 ns (slow)
and +0.076 ns (fast), 0 route violations, 0 nets over the antenna ratio. The final netlists of both
levels equal, byte for byte, those of that rerun (MD5 27c0fcb7... for the top, b09adf98... for the
bank).

Sign-off
--------

``signoff run signoff/corr_bank.toml --release`` (18:34 to 18:40)::

  SIGNOFF PASS corr_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/yoke_otdr.toml --release`` (18:40 to 19:02)::

  SIGNOFF PASS yoke_otdr: 31 passed; not applicable: frozen, rebuilt, faults

The bank's run within ``make signoff`` read lock as not applicable, because the locked limits were
not beside that checkout when it ran; they were from 17:30 on, and lock passed in the top's runs and
in both release runs. A ``--record`` run of the top on the same build (its own ``--out``, started
at 18:40 beside the release run, ended 19:27 with ``SIGNOFF PASS yoke_otdr: 30 passed``) wrote
runs/signoff.csv.

Figures of the top's sign-off run:

=====================================  ==========================================================
item                                   figure
=====================================  ==========================================================
setup, slow                            +0.016 ns ``func_on``, ``func_off`` (corr_busy into the
                                       enable of _33177__clone_1), +2.367 ns ``scan_shift``
hold                                   +0.220 ns slow, +0.076 ns fast (averager SRAM 2 A_ADDR[2])
output hold                            +0.089 ns at fast (scan_out[17])
electrical                             every pin within its limit (28 items)
clock slew, port skew                  65.4 ps (limit 150), 0.186 ns (limit 0.5)
IR drop                                VDD_AON 0.283%, VSS 0.623%, VDD_COR 0.084% (limit 1.0%)
power                                  72.34 mW at typical on the workload
cells, cell area, wire                 28,974 placed, 520,375 um2, 2,904,944 um, 0 DRC
=====================================  ==========================================================

Own checks
----------

All in the release build, each with its failing case where it has one::

  RESET X PASS                      (17:38; case: "the reset simulation caught the register without reset")
  FLOORPLAN CHECK PASS              (case: "check_floorplan caught the moved pin")
  SCAN PASS                         (17:43; case: "the scan simulation caught the cut chain and the bank reset")
  UPF PASS: supplies and clamps match upf/yoke_otdr.upf   (160 clamp inputs on 28 enable nets; case caught)
  POWER SIM PASS                    (banks from RTL, 18:06; case: "the power simulation caught the open clamp")
  electrical case: the reader stopped on the bad line
  FLAT TIMING PASS                  (every mode at slow and fast; setup +0.016 ns, hold +0.031 ns slow,
                                     +0.055 ns fast; both cases failed as they must)
  POWER SIM PASS                    (banks as their final netlist, 17:38 to 20:02, 8,622 s:
                                     2048 of 2048 first-trace bins match the model; 3928 VDD_AON
                                     state cells watched, 0 went unknown)

Not run or left out
-------------------

- DRC density was not checked by sign-off (its note), and the SRAMs and the bank are black boxes in
  the top's DRC and LVS, the bank having passed its own.
- The RTL comparison held ``scan_en`` and ``test_mode`` at 0, and 16 of 13,313 compare points rest
  on 20,000 random cycles rather than a proof (the check's notes).
- Power comes from a run without cell delays, so glitch power is left out.
- The bank netlist simulation ran once more on the same two netlists in the build of the ECO rerun
  (15:57 to 18:17, 8,410 s), also passing.

Repeat from a clean checkout of 44da588
---------------------------------------

Because the release build moved from ca9994b to 43d8eee half way, the whole build was repeated in
one pass from a clean clone of 44da588 (main after the release; its changes since 43d8eee are the
DEF and SPEF rules of 93e9a0d and records), with the locked limits beside the checkout from the
start. ``make -j2 signoff THREADS=10 CHECK_JOBS=4`` began at 20:33:57 on 2026-12-25.

=======================================  =====================================
step                                     ended
=======================================  =====================================
bank final views                         20:52
bank sign-off run in make signoff        21:02 (PASS, 29 passed)
top routed database                      22:30 (1 h 56 min)
ECO rounds, top final views              22:58
top sign-off run in make signoff         23:30 (PASS, 31 passed)
``make handoff``                         23:33 (manifest names 44da588)
flat timing and its cases                23:46
bank netlist simulation                  01:02 on 2026-12-26 (PASS, 7,406 s from
                                         22:59)
``make signoff``                         01:02 (exit status 0, 4 h 29 min after
                                         the build began)
=======================================  =====================================

``signoff run signoff/corr_bank.toml --release`` (23:33 to 23:38, own ``--out``)::

  SIGNOFF PASS corr_bank: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/yoke_otdr.toml --release`` (23:38 to 23:54, own ``--out``)::

  SIGNOFF PASS yoke_otdr: 31 passed; not applicable: frozen, rebuilt, faults

Every figure in both levels' ``report.json`` equals that of the 43d8eee build but the RTL
simulation's run time, and both final netlists equal it byte for byte (MD5 27c0fcb7... top,
b09adf98... bank). The own checks gave the same lines as above: ``RESET X PASS``,
``FLOORPLAN CHECK PASS``, ``SCAN PASS``, ``UPF PASS``, ``POWER SIM PASS`` with the banks from RTL
(1,284 s), the electrical case, and ``FLAT TIMING PASS`` in every mode (setup +0.016 ns, hold
+0.031 ns slow and +0.055 ns fast), each case failing as it must. The bank netlist simulation
passed again, every first-trace bin matching the model and none of the 3,928 ``VDD_AON`` state
cells going unknown. The locked limits were beside this checkout from the start, and lock passed
in the sign-off runs within ``make signoff`` and in both release runs.

Runs
====

Each row is one flow run at the commit named in its record. Slack is in ns at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty; hold is the worst of the slow and fast
corners. Clocks are ideal before the clock tree, so placed hold figures are estimates. Overflow and
DRC counts come from routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - `first_synthesis`_
     - corr_bank, 32 lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 351,193
   * - `first_synthesis`_
     - corr_bank, 24 lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 274,862
   * - `corr_bank_placed`_
     - corr_bank
     - detailed placement
     - +1.169
     - 0
     - +0.093
     - not run
     - not run
     - 343,988
   * - `corr_bank_routed`_
     - corr_bank
     - routed, GDS, SIGNOFF PASS
     - +1.172
     - 0
     - +0.043
     - 0
     - 0
     - 360,539
   * - `yoke_otdr_placed`_
     - yoke_otdr
     - detailed placement
     - -0.174
     - -1.344
     - -0.525
     - not run
     - not run
     - 424,254
   * - `yoke_otdr_placed`_ (canceller feed fixed)
     - yoke_otdr
     - detailed placement
     - -0.109
     - -0.441
     - -0.507
     - not run
     - not run
     - 423,194

   * - `corr_bank_widened`_
     - corr_bank, 1,205.76 um
     - routed, GDS, SIGNOFF PASS
     - +1.064
     - 0
     - +0.048
     - 0
     - 0
     - 359,763
   * - `yoke_otdr_clock_tree`_ (func_on, placement estimates)
     - yoke_otdr
     - clock tree and repair
     - +0.042
     - 0
     - -0.075
     - not run
     - not run
     - 
   * - `yoke_otdr_routing`_ (flow mode, global route)
     - yoke_otdr
     - detailed routing, antenna rounds unfinished
     - -2.328
     - -710.4
     - -0.904
     - 0
     - 0 before antenna repair
     - 
   * - `yoke_otdr_first_signoff`_ (bank rerouted)
     - corr_bank
     - routed, GDS, SIGNOFF PASS
     - +1.061
     - 0
     - +0.048
     - 0
     - 0
     - 359,752
   * - `yoke_otdr_first_signoff`_ (sign-off, ``func_on``)
     - yoke_otdr
     - routed, GDS, first whole sign-off run (SIGNOFF FAIL)
     - -6.914
     - -430.3
     - -0.613
     - 0
     - 0 (DRC passes; 159 antenna nets)
     - 489,189

   * - `yoke_otdr_closure`_ (bank rebuilt, names kept)
     - corr_bank
     - routed, GDS, SIGNOFF PASS
     - +1.130
     - 0
     - +0.055
     - 0
     - 0
     - 359,904
   * - `yoke_otdr_closure`_ (``grt`` stage, ``func_on`` before repair)
     - yoke_otdr
     - global route
     - -3.791
     - -242.8
     - -0.496
     - 0
     - not run
     - 
   * - `yoke_otdr_closure`_ (``grt`` stage after repair)
     - yoke_otdr
     - global route, repaired
     - -0.266
     - -6.7
     - -0.083
     - 0
     - not run
     - 
   * - `yoke_otdr_closure`_ (sign-off on the routed database, ``func_on``)
     - yoke_otdr
     - routed, two antenna rounds, no ECO
     - -1.600
     - -32.1
     - -0.083
     - 0
     - 0 (DRC not run; 1 antenna net)
     - 534,081
   * - `yoke_otdr_channels`_ (``grt`` stage, cells held, two rounds)
     - yoke_otdr
     - global route, repaired
     - -0.015
     - -0.015
     - +0.050
     - 0
     - not run
     - 
   * - `yoke_otdr_channels`_ (sign-off on the ECO database, ``func_on``)
     - yoke_otdr
     - routed, ECO
     - -1.047
     - -1.176
     - +0.068
     - 0
     - 0 route violations; DRC decks see the record
     - 
   * - `yoke_otdr_channels`_ (435c078, ``grt`` before repair)
     - yoke_otdr
     - global route
     - -3.725
     - -376.3
     - -1.214
     - 0
     - not run
     - 
   * - `yoke_otdr_grid_edges`_ (05ccb1a, tree stage, flow mode)
     - yoke_otdr
     - clock tree
     - +0.065
     - 0
     - +0.034
     - 
     - 
     - 
   * - `yoke_otdr_grid_edges`_ (ECO trial with repair_design on the routed aff7534)
     - yoke_otdr
     - ECO
     - -1.477
     - 
     - +0.068
     - 
     - 0
     - 
   * - `yoke_otdr_wire_calibration`_ (bdf4e0b, global route before repair, scaled wires)
     - yoke_otdr
     - global route
     - -4.015
     - -1,130.1
     - -1.264
     - 0
     - 
     - 
   * - `yoke_otdr_wire_calibration`_ (bdf4e0b, first repair round; stopped by GRT-0232 in its hold repair)
     - yoke_otdr
     - global route
     - -0.782
     - -129.1
     - not reached
     - 0
     - 
     - 
   * - `yoke_otdr_wire_calibration`_ (748ad94, global route after both repair rounds, hold not repaired)
     - yoke_otdr
     - global route
     - -0.720
     - -37.6
     - -1.264
     - 0
     - 
     - 
   * - `yoke_otdr_wire_calibration`_ (748ad94, detailed route before antenna rounds)
     - yoke_otdr
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `yoke_otdr_wire_calibration`_ (748ad94, ECO stage timing after its repair, every mode, before its reroute)
     - yoke_otdr
     - ECO
     - +0.076
     - 0
     - +0.080
     - 
     - 
     - 
   * - `yoke_otdr_wire_calibration`_ (trial without cells in the right margin, global route before repair)
     - yoke_otdr
     - global route
     - -4.754
     - 
     - -1.220
     - 0
     - 
     - 
   * - `yoke_otdr_eco_electrical`_ (ECO trial with the electrical repair on the routed 748ad94, before its reroute)
     - yoke_otdr
     - ECO
     - +0.115
     - 0
     - +0.080
     - 
     - 
     - 
   * - `yoke_otdr_eco_electrical`_ (the same ECO trial, rerouted and extracted)
     - yoke_otdr
     - ECO
     - -0.942
     - -3.2
     - -0.036
     - 
     - 0
     - 
   * - `yoke_otdr_clamps_routed`_ (a849699, global route after both repair rounds)
     - yoke_otdr
     - global route
     - -1.306
     - -86.5
     - -1.991
     - 0
     - 
     - 
   * - `yoke_otdr_clamps_routed`_ (a849699, routed and extracted, before the ECO)
     - yoke_otdr
     - detailed route
     - -0.715
     - -7.9
     - -0.273
     - 
     - 0
     - 
   * - `yoke_otdr_clamps_routed`_ (a849699, final top after the ECO, release run)
     - yoke_otdr
     - ECO, sign-off
     - -4.623
     - -39.8
     - -0.150
     - 
     - 0
     - 529,180

   * - `yoke_otdr_eco2_trial`_ (second ECO round on the final top of a849699, rerouted and extracted)
     - yoke_otdr
     - ECO
     - -0.514
     - 
     - +0.044
     - 
     - 0
     - 
   * - `yoke_otdr_clamp_loads`_ (01c3831, global route after both repair rounds)
     - yoke_otdr
     - global route
     - -0.274
     - -1.2
     - -0.675
     - 0
     - 
     - 
   * - `yoke_otdr_clamp_loads`_ (dc5bd30, routed and extracted, before the ECO)
     - yoke_otdr
     - detailed route
     - -1.295
     - -20.4
     - -0.433
     - 
     - 0
     - 
   * - `yoke_otdr_clock_regions`_ (ef83869, global route after both repair rounds)
     - yoke_otdr
     - global route
     - -1.833
     - -142.8
     - -0.891
     - 0
     - 
     - 
   * - `yoke_otdr_clock_regions`_ (ef83869, routed and extracted, before the ECO)
     - yoke_otdr
     - detailed route
     - -0.679
     - -6.6
     - -0.419
     - 
     - 0
     - 
   * - `yoke_otdr_clock_regions`_ (ef83869, final top after both ECO rounds, whole recorded sign-off run)
     - yoke_otdr
     - sign-off
     - +0.028
     - 0
     - +0.064
     - 
     - 0
     - 520,259
   * - `yoke_otdr_macro_slew`_ (6b5244d, ECO rerun on ef83869's routed top, ``--only slack,electrical``)
     - yoke_otdr
     - ECO, second round
     - +0.016
     - 0
     - +0.076
     - 
     - 0
     - 
   * - `release_1_0`_ (43d8eee, clean checkout, ``corr_bank`` sign-off run)
     - corr_bank
     - sign-off
     - +1.130
     - 0
     - +0.055
     - 
     - 0
     - 359,904
   * - `release_1_0`_ (43d8eee, clean checkout, ``yoke_otdr`` sign-off run)
     - yoke_otdr
     - sign-off
     - +0.016
     - 0
     - +0.076
     - 
     - 0
     - 520,375
   * - `yoke_otdr_grt_detours`_ (43d8eee, release build's global route read net by net)
     - yoke_otdr
     - global route
     - -1.833
     - -142.8
     - -0.891
     - 0
     - 
     - 
   * - `spare_cells`_ (f7c3a96 with spare cells, ``corr_bank`` sign-off run)
     - corr_bank
     - routed, GDS, SIGNOFF PASS
     - +1.078
     - 0
     - +0.055
     - 0
     - 0
     - 363,557
   * - `yoke_otdr_spine`_ (54f3ea7, spine of 320 um, global route after its repair)
     - yoke_otdr
     - global route
     - +0.151
     - 0
     - -0.053
     - 0
     - 
     - 
   * - `yoke_otdr_spine`_ (54f3ea7, spine of 320 um, after both ECO rounds)
     - yoke_otdr
     - ECO, flow's own timing
     - +0.098
     - 0
     - +0.079
     - 0
     - 0
     - 510,496
   * - `release_1_1_development`_ (32aa5e0, D3, ``yoke_otdr`` sign-off run, failed electrical on one pin)
     - yoke_otdr
     - ECO, GDS, SIGNOFF FAIL
     - +0.537
     - 0
     - +0.070
     - 0
     - 0
     - 516,805
   * - `release_1_1_development`_ (94c4ce6, D4, ``yoke_otdr`` sign-off run, recorded)
     - yoke_otdr
     - ECO, GDS, SIGNOFF PASS
     - +0.538
     - 0
     - +0.070
     - 0
     - 0
     - 516,835
   * - `yoke_otdr_pass_ir`_ (0bb173f, placed tops in scratch folders, TopMetal1 20 and 30 um)
     - yoke_otdr
     - placement, grid analysis at pass power
     -
     -
     -
     -
     -
     -
   * - `release_1_2`_ (``corr_bank`` sign-off run at pass power, recorded)
     - corr_bank
     - GDS, SIGNOFF PASS
     - +1.078
     - 0
     - +0.055
     - 0
     - 0
     - 363,557
   * - `release_1_2`_ (2c36c7d, global route after its repair)
     - yoke_otdr
     - global route
     - +0.117
     - 0
     -
     - 0
     -
     -
   * - `release_1_2`_ (2c36c7d, routed, before the ECO)
     - yoke_otdr
     - detailed route
     - -0.583
     - -8.359
     - -0.014
     - 0
     - 0
     -
   * - `release_1_2`_ (2c36c7d, eco2 database, ``yoke_otdr`` sign-off run)
     - yoke_otdr
     - ECO, GDS, FAIL drc (12 Metal5 markers)
     - +0.533
     - 0
     - +0.076
     - 0
     - 12
     - 519,595
   * - `release_1_2`_ (6f8baf7, padfill database, ``yoke_otdr`` sign-off run, recorded)
     - yoke_otdr
     - rail pads, GDS, SIGNOFF PASS
     - +0.533
     - 0
     - +0.076
     - 0
     - 0
     - 519,595
   * - `release_1_2_signoff`_ (2ea14d6, clean checkout, ``corr_bank`` sign-off run)
     - corr_bank
     - GDS, SIGNOFF PASS
     - +1.078
     - 0
     - +0.055
     - 0
     - 0
     - 363,557
   * - `release_1_2_signoff`_ (2ea14d6, clean checkout, global route)
     - yoke_otdr
     - global route
     - +0.117
     - 0
     -
     - 0
     -
     -
   * - `release_1_2_signoff`_ (2ea14d6, clean checkout, routed, before the ECO)
     - yoke_otdr
     - detailed route
     - -0.583
     - -8.359
     - -0.014
     - 0
     - 0
     -
   * - `release_1_2_signoff`_ (2ea14d6, clean checkout, ``yoke_otdr`` sign-off run)
     - yoke_otdr
     - rail pads, GDS, SIGNOFF PASS
     - +0.533
     - 0
     - +0.076
     - 0
     - 0
     - 519,595

.. _first_synthesis: first_synthesis.rst
.. _yoke_otdr_macro_slew: yoke_otdr_macro_slew.rst
.. _release_1_0: release_1_0.rst
.. _yoke_otdr_grt_detours: yoke_otdr_grt_detours.rst
.. _yoke_otdr_clamp_loads: yoke_otdr_clamp_loads.rst
.. _yoke_otdr_clock_regions: yoke_otdr_clock_regions.rst
.. _yoke_otdr_eco2_trial: yoke_otdr_eco2_trial.rst
.. _yoke_otdr_clamps_routed: yoke_otdr_clamps_routed.rst
.. _yoke_otdr_eco_electrical: yoke_otdr_eco_electrical.rst
.. _yoke_otdr_wire_calibration: yoke_otdr_wire_calibration.rst
.. _yoke_otdr_grid_edges: yoke_otdr_grid_edges.rst
.. _yoke_otdr_closure: yoke_otdr_closure.rst
.. _yoke_otdr_channels: yoke_otdr_channels.rst
.. _corr_bank_widened: corr_bank_widened.rst
.. _yoke_otdr_clock_tree: yoke_otdr_clock_tree.rst
.. _yoke_otdr_routing: yoke_otdr_routing.rst
.. _yoke_otdr_first_signoff: yoke_otdr_first_signoff.rst
.. _corr_bank_placed: corr_bank_placed.rst
.. _yoke_otdr_placed: yoke_otdr_placed.rst
.. _corr_bank_routed: corr_bank_routed.rst
.. _spare_cells: spare_cells.rst
.. _yoke_otdr_spine: yoke_otdr_spine.rst
.. _release_1_1_development: release_1_1_development.rst
.. _yoke_otdr_pass_ir: yoke_otdr_pass_ir.rst
.. _release_1_2: release_1_2.rst
.. _release_1_2_signoff: release_1_2_signoff.rst

# Yoke-OTDR

Yoke-OTDR is the embedded OTDR correlation processor of a 10G PON line-terminal transceiver, in IHP
SG13G2 at 115 MHz. It takes a 10-bit backscatter sample and an 8-bit data-pattern word every eight
core cycles, removes the data-pattern crosstalk with a 16-tap LMS canceller, emits one probe chip of a
Golay code pair per sample, averages the cleaned samples by code phase in four SRAMs, and correlates
the averages in four copies of the hardened partition `corr_bank` (24 lanes each) on the switched
supply `VDD_COR`. Results accumulate in a 2,048-bin trace that the host reads over a 32-bit AHB-Lite
slave on its own 100 MHz clock. The top level `yoke_otdr` holds nine SRAMs and everything else on
`VDD_AON`.

![Routed yoke_otdr, release 1.2, cells by unit](runs/yoke_otdr_routed.png)

Release 1.2 is on main. It repairs eight RTL defects found against the interface and AMBA AHB-Lite
(the canceller's update, a sample strobe against ABORT, the end of averaging and of a clear in
STATUS, HREADYOUT during hresetn, and the power-loss and core-reset crossings), judges static IR
drop at the power of a correlation pass as the specification asks, with TopMetal1 straps of 30 um
in the top, and closes gaps in the documents (runs/release_1_2.rst). The design on main is signed
off: `make signoff` on a clean checkout of 2ea14d6 rebuilt both levels from RTL to GDS and gave
SIGNOFF PASS at both, and every own check passed (runs/release_1_2_signoff.rst). Later commits
change documents and records only. Four targets that release 1.1 set itself are still missed, and
are listed under Closed and open.

Release 1.0 is commit 43d8eee (runs/release_1_0.rst). Release 1.1 (the 320 um spine, spare cells
and the global-route stage's verdict) had development builds only (runs/release_1_1_development.rst),
and its flow is the one that release 1.2 was built with.

## Targets and results

Every figure comes from `make signoff` on a clean checkout of 2ea14d6 (runs/release_1_2_signoff.rst):
the sign-off runs of both levels within it (SIGNOFF PASS, 29 and 31 checks), flat timing and the
own checks on the final netlists, unless a row names another run. The earlier release 1.2 build
gave the same figures.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup uncertainty 0.26 ns | corr_bank +1.078 ns; yoke_otdr +0.533 ns in `func_on` and `func_off`, +3.592 ns in `scan_shift` | sign-off runs, `make signoff` of 2ea14d6 |
| Hold, slow and fast corners | 0.05 ns uncertainty | corr_bank +0.055 ns; yoke_otdr +0.076 ns at fast and +0.239 ns at slow; across both levels +0.055 ns at slow and +0.058 ns at fast, setup +0.533 ns, every mode passing | sign-off runs and `make check-flat-timing`, `make signoff` of 2ea14d6 |
| Slew, capacitance, fanout | the kit's and the macros' limits | every pin within its limit at both levels, in every mode and corner | sign-off runs, `make signoff` of 2ea14d6 |
| Trace time | at most 46,464 cycles | 45,270 cycles at 24 lanes (22 passes) | bench run `test=workload` in the sign-off runs |
| I/O budgets (3.5 in, 3.9 out, 5.0 AHB) | in the SDC from the mean clock arrival | sdc, constrained and exceptions pass in every mode; port skew 0.176 ns at most (limit 0.5) | top sign-off run, `make signoff` of 2ea14d6 |
| Partition utilization | 58% | 58.0% routed | bank sign-off run, `make signoff` of 2ea14d6 |
| Channels between partitions | at most 30 um | 29.86 um | runs/yoke_otdr_placed.rst |
| Outline | bank 1,205.76 x 530 um, top 2,500 x 2,209.58 um | both at their outline (goals pass) | sign-off runs, `make signoff` of 2ea14d6 |
| Static IR drop | 2% at 1.25 x the power of a correlation pass with trace readout (0.6% bank, 1.0% top) | every rail within its share at both levels, see below | sign-off runs, `make signoff` of 2ea14d6 |
| Unclamped partition outputs | zero | zero (`make check-upf`: 160 clamp inputs on 27 enable nets); the check fails on its case | `make check-upf`, `make signoff` of 2ea14d6 |
| Netlist power simulation with `VDD_COR` off | no `VDD_AON` flop unknown, first trace matches | passes with the banks from RTL and with the banks as their final netlist (3,989 `VDD_AON` state cells watched, 0 unknown, 2,048 of 2,048 first-trace bins matching) | `make check-power-sim`, `make check-power-sim-banks`, `make signoff` of 2ea14d6 |
| Scan shift at 25 MHz, no chain across domains | every chain flushed, `cor_pwr_req` and bank resets steady | passes on the final netlists; crossings pass | `make check-scan`, top sign-off run, `make signoff` of 2ea14d6 |
| Memory BIST for all nine macros on the final netlist | every macro flagged by its own fault | `mbist_fault` passes in the final-netlist bench | gatesim in the top sign-off run, `make signoff` of 2ea14d6 |
| Cells | bank 28,000, top 30,000 locked | bank 18,520; top own logic 20,598 at synthesis, 28,906 placed with tree, repair, ECO and spare cells | sign-off runs, `make signoff` of 2ea14d6 |
| Power | a correlation pass with trace readout | 136.58 mW at the typical corner (clock 18.87 mW), the four banks at 25.94 mW each included | top sign-off run, `make signoff` of 2ea14d6 |

Static IR drop at the power of a correlation pass, with each rail fed at its pins:

| Rail | corr_bank (limit 0.6%) | yoke_otdr (limit 1.0%) | Sum | Sum at 1.25 x power |
|---|---|---|---|---|
| `VDD_COR` | 0.075% | 0.21% | 0.29% | 0.36% |
| `VSS` | 0.094% | 0.854% | 0.95% | 1.19% |
| `VDD_AON` | none | 0.22% | 0.22% | 0.28% |

Drop scales with current, so the sums at 1.25 times the power are 1.25 times those measured. A
bank cell sees `VDD_COR` and `VSS`, 1.54% in all at 1.25 times the power; a top cell sees `VDD_AON`
and `VSS`, 1.34%. With the top's TopMetal1 straps of release 1.1 (20 um), OpenROAD's grid analysis
put the top's `VSS` about 1.5 times higher (runs/yoke_otdr_pass_ir.rst), which is why they are now
30 um wide.

## Release 1.1 targets

Release 1.1's figures come from its last development build (runs/release_1_1_development.rst, D4
on 94c4ce6), and release 1.0's from its release build and the rebuild of its databases
(runs/release_1_0_baseline.rst). Release 1.2 ran the same flow with the repaired RTL and wider
TopMetal1 straps (runs/release_1_2.rst), and `make signoff` of 2ea14d6 gave the same figures
(runs/release_1_2_signoff.rst).

| Target of release 1.1 | Release 1.0 | Release 1.1 development | Release 1.2, `make signoff` of 2ea14d6 | Status |
|---|---|---|---|---|
| Global-route stage: setup within 0.1 ns of met in every scene, no slew or capacitance miss | -1.833 ns, 38 rows over a limit | +0.135 ns, none | +0.117 ns, none | met |
| Routed database before the ECO: setup within 0.1 ns of met, no slew or capacitance miss | -0.679 ns, 19 nets | +0.511 ns, 4 nets | -0.583 ns, 7 pins | missed; one ECO round closes it |
| Top setup at sign-off, slow corner, `func_on` and `func_off`: at least +0.10 ns | +0.016 ns | +0.538 ns | +0.533 ns | met |
| Hold at both corners: at least 0 | +0.076 ns | +0.070 ns (fast) | +0.076 ns (fast) | met |
| Flat timing across both levels: setup at least +0.10 ns in every mode, hold at least 0 | +0.016 / +0.031 ns | +0.538 / +0.040 ns | +0.533 / +0.055 ns, every mode passing | met |
| Repair and ECO cells after synthesis: at most half of release 1.0's | 3,428 | 2,691 | 2,884 | missed |
| Top final cells, spares apart: below release 1.0's | 28,974 | 28,195 (and 364 spare cells) | 28,542 (and 364 spare cells) | met |
| Top power on the workload: below release 1.0's | 72.34 mW | 72.48 mW | not measured (sign-off now takes the correlation pass) | open |
| Spare cells, about 1% of each level, bank utilization 58% within one point | none | 231 gates in the bank at 58.0%, 286 in the top | the same | met |
| Spine: at most about 85% of capacity in every routing cell, no net detoured by congestion | 2,129 Metal2 cells over 85%, 78 nets | 2,597 of twice as many cells, 6 nets | 2,959 Metal2 cells, 2 nets | missed |

## Closed and open

Closed: specification and interface (doc/), bit-exact model (model/), the RTL with the repairs of
release 1.2, the self-checking bench (twelve runs, all passing on RTL and on the final netlist of
the top, `mbist_fault` planting a stuck read bit in each macro) and the skew bench for the two
asynchronous crossings that a zero-delay run cannot show (`make check-skew`, in CI), coverage,
mutants, the constraints for `func_on`, `func_off` and `scan_shift`, the UPF, and both levels
through GDS. `make signoff` on a clean checkout of 2ea14d6 gave SIGNOFF PASS at both levels (29
checks for the bank, 31 for the top), and `--release` runs on its build passed as well. The own
checks pass on its final netlists: `check-upf`, `check-scan`, `check-reset-x`, `check-power-sim`,
`check-power-sim-banks` (85 minutes), `check-floorplan` and `check-flat-timing`, each failing on
its case, `check-electrical-case` and `report-spares`. Four of the six mutants that survive the
benches (1, 20, 102 and 111) are proved unobservable by k-induction on the smallest group of units
that masks each (`make check-mutant-proofs`, in CI, with a caught mutant as its failing case), two
of them under stated assumptions on the AHB-Lite reset rule and on the bridge's request spacing
(runs/mutant_proofs.rst). signoff/pending lists the release 1.1 targets that release 1.2 still
misses, as the project's own items with their figures.

Open:
- mutant survivor 28 (the code store's run flag set at a stop) is argued unobservable at the
  ports, not proved. Its proof on the sequencer, code store, broadcast and four banks stayed
  undecided by k-induction and by PDR in 900 s (runs/mutant_proofs.rst);
- mutant survivor 115 (the clamp enable without its set by the clamp's power-good) is argued
  unobservable at the ports, because only a correlation reads the clamped results and a loss
  during one sets `TRACE_INVALID`. It has no bench run and no proof (runs/mutant_proofs.rst);
- the pdn stage's own check of rail stacks against the SRAM straps looks only at stacks that keep
  their TopVia1. With the 30 um straps it missed six Metal5 gaps, which the rail-pad stage after
  the ECO now fills (runs/release_1_2.rst); the check itself is unchanged;
- the bench leaves out part (a) of the canceller's rounding case (convergence from zero over a full
  average of 8,192 samples), because it alone would take about 4 s of the bench's 40 s;
- `make report-cell-origin` counts the spare cells among the repair cells unless it is given
  `CELL_ORIGIN_SPARES='spare_*'`;
- targets of release 1.1 still missed in release 1.2, each with its cause in the records:
  the repair and ECO cells (2,884 against at most 1,714; the kit's fanout limit of 8 alone asks for
  about 1,080 buffers at global placement), the routed database before the ECO (-0.583 ns and 7
  pins up to 1.20 times a limit, from nets of the trace accumulator that detailed routing
  lengthened), the spine's Metal2 (2,959 routing cells over 85% of capacity) and 2 nets detoured by
  congestion at global route. The top's power over the whole workload is no longer measured, since
  sign-off now takes the correlation pass.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog (own netlist simulations), sby with yosys-smtbmc and Yices (mutant
proofs), KLayout with its Python module, Python 3.11 or later, GNU make, and the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (function checks with coverage and mutants on both levels, the skew bench, the proofs of four surviving mutants and their case, the bank through global placement with its floorplan check and that check's failing case, the ECO's electrical report reader on its case, early constraint checks on both levels) |
| `make -j2 signoff THREADS=8 CHECK_JOBS=4` | both levels from RTL to GDS and views, `signoff run` on the bank and then the top, `make handoff`, and the project's own checks with their failing cases; with `-j2` the netlist checks (`CHECK_JOBS` at a time) run beside the sign-off runs. The run on 2ea14d6 took 1 h 30 min to the top's routed database, 3 h 01 min to the end of flat timing, and 3 h 28 min in all, the bank netlist simulation (85 min) being last (runs/release_1_2_signoff.rst) |
| `make bank-place bank-route bank-gds bank-final-views` | corr_bank through placement, clock tree, routing and GDS, with its final netlist and views |
| `make top-place top-cts top-grt top-route top-eco top-gds top-final-views` | yoke_otdr on the routed bank's views: placement, clock tree, repair on global routes, routing with antenna rounds, the ECO stage in two rounds (eco, then eco2 on its output), GDS and views |
| `make check-floorplan check-upf` | the floorplan and scan check of the bank, the UPF and clamp check of the routed top |
| `make check-scan check-reset-x check-power-sim check-power-sim-banks check-flat-timing` | scan shift through every chain, four-state reset, netlist power simulation (with the banks from RTL, and as their final netlist, about 2 h 24 min), flat timing across both levels (each has a `-case` target that must fail) |
| `tb/run_bench.sh` | the bench's runs in Verilator, outside `signoff` |
| `make check-skew` | the skew bench (tb/yoke_otdr_skew_tb.sv): one flop of the power controller or the AHB slave held at the edge after an asynchronous change, for the power-loss and core-reset crossings (in CI) |
| `make report-grid-ir` | OpenROAD's static grid analysis of a placed top with set bank and cell powers (`GRID_IR_BANK_MW`, `GRID_IR_TOP_MW`), to compare grids before routing; it reads high against sign-off (runs/yoke_otdr_pass_ir.rst) |
| `make check-mutant-proofs check-mutant-proofs-case` | the proofs of survivors 1, 20, 102 and 111 (about 80 s), and a caught mutant that must fail |
| `make report-spares` | each level's spare cells with master, place and supply in build/corr_bank/reports/spares.txt and build/yoke_otdr/reports/spares.txt, failing where the groups, their mix, ties, supply or hold differ from the plan (*Yoke-OTDR integration notes*, Spare cells) |
| `make report-grt-detours` | global-route guide length, half perimeter and routed capacitance of each net left over a limit at the global-route stage, and the vertical guides across the spine, from a built top |
| `make report-grt-floorplan` | demand against the global router's own capacity by floorplan region, and guide length against the shortest path for every net, from a built top's global-route database (`GRT_FLOORPLAN_DB=` for another) |
| `make report-cell-origin report-cell-origin-bank` | cells added, removed and resized at each stage by kind, tied out to the final database, with the repair and ECO cells counted together |
| `make report-power-groups` | power of the clock network, the banks, the SRAMs and the top's logic and wires, from the last sign-off runs' figures |
| `make top-grt GRT_STOP_ON_MISS=1` | a trial that stops when the global-route stage misses its criterion for detailed routing (setup within 0.1 ns of met in every scene, no slew or capacitance miss); without it the stage prints its verdict and make goes on |
| `make report-congestion-map` | a map of wires against free tracks per routing cell on Metal2 and Metal4 at the global-route stage (build/yoke_otdr/reports/congestion_map.png), with the spine's highest figures, from a built top |

The averager SRAMs are `RM_IHPSG13_1P_512x64_c2_bm_bist`, of which 48 bits are used, because the kit
has no 512x48 macro.

## Hand-off views

`make handoff` (run by `make signoff` after both sign-off runs) writes each level's views from its
final database into build/handoff/corr_bank/ and build/handoff/yoke_otdr/:

| View | Files |
|---|---|
| GDS | NAME.gds, merged with the kit's cells and SRAMs |
| Abstract | NAME.lef (the top's L outline on OVERLAP) |
| Netlists | NAME.v, and NAME.pg.v with `VDD_AON`, `VDD_COR` and `VSS` |
| Liberty and SPEF | NAME_{slow,typ,fast}.lib and .spef |
| SDC | NAME_MODE.sdc (`func_on`, `func_off`, `scan_shift`; the bank `func_on` and `scan_shift`) |
| UPF | yoke_otdr.upf |

build/handoff/manifest.txt names the commit that the views were written from and a digest of each
view. In release 1.2's `make signoff` the manifest names 2ea14d6. How to read the views is in
doc/integration.rst. The copy compares no dates, so a view left stale by a stage run by hand
outside make is not caught.

## Release

Release 1.2 is commit 2ea14d6. `make -j2 signoff THREADS=8 CHECK_JOBS=4` on a clean checkout with
an empty build folder rebuilt both levels from RTL to GDS, ECO rounds included, from 03:34 to
07:02 on 2026-12-27, with exit status 0 (runs/release_1_2_signoff.rst). Its figures and final
netlists equal those of the first release 1.2 build, which was put together from separate make
targets (runs/release_1_2.rst).

| Level | `make signoff` | `--release` on the same build | Open items |
|---|---|---|---|
| corr_bank | SIGNOFF PASS, 29 passed (03:54 to 04:02) | SIGNOFF PASS, 29 passed (06:15 to 06:32) | none |
| yoke_otdr | SIGNOFF PASS, 31 passed (05:37 to 06:12) | SIGNOFF PASS, 31 passed (06:15 to 06:44) | none of the command's; the release 1.1 targets in signoff/pending |

Own checks in the same run: `check-reset-x`, `check-floorplan`, `check-scan`, `check-upf`,
`check-power-sim` and `check-flat-timing` pass and each fails on its case, `check-electrical-case`
and `report-spares` pass, and `check-power-sim-banks` passes in 85 minutes (05:37 to 07:02), every
first-trace bin matching the model and no `VDD_AON` state cell going unknown.

Release 1.0 is commit 43d8eee, built by `make -j2 signoff THREADS=10` from a clean checkout with an
empty build folder on 2026-12-25, followed by `make handoff` and the two release runs
(runs/release_1_0.rst). The build began at ca9994b and moved to 43d8eee once the top was routed.
The commits between them change only the ECO stage, the GDS rules and the order of the own checks,
and make's content stamps found every stage up to routing unchanged, so each database of the
release comes from 43d8eee.

| Level | Verdict (`--release`) | Open items |
|---|---|---|
| corr_bank | SIGNOFF PASS, 29 passed (18:34 to 18:40) | none |
| yoke_otdr | SIGNOFF PASS, 31 passed (18:40 to 19:02) | none |

Own checks in the release build: `check-reset-x`, `check-floorplan`, `check-scan`, `check-upf`,
`check-power-sim` and `check-flat-timing` pass and each fails on its case, `check-electrical-case`
passes, and `check-power-sim-banks` (the banks as their final netlist) passes in 8,622 s (17:38 to
20:02), every first-trace bin matching the model and no `VDD_AON` state cell going unknown.
`make signoff` ended at 20:02 with exit status 0, 5 h 11 min after the build began.

The build was repeated in one pass from a clean checkout of 44da588, whose changes since 43d8eee
are how make dates a database's DEF and SPEF (93e9a0d) and records. It began at 20:34 on
2026-12-25, and `signoff run ... --release` gave SIGNOFF PASS for `corr_bank` (29 passed, 23:33 to
23:38) and `yoke_otdr` (31 passed, 23:38 to 23:54). Every figure and both final netlists equal
those of the 43d8eee build, and the own checks passed again (runs/release_1_0.rst, Repeat).
`check-power-sim-banks` passed in 7,406 s, and `make signoff` ended at 01:02 on 2026-12-26 with
exit status 0, 4 h 29 min after it began.

Commits after 44da588 add the proofs of four surviving mutants to CI (runs/mutant_proofs.rst), a
report of the global-route stage's detours (runs/yoke_otdr_grt_detours.rst), a prerequisite that
makes the top's GDS stamp read the bank's GDS after it is built (5a6c1ba), and a tidy-up of the
ECO's repair scripts whose rerun of both rounds gave the same DEF and reports (a528714,
runs/yoke_otdr_macro_slew.rst). None of them changes a database of the release.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, commands and their outcomes
- doc/design_review.rst: the review's failing cases and what covers each
- doc/integration.rst: notes for the chip team that places the block
- runs/: the run table and a record of each run that decided something

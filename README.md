# Yoke-OTDR

Yoke-OTDR is the embedded OTDR correlation processor of a 10G PON line-terminal transceiver, in IHP
SG13G2 at 115 MHz. It takes a 10-bit backscatter sample and an 8-bit data-pattern word every eight
core cycles, removes the data-pattern crosstalk with a 16-tap LMS canceller, emits one probe chip of a
Golay code pair per sample, averages the cleaned samples by code phase in four SRAMs, and correlates
the averages in four copies of the hardened partition `corr_bank` (24 lanes each) on the switched
supply `VDD_COR`. Results accumulate in a 2,048-bin trace that the host reads over a 32-bit AHB-Lite
slave on its own 100 MHz clock. The top level `yoke_otdr` holds nine SRAMs and everything else on
`VDD_AON`.

![Routed yoke_otdr](runs/yoke_otdr_routed.png)

The design is **not signed off**. `corr_bank` is routed to GDS and its whole `signoff run ...
--release` gives SIGNOFF PASS (29 checks) at an outline of 1,205.76 x 530 um, on the build of
dc040b0 (unchanged by content since). The top `yoke_otdr` was rebuilt from global placement with
the clamps beside their bank pins (45f34d8), routed, and closed by its ECO stage at commit
a849699 (runs/yoke_otdr_clamps_routed.rst). Its release run (`signoff run
signoff/yoke_otdr.toml --release`) passes 27 checks, among them DRC, LVS, the RTL comparison,
equivalence, the final-netlist bench, IR, power, routing, antennas, the grid, crossings and the
clocks, and ends SIGNOFF FAIL on:

- slack: setup -4.623 ns in `func_on` (29 endpoints) and -1.833 ns in `func_off`, hold
  -0.150 ns at fast (one endpoint). The ECO's hold cells on the nets from u_bank3's clamp gates
  to the trace accumulator's bank-3 capture registers, about 480 um away, drive that wire on an
  sg13g2_dlygate4sd3_1 (1,288 fF). The routed database before the ECO read -0.715 ns in the
  flow's own timing.
- electrical: 65 slew and 21 capacitance pins at slow, 36 of the slew pins on those nets;
- record: the recorded figures are those of the first sign-off run and no longer match;
- clocks: only the stale pending row, since removed (clock slew 101.7 ps against 150 ps at
  typical, port skew within 0.5 ns).

Since a849699 (runs/yoke_otdr_eco2_trial.rst, runs/yoke_otdr_clamp_loads.rst):

- each clamp's single load (the capture register or a placement buffer) stands beside its clamp
  after global placement (01c3831). In the rebuild from global placement, the global-route stage
  ended at setup -0.274 ns and hold -0.675 ns (a849699: -1.306 and -1.991 ns), with 139 slew
  pins left on its estimate, and the route finished with 0 violations and 0 nets over the
  antenna ratio once repair_antennas could put diodes on do-not-touch nets (dc5bd30). Routed and
  extracted, before the ECO, the sign-off modes read setup -1.295 ns (avg_busy into a cloned
  clock gate's enable) and hold -0.433 ns at 599 endpoints, most of them averager SRAM inputs.
  The ECO's first round then added 535 hold cells, which legalization moved up to 296 um; its
  detailed route took 1 h 36 min to reach 0 violations, and the reroute of its first antenna
  round still had 36 when the stage was stopped at 08:29. That build has no final database and
  no sign-off run;
- a second ECO round runs the same stage on the first round's output (c2263fb). Tried on the
  final top of a849699, it took setup from -4.623 to -0.514 ns and hold from -0.150 to +0.044 ns,
  with 19 slew pins left against 65; it is no sign-off run.

The ECO stage sizes the drivers of slew and capacitance misses on the routed parasitics since
5210d1c (runs/yoke_otdr_eco_electrical.rst): on the routed top of 748ad94 that took setup from
-2.343 to -0.821 ns before any timing repair. DRC passes since the grid keeps its rail stacks
off the SRAM grid (d44d2d9), first seen on the ECO trial's layout of 748ad94.

The RTL was frozen at 4007110 and changed since only for reasons from sign-off runs and their
review: each SRAM owner compares its own BIST read data (4248d1a), MBIST's done flag and result
change on one edge (b34eecd), and the averager (dc040b0) and the trace store (435c078) compare in
groups of eight. The bank outline is 1,205.76 x 530 um and the L-shaped die 2,500 x 2,209.58 um
with a 500 x 500 um notch.

## Targets and results

Figures name their run. The bank's come from its whole sign-off run at dc040b0 (the same as at
5fdcccb); the top's from the whole sign-off run on the final (ECO) database of aff7534
(runs/yoke_otdr_channels.rst), with power, IR, LVS and levels from a second run of those checks
once the bank's run was in place, unless a row says otherwise.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup uncertainty 0.26 ns | corr_bank +1.130 ns; yoke_otdr -4.623 ns in `func_on` (29 endpoints, u_bank3's clamp outputs into the trace accumulator through the ECO's hold cells), -1.833 ns in `func_off`, `scan_shift` met | release runs (a849699 for the top) |
| Hold, slow and fast corners | 0.05 ns uncertainty | corr_bank +0.055 ns; yoke_otdr -0.150 ns at fast in every mode (one endpoint, stream_avg_b[14] scan input), the same across both levels in flat timing | release runs, `make check-flat-timing` (a849699) |
| Trace time | at most 46,464 cycles | 45,270 cycles at 24 lanes (22 passes) | bench run `test=workload` |
| Partition utilization | 58% final | 57.4% routed | bank sign-off run |
| Channels between partitions | at most 30 um | 29.86 um | runs/yoke_otdr_placed.rst |
| I/O budgets (3.5 in, 3.9 out, 5.0 AHB) | in the SDC from the mean clock arrival | sdc, constrained and exceptions pass in every mode; port skew 0.364 ns at most (limit 0.5); one output, scan_out[14], misses by 0.175 ns in `func_on` from u_power_ctrl.clamp_en_reg | top release run (a849699) |
| Unclamped partition outputs | zero | zero in the final top of a849699 (`make check-upf`: 160 clamp inputs on 28 enable nets); the check fails on its case | `make check-upf` |
| Static IR drop | 2% at 1.25 x workload power (0.6% bank, 1.0% top) | every rail within its share at both levels, see below | release runs (a849699 for the top) |
| Netlist power simulation with `VDD_COR` off | no `VDD_AON` flop unknown, first trace matches | passes on the final netlist of a849699 with the banks from RTL (1,825 s); with the banks as their final netlist it last ran on the routed netlist of aff7534 (8,444 s), every first-trace bin matching | `make check-power-sim`, `make check-power-sim-banks` |
| Cells | bank 28,000, top 30,000 locked | bank 18,520; top own logic 20,560 at synthesis | release runs |
| Power | workload | 70.71 mW at the typical corner, the four banks at 10.21 mW each included | top release run (a849699) |

Static IR drop at the workload's power, with each rail fed at its pins:

| Rail | corr_bank (limit 0.6%) | yoke_otdr (limit 1.0%) | Sum | Sum at 1.25 x power |
|---|---|---|---|---|
| `VDD_COR` | 0.030% | 0.084% | 0.114% | 0.14% |
| `VSS` | 0.038% | 0.625% | 0.663% | 0.83% |
| `VDD_AON` | none | 0.265% | 0.265% | 0.33% |

Drop scales with current, so the sums at 1.25 times the power are 1.25 times those measured. A
bank cell sees `VDD_COR` and `VSS`, 0.97% in all at 1.25 times the power; a top cell sees `VDD_AON`
and `VSS`, 1.11%.

## Closed and open

Closed: specification and interface (doc/), bit-exact model (model/), the RTL, the self-checking
bench (twelve runs, all passing on RTL and on the final netlist of the top, `mbist_fault` planting
a stuck read bit in each macro), coverage, mutants (five survivors, argued), the constraints for
`func_on`, `func_off` and `scan_shift`, the UPF, `corr_bank` to GDS with SIGNOFF PASS in a
release run, and the hand-off scripts and integration notes. On the final top of a849699, in its
release run: DRC, LVS, the RTL comparison, equivalence, the final netlist's bench, IR on every
rail, power, routing, antennas, the grid, crossings, structure, levels, goals and the clocks
(slew 101.7 ps at typical, port skew 0.364 ns); `check-upf`, `check-scan` and `check-reset-x`
pass on its final netlist and fail on their cases.

Open (each with its figure in `signoff/pending` or the run records named):
- setup -4.623 ns (`func_on`) and -1.833 ns (`func_off`), hold -0.150 ns (fast) on the final top
  of a849699, whose trace-accumulator capture registers stood up to 669 um from their clamps;
  they stand beside the clamps since 01c3831, whose build has not reached a final database
  (runs/yoke_otdr_clamp_loads.rst);
- 65 slew and 21 capacitance pins at slow on that top, 36 of them on those nets, the rest on
  scan-enable, register-read and broadcast nets and on registers whose larger sizes are barred;
  in the build of 01c3831 the scan-enable fanout buffers of the moved capture registers read up
  to 8.03 ns on the global-route estimate, and 139 slew pins stayed after the global-route repair;
- hold into the averager SRAMs: 599 endpoints at -0.433 ns on the routed top of 01c3831, whose
  535 hold cells the legalizer moved up to 296 um out of the full SRAM channels, and whose ECO
  was stopped in its first antenna round's reroute (36 violations left); the worst hold path
  there is a gated branch arriving 0.73 ns after the register tree; the ECO's hold cells on
  a849699 landed up to 245 um away in the same channels;
- setup through the enables of cloned clock gates (avg_busy into _33177__clone_1, -1.295 ns routed
  on 01c3831, -0.254 ns after the second-round trial on a849699) and through the host's register
  address (reg_address[3] to reg_error, -0.514 ns in that trial);
- the global-route stage ends short of its own criterion for detailed routing (-0.274 ns and 139
  slew pins on 01c3831's build) and make goes on regardless;
- flat timing fails with the top's own paths (the figures of a849699's release run);
- the recorded figures (`record`) are those of the first sign-off run; they are to be recorded
  again (`--record`) from the next whole run;
- `check-power-sim-banks` was last run on aff7534 (8,444 s), not on a later build;
- mutant survivors 1, 19, 29, 102 and 110 are argued unobservable, not proved
  (runs/yoke_otdr_first_signoff.rst, runs/yoke_otdr_channels.rst);
- the bank-output walk is written three times (capture registers, clock preparation, diodes
  before routing), and the ECO's move report finds again the changed cells that its count of new
  and resized cells has already found.

`check-floorplan` holds the bank's utilization and channels in CI, and fails on its case.

## Hand-off views

`make handoff` (run by `make signoff` after both sign-off runs) writes each level's views from its
final database into build/handoff/corr_bank/ and build/handoff/yoke_otdr/: NAME.gds, NAME.lef (the
L outline on OVERLAP), NAME.v and NAME.pg.v (with `VDD_AON`, `VDD_COR`, `VSS`),
NAME_{slow,typ,fast}.lib and .spef, NAME_MODE.sdc (`func_on`, `func_off`, `scan_shift`; the bank
`func_on` and `scan_shift`) and yoke_otdr.upf. build/handoff/manifest.txt names the commit they were
written from and a digest of each view. How to read the views is in doc/integration.rst.

On the final top of a849699, `make handoff-top` wrote all thirteen top views (GDS, LEF, both
netlists, UPF, three Liberty, three SPEF, three SDC). Until bc4a446 `make handoff` stopped at the
bank, whose restored build folder dated its databases after the GDS, SPEF and Liberty written
from them; the copy now compares no dates, and `make handoff-bank` then wrote all thirteen bank
views. A view left stale by a stage run by hand outside make is therefore not caught.

## Release

Release 1.0 is not cut: the top is not signed off. Every sign-off figure in this README comes
from the build of a849699; the build of 01c3831 to dc5bd30 is recorded up to its ECO's first
round in runs/yoke_otdr_clamp_loads.rst, and the second ECO round's figures come from its trial
on a849699's final top. The release runs at commit a849699 (recorded in
runs/yoke_otdr_clamps_routed.rst) gave:

| Level | Verdict | Open items |
|---|---|---|
| corr_bank | SIGNOFF PASS (29 checks, `--release`) | none |
| yoke_otdr | SIGNOFF FAIL (27 passed, `--release`) | slack (setup -4.623 ns, hold -0.150 ns), electrical (65 slew, 21 capacitance pins at slow), record (figures of the first sign-off run), clocks (stale pending row only, since removed) |

Own checks on that build: `check-upf`, `check-scan`, `check-reset-x`, `check-power-sim` (1,825 s)
and `check-electrical-case` pass, the first four with their failing cases; `check-flat-timing`
fails with the top's slack; `check-power-sim-banks` was not run on it.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog (own netlist simulations), KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`
with the flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (function checks with coverage and mutants on both levels, the bank through global placement with its floorplan check and that check's failing case, the ECO's electrical report reader on its case, early constraint checks on both levels) |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on the bank and then the top, and the project's own checks with their failing cases (hours) |
| `make bank-place bank-route bank-gds bank-final-views` | corr_bank through placement, clock tree, routing (about 30 minutes on 8 threads) and GDS, with its final netlist and views |
| `make top-place top-cts top-grt top-route top-eco top-gds top-final-views` | yoke_otdr on the routed bank's views: placement, clock tree, repair on global routes, routing with antenna rounds, the ECO stage in two rounds (eco, then eco2 on its output), GDS and views |
| `make check-floorplan check-upf` | the floorplan and scan check of the bank, the UPF and clamp check of the routed top |
| `make check-scan check-reset-x check-power-sim check-power-sim-banks check-flat-timing` | scan shift through every chain, four-state reset, netlist power simulation, flat timing across both levels (each has a `-case` target that must fail) |
| `tb/run_bench.sh` | the bench's runs in Verilator, outside `signoff` |

The averager SRAMs are `RM_IHPSG13_1P_512x64_c2_bm_bist`, of which 48 bits are used, because the kit
has no 512x48 macro.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, commands and their outcomes
- doc/design_review.rst: the review's failing cases and what covers each
- doc/integration.rst: notes for the chip team that places the block
- runs/: the run table and a record of each run that decided something

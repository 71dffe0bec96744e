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

The design is **not signed off**. `corr_bank` is routed to GDS and its whole `signoff run` gives
SIGNOFF PASS (27 checks) at an outline of 1,205.76 x 530 um. The top `yoke_otdr` is routed to GDS on
the bank's views and has had its first whole `signoff run` in every mode, which ended SIGNOFF FAIL:
23 checks pass (DRC, LVS, routing, grid, equivalence, crossings, power, the bench, coverage and
mutants among them) and slack, electrical, clocks, antenna, IR, the RTL comparison and the final
netlist's `test_mode` run fail (runs/yoke_otdr_first_signoff.rst). Every one of those misses now
stands in `signoff/pending`. A second run with that list, on the same GDS, gave SIGNOFF OPEN (24 passed;
open: gatesim, rtl, antenna, ir, slack, clocks, electrical).

The final netlist's `test_mode` failure is a defect of the scan swap, which joined the test
enables of the clock gates that synthesis infers to `test_mode`. The swap now joins them to
`scan_en` (commit 9391f29). That change has not been run to a layout: `make` rebuilds both
levels from their scan stage, and the figures below come from the build of commit 7ec73fb.

The RTL is frozen at its content of commit 4007110 (doc/plan.rst, RTL freeze), with the bank outline
1,205.76 x 530 um and the L-shaped die 2,500 x 2,209.58 um with a 500 x 500 um notch.

## Targets and results

Figures name their run. Both levels' figures come from their whole sign-off runs on the build of
commit 7ec73fb (bank rerouted at 577997f).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup uncertainty 0.26 ns | corr_bank +1.061 ns; yoke_otdr -6.914 ns in `func_on` and `func_off` (367 endpoints, long wires round the SRAM column from an averager channel to the MBIST result), `scan_shift` met | sign-off runs, runs/yoke_otdr_first_signoff.rst |
| Hold, slow and fast corners | 0.05 ns uncertainty | corr_bank +0.048 ns; yoke_otdr -0.613 ns (fast, 598 endpoints) and -0.470 ns (slow, at averager SRAM inputs) | same |
| Trace time | at most 46,464 cycles | 45,270 cycles at 24 lanes (22 passes) | bench run `test=workload` in both sign-off runs |
| Partition utilization | 58% final | 57.4% routed | runs/corr_bank_widened.rst |
| Channels between partitions | at most 30 um | 29.86 um | runs/yoke_otdr_placed.rst |
| I/O budgets (3.5 in, 3.9 out, 5.0 AHB) | in the SDC from the mean clock arrival | sdc, constrained and exceptions pass in every mode on the routed top; the port paths' slack is part of the slack miss above | top sign-off run |
| Unclamped partition outputs | zero | zero in the routed top (`make check-upf`: 160 clamp inputs on 27 enable nets); the check fails on its case | `make check-upf` |
| Static IR drop | 2% at 1.25 x workload power (0.6% bank, 1.0% top) | see the IR table below: the top's `VSS` misses its 1.0% by 0.028% | sign-off runs |
| Netlist power simulation with `VDD_COR` off | no `VDD_AON` flop unknown, first trace matches | passes on the final top netlist with the banks from RTL (663 s): no `VDD_AON` flop unknown with the banks off, all 2,048 bins of the first trace match the model, and power-good lost after 48 of 96 drain writes leaves the 1,997 undrained bins unchanged. The bank netlist is too slow in Icarus (about 66 cycles/s) | `make check-power-sim` |
| Cells | bank 14,000 planned, 28,000 locked; top 15,000 planned, 30,000 locked | bank 18,510; top own logic 20,020 (synthesis) | sign-off runs (size) |
| Power | workload | 68.47 mW at the typical corner, the four banks at 10.12 mW each included | top sign-off run |

Static IR drop from the sign-off runs, at the workload's power, with each rail fed at its pins:

| Rail | corr_bank (limit 0.6%) | yoke_otdr (limit 1.0%) | Sum | Sum at 1.25 x power |
|---|---|---|---|---|
| `VDD_COR` | 0.031% | 0.083% | 0.114% | 0.14% |
| `VSS` | 0.039% | 1.028% | 1.067% | 1.33% |
| `VDD_AON` | none | 0.424% | 0.424% | 0.53% |

Drop scales with current, so the sums at 1.25 times the power are 1.25 times those measured. A
bank cell sees `VDD_COR` and `VSS`, 1.48% in all at 1.25 times the power; a top cell sees `VDD_AON`
and `VSS`, 1.82%. Both stay under the specification's 2%, but the top's `VSS` alone is over its
1.0% at `u_bank3`, the bank farthest from the six `VSS` pins on the bottom edge.

## Closed and open

Closed: specification and interface (doc/), bit-exact model (model/), all RTL units (frozen), the
self-checking bench (eleven runs passing on RTL and on both netlists but one), coverage (top 98.9% of
lines and 98.6% of branches, bank 100%), mutants (top: 28 of 30 and 17 of 20 in control logic), the
constraints for `func_on`, `func_off` and `scan_shift`, the UPF, and `corr_bank` to GDS with
SIGNOFF PASS. On the routed top, DRC, LVS, routing, the grid, equivalence with the synthesized
netlist, crossings, structure, power and the constraint checks pass.

The project's own checks, each seen to fail on its case in tests/cases/, on the final netlists:
`check-scan` (all 23 chains flushed, `cor_pwr_req` and the bank resets held), `check-reset-x` (no
control output unknown after reset), `check-upf` (routed top) and `check-power-sim` pass;
`check-flat-timing` runs both levels' sign-off netlists and SPEFs and fails, on the top's own
misses and on `rst_n` into the bank resets in `scan_shift`. `check-floorplan` holds the bank's utilization and channels in CI.

Open (each with its figure in `signoff/pending` or in runs/yoke_otdr_first_signoff.rst):
- the rebuild of both levels with the clock-gate test enables on `scan_en`, and the bench's
  `test_mode` run on its final netlist;
- setup and slew on the long wires round the SRAM column, which placement cannot see: a repair on
  global-route parasitics before detailed routing (a trial inserted 312 buffers and then could not
  legalize one flop in a full averager channel);
- hold in `func_on` and `func_off`, clock slew behind the gate trees and one port register at
  0.53 ns of skew, by an ECO stage on the routed database;
- antenna rounds at the top (one round took 159 nets to 10 in 22 minutes in a trial);
- the top's `VSS` drop at the far bank;
- the RTL comparison, where 287 RTL registers find no partner in the netlist by name;
- the bank branches aimed at the bank's insertion under sign-off extraction, and the `rst_n` bound
  in `scan_shift`, which the reference pin's latency shortens (runs/yoke_otdr_clock_tree.rst).

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog (own netlist simulations), KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`
with the flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (function checks with coverage and mutants on both levels, the bank through global placement with its floorplan check and that check's failing case, early constraint checks on both levels) |
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on the bank and then the top, and the project's own checks with their failing cases (hours) |
| `make bank-place bank-route bank-gds bank-final-views` | corr_bank through placement, clock tree, routing (about 30 minutes on 8 threads) and GDS, with its final netlist and views |
| `make top-place top-cts top-route top-gds top-final-views` | yoke_otdr on the routed bank's views, through the same stages |
| `make check-floorplan check-upf` | the floorplan and scan check of the bank, the UPF and clamp check of the routed top |
| `make check-scan check-reset-x check-power-sim check-flat-timing` | scan shift through every chain, four-state reset, netlist power simulation, flat timing across both levels (each has a `-case` target that must fail) |
| `tb/run_bench.sh` | the bench's runs in Verilator, outside `signoff` |

The averager SRAMs are `RM_IHPSG13_1P_512x64_c2_bm_bist`, of which 48 bits are used, because the kit
has no 512x48 macro.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, commands and their outcomes
- doc/design_review.rst: the review's failing cases and what covers each
- runs/: the run table and a record of each run that decided something

# Yoke-OTDR

Yoke-OTDR is the embedded OTDR correlation processor of a 10G PON line-terminal transceiver, in IHP
SG13G2 at 115 MHz. It takes a 10-bit backscatter sample and an 8-bit data-pattern word every eight
core cycles, removes the data-pattern crosstalk with a 16-tap LMS canceller, emits one probe chip of a
Golay code pair per sample, averages the cleaned samples by code phase in four SRAMs, and correlates
the averages in four copies of the hardened partition `corr_bank` (24 lanes each) on the switched
supply `VDD_COR`. Results accumulate in a 2,048-bin trace that the host reads over a 32-bit AHB-Lite
slave on its own 100 MHz clock. The top level `yoke_otdr` holds nine SRAMs and everything else on
`VDD_AON`.

![Placed yoke_otdr](runs/yoke_otdr_placed.png)

The design is **not signed off**. Both levels are placed on their designed floorplans. `corr_bank` is
routed to GDS and its full `signoff run` gives SIGNOFF PASS (27 checks, on the RTL and flow of commit a7999be, unchanged since;
runs/corr_bank_routed.rst), though its routed utilization is 58.49% against the specification's 58%.
The top has no clock tree or routing yet and no full sign-off run.

## Targets and results

Figures are from commit 4007110 (corr_bank's from 140b458, whose RTL and flow it shares) and the runs named; placed timing has ideal clocks, 5% OCV and the
specification's uncertainty, so it is an estimate until the tree is built.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup uncertainty 0.26 ns | corr_bank routed, signoff +1.172 ns (runs/corr_bank_routed.rst); corr_bank placed WNS +1.169 ns; yoke_otdr placed WNS -0.109 ns (within the trial bound of -0.43 ns) | runs/corr_bank_placed.rst, runs/yoke_otdr_placed.rst |
| Hold, slow and fast corners | 0.05 ns uncertainty | corr_bank routed, signoff +0.043 ns; yoke_otdr -0.507 ns at the SRAM inputs, before the tree | same |
| Trace time | at most 46,464 cycles | 45,270 cycles at 24 lanes (22 passes) | bench run `test=workload`, `signoff run --only bench` |
| Partition utilization | 58% final | 58.49% routed, half a point over (the tree and repair took 4.7% against the 4% allowed) | runs/corr_bank_routed.rst |
| Channels between partitions | at most 30 um | 29.86 um | runs/yoke_otdr_placed.rst |
| I/O budgets (3.5 in, 3.9 out, 5.0 AHB) | in the SDC from the mean clock arrival | `signoff run --early` passes sdc, constrained, exceptions in every mode on both levels | CI |
| Unclamped partition outputs | zero | zero in the placed top (`make check-upf`: 160 clamp inputs, all under the clamp enable register) | runs/yoke_otdr_placed.rst |
| Static IR drop | 2% at 1.25 x workload power (0.6% bank, 1.0% top) | bank 0.040% at its workload power; top not run | runs/corr_bank_routed.rst |
| Netlist power simulation with `VDD_COR` off | no `VDD_AON` flop unknown, first trace matches | not run on a netlist | |
| Cells | bank 14,000 planned, 28,000 locked; top 15,000 planned, 30,000 locked | bank 18,508; top own logic 20,030 (synthesis; the canceller alone is about 13,700) | runs/first_synthesis.rst |

## Closed and open

Closed: specification and interface (doc/), bit-exact model (model/), all RTL units, the self-checking
bench (eleven runs passing on RTL, with the workload's trace checked bin by bin), coverage (top 98.9% of
lines and 98.6% of branches, bank 100%), mutants (top: 28 of 30 and 17 of 20 in control logic caught), constraints for `func_on`, `func_off` and `scan_shift`, the UPF, and the flow through detailed
placement at both levels with scan chains stitched.

Also closed for `corr_bank`: clock tree, routing with no violation, antennas, fill, GDS, final netlist
and views (`make bank-cts bank-route bank-gds bank-final-views`).

Open: the top's clock tree (with the SRAMs clocked ahead of their capture registers and the banks
balanced through their insertion delay), its routing and GDS, the top reading the routed bank's views,
hand-off views, the full `signoff run` at both levels,
coverage, gate-level simulation, IR drop, the netlist power simulation, the scan shift simulation and
flat timing. Misses that are known stand in `signoff/pending`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout with its Python module, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`
with the flow platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (function checks with coverage and mutants on both levels, the bank through global placement with its floorplan check and that check's failing case, early constraint checks on both levels) |
| `make bank-place bank-views` | corr_bank through detailed placement, then its LEF and Liberty for the top |
| `make bank-cts bank-route bank-gds bank-final-views` | corr_bank through clock tree, routing (about 40 minutes on 4 threads) and GDS, with its final netlist and views |
| `make top-place` | yoke_otdr through detailed placement |
| `make check-floorplan check-upf` | the floorplan and scan check of the bank, the UPF and clamp check of the top |
| `tb/run_bench.sh` | the bench's runs in Verilator, outside `signoff` |

The averager SRAMs are `RM_IHPSG13_1P_512x64_c2_bm_bist`, of which 48 bits are used, because the kit
has no 512x48 macro.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, commands and their outcomes
- doc/design_review.rst: the review's failing cases and what covers each
- runs/: the run table and a record of each run that decided something

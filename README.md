# Okenite-DPD

Okenite-DPD is the return transmitter of a compact satellite terminal SoC: a
32APSK burst modulator with adaptive symbol-level predistortion. It maps framer
symbols through a 512-entry predistortion table, interpolates them with a
32-tap root-raised-cosine filter at four samples a symbol, ramps each burst and
delivers one 16-bit complex sample every four core cycles (250 MS/s). In the
background it captures the transmitted and observed signals, finds the loop
delay, fits a 12-term memory polynomial on its own multiply-accumulate array,
solves it by Cholesky and refreshes the spare table, which is swapped in
between bursts. It is one flat block, `okenite_dpd`, in ASAP7 at 1.0 GHz, with
eight SRAMs and three fit columns.

![Routed layout](doc/images/okenite_dpd_routed.png)

The picture shows the routed block of release 1.3 (`make doc-picture`): the
table SRAMs on the west edge, the capture SRAMs along the south edge under
the chip's first full row of supply bumps, the equation SRAM on the last
full bump column and the ramp SRAM on the south edge in the south-west.
Release 1.4 changes only its metal, on eleven spare cells, which are shown
in `runs/images/spares_used_run30.png`.

## Status

Release 1.4 (`6902e57`) is the release, and is signed off: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of `6902e57`, with an empty
`build/` and the locked limits compared, built release 1.3, held its
layout to the committed digest, made the change and ended SIGNOFF PASS for
the change's configuration `okenite_dpd_eco2` (30 checks passed, every goal
and both faults among them), with every own check of both layouts passed
(run 31 in `runs/`). The release bars of the change's configuration on run
31's build then ended SIGNOFF PASS, with 31 checks passed, both faults
caught and the record 18 of 18. All figures below are run 31's, which equal
run 30's on the candidate `f26b305`.

Release 1.4 adds CTRL.MANUAL_SWAP, with which a round's table waits in the
spare table until software approves it by SWAP, and it makes a SWAP command
in the last cycle of stage 7 count as held. It is a metal-only change on
release 1.3: eleven of release 1.3's 902 spare cells are wired in (block
specification, sections 17.9 to 17.16), no cell is added, removed, moved or
resized, and its GDS differs from release 1.3's on M2 to M7 and V1 to V6
alone. Its hand-off views are `build/eco2/views` (`make eco2-views`).

Release 1.3 (`750b1c4`), whose base layers release 1.4 keeps, is not signed
off, on release 1.1's die goal alone: its configuration ended SIGNOFF OPEN in
run 31 as in its own run 25 (27,099.8 against 26,600 um2,
signoff/pending). Release 1.2 (`ac77be2`, SIGNOFF PASS in run 19) was the
last signed-off release before 1.4. Each earlier release is rebuilt from its
own commit with an empty `build/`: `git checkout 750b1c4` (release 1.3),
`git checkout ac77be2` (release 1.2, with its change configuration
`signoff/okenite_dpd_eco1.toml`), `git checkout ccc3242` (release 1.1) or
`git checkout 40bf916` (release 1.0), then `make signoff`. Their sign-off
runs compare the lock with the files locked now, which differ from theirs,
so an older commit's lock check reads those files as changed, while its
recorded run stands.

The differences between releases 1.3 and 1.4 are given in the following
table, release 1.3 from run 25 and release 1.4 from run 31.

| Figure | Release 1.3 (`750b1c4`) | Release 1.4 (`6902e57`, run 31) |
|---|---|---|
| CTRL | [0] TX_ENABLE | [0] TX_ENABLE, [1] MANUAL_SWAP |
| SWAP in the last cycle of stage 7 | lost unless the round ends with code 1 | held |
| Cells, placement, fill | 67,879 placed, 902 spares | the same cells in the same places; 11 spares used |
| Masks changed | full mask set | M2 to M7 and V1 to V6 |
| Nets routed again | n/a | 46 (goal at most 67) |
| Worst setup, worst hold | +31.1 ps, +15.6 ps | +31.1 ps, +15.5 ps |
| clk_core insertion and skew, SS and FF (5% derate) | 275.0 / 55.8 ps, 176.5 / 40.3 ps | the same |
| Scan chains 5 and 13 | 713 and 303 flops | 714 and 304 flops |
| Static drop, VDD and VSS | 10.7 mV (1.53%), 10.9 mV (1.56%) | 10.7 mV (1.54%), 10.9 mV (1.56%) |
| Workload power | 59.47 mW | 59.48 mW |
| Mutants caught (design's own testbench) | 27/30, 18/20 (26/30, 16/20) | 27/30, 18/20 (26/30, 16/20) |

The following table gives the targets against the measured results of
release 1.4, all from run 31 on commit `6902e57`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +31.1 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met, 15 ps kept | +15.5 ps worst (func and shift, FF) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 275.0 ps SS, 176.5 ps FF (5% derate) | `make eco2-clock-targets` |
| clk_core skew | 80 ps | 55.8 ps SS, 40.3 ps FF (5% derate) | `make eco2-clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 47.7 ps worst with the derate | `make eco2-clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3% (8,655 of 9,279), +529.7 ps setup and +113.3 ps hold worst | `make eco2-clock-targets` |
| SLVT share | 35% | 6.4% | `make eco2-slvt-share` |
| Static IR drop per rail | 2% | 1.54% VDD, 1.56% VSS (10.7 mV, 10.9 mV) | sign-off `ir` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Release 1.3's base layers, ports, pins, pin order, outline | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off `goals` |
| Nets rerouted | 67 or fewer (1.5 times the plan's 45) | 46 | sign-off `goals` |
| Masks that differ from release 1.3 | M2 to M7, V1 to V6 only | those 12 | `make eco2-gds-layers` |
| Unused spares against their plan, used ones listed | plan | 891 to plan, 11 used | `make eco2-spare-check` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence with the patched RTL's synthesis, structure | proved, clean | pass, no entry | sign-off `equiv`, `rtl`, `structure` |
| Bench on RTL and netlists | pass | 12 of 12 runs (five with a manual-mode run), gate level | sign-off `bench`, `gatesim` |
| Faults of the change caught | 2 of 2 | 2 of 2 | sign-off `faults` |
| Coverage, lines and branches | 90% | 98.2%, 96.8% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (86.7%, 80.0% by the design's own testbench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16, chains 5 and 13 with the used flops | `make eco2-scan-shift` |
| Control outputs known after reset | every one | patched RTL, synthesized and final netlist | `make eco2-reset-x` |
| Unit comparisons with the model | bit-exact | 32 of 32 cases, 16 of them the round controller's | `make eco2-unit-check` |
| Power of the workload | recorded | 59.48 mW | sign-off `power` |

Left open as known weaknesses, with their records: a core reset returns
LIVE_TABLE to 0, so a table refused in the manual mode that waits in TABLE0
goes live after a core reset unless software has first copied the live table
over it (interface specification, section 7.2); a SWAP given in the cycle
that ends stage 5 or 6 lets a refresh start with a swap pending, as in
release 1.3 (design review, N1, no test covers it); the SWAP command in the
last cycle of stage 7 is tested in the round controller's unit only; the
survivors of the mutant check are release 1.3's, of which 23, 30, 107 and
109 reach no port or no input, and 8 (the positive saturation of a refresh
gain's imaginary half) survives the test written for it, because the
testbench's amplifier has no phase that changes with amplitude
(verification plan, section 9.2); the worst hold path lost 1.1 ps with the
change's routes, not traced to a net; and release 1.1's die goal stays open
in release 1.3's configuration (27,099.8 against 26,600 um2,
signoff/pending).

Known limits of these figures: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the drop at them is an estimate; DRC is the flow's
KLayout deck on the deck's own sample of windows, and LVS traces metal to the
cell pins without device extraction. The design is 66,544 placed
functional cells against about 50,000 planned, at three fit columns
(block specification, section 15).

## Build and test

The test command is `make ci`. It checks the reference model and its
vectors and peak data, runs the unit comparisons with the model (RESULT_PEAK
against RESULT_DELAY at every clk_core edge among them), the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the
flow through placement with the scan chains and the spare cells,
equivalence of the placed netlist with the RTL, the early sign-off run in
both modes, and the floorplan check with the spares held to their plan. For
the release 1.4 change it also regenerates and compares the manual mode's
cases, runs the change's unit comparisons, and runs the change
configuration's lock, design and bench checks on the patched copy. It ends
with a line counting the steps that passed and failed. `.ci/run`
installs the Debian packages it needs and calls it.

| Command | Does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, SRAMs, power grid, scan flop swap |
| `make place` | pins from the chip's floorplan, placement, scan chains, spare cells, repair, placement report |
| `make cts`, `make route`, `make final` | clock trunk and trees, routing, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | release 1.3's every stage, views, feed points, sign-off command, worst paths and own checks, then the same for the release 1.4 change (`SIGNOFF_FLAGS=--record` records) |
| `make eco2`, `make eco2-views` | the change: patched copy and its synthesis, release 1.3 held to its digest, netlist change on the spares, routing, final database, DEF and GDS; its hand-off views |
| `make eco2-own-checks`, `make eco2-paths` | the change's own checks (floorplan and chains, spares, masks, scan shift, four-state reset, SLVT share, clock targets, unit comparisons), its new paths' slack |
| `make eco2-model-check`, `make eco2-unit-check`, `make eco2-spare-list` | the manual mode's cases against a fresh run, the change's unit comparisons, the spare list with the used spares marked |
| `make own-checks` | floorplan and chains, spares against their plan, scan shift, four-state reset, SLVT share, clock targets by region, unit comparisons |
| `make spare-check`, `make spare-list`, `make spare-picture` | the final layout's spares against their plan, their list for the integration notes, their picture |
| `make power-feed`, `make ir-levels` | bump feed points for the IR check, drop split by grid level with drop maps |
| `make ir-placed` | drop of the placed design, each cell at its master's mean power, split by level |
| `make clock-trace` | stages of the latest clk_core clock path at SS and FF |
| `make equiv`, `make early` | equivalence of the placed netlist, placed DEF for the early run |
| `make unit-check`, `make model-check` | unit comparisons with the model, the model's vectors and peak data against a fresh run |
| `make bench-cases` | the testbench's copy of the case files (its case folder, `build/eco/src/tests/cases`) |
| `make ci` | the checks of every landing |

Each stage runs again only when the content of its inputs changes. `build/`
holds every result and is not committed.

The project needs the machine's sign-off command (`signoff`), the
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, and the
synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`. Sign-off is `signoff run
signoff/okenite_dpd.toml` for release 1.3 and `signoff run
signoff/okenite_dpd_eco2.toml` for the release 1.4 change, and only SIGNOFF
PASS counts.

## Contents

| Path | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the enable testbench, the unit testbenches, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors and peak data written by `model/gen_cases.py` |
| `tests/faults/` | the RESULT_PEAK faults of the sign-off configuration |
| `eco2/` | the release 1.4 change: its make rules, RTL and test patches, manual-mode cases (generated), faults, change scripts and the digest of release 1.3's layout |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and layout scripts, and the chip's floorplan DEF (generated) |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks, the spare lattice, the floorplan DEF writer and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes (with the generated spare list), verification plan and design review |
| `runs/` | run table, run records, drop maps, pictures and report excerpts |

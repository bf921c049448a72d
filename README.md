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

The picture shows the routed block of release 1.1 (`make doc-picture`): the
table SRAMs on the west edge, the capture SRAMs along the south edge under
the chip's first full row of supply bumps, the equation SRAM on the last
full bump column and the ramp SRAM on the south edge in the south-west.
Release 1.2 adds 84 cells to it, shown in `runs/images/eco1_cells_run18.png`.

## Status

Release 1.2 is commit `ac77be2`. It adds the read-only register RESULT_PEAK
at 0x0050, which holds the peak metric of the last round's delay search, so
that software can set ENERGY_FLOOR from it (ports and register map,
sections 7.1 and 7.6). It is made as a change on release 1.1's routed
database, whose outline, pins and placement are in the chip's floorplan:
release 1.1's RTL, constraints and scripts are unchanged, the RTL and test
changes are patches in `eco/` that make applies to a copy, and the change
script adds 84 cells, and moves, removes and resizes none (block
specification, section 17).

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `ac77be2`,
with an empty `build/` and the locked limits compared, ended SIGNOFF PASS
for the change's configuration (`signoff/okenite_dpd_eco1.toml`, 30 checks
passed, the two faults of the change caught) and SIGNOFF OPEN for release
1.1's configuration on its own die goal alone, as in release 1.1. Every own
check passed on both layouts (run 19 in `runs/`). Its figures equal those
of run 18 on `7bd3ffe`, whose record in `runs/signoff.csv` it matched, and
its final layout is the same file; `ac77be2` only moved the change's make
rules into `eco/eco.mk`. The release bars on the change (`signoff run
signoff/okenite_dpd_eco1.toml --release`) on the same build, on `ac77be2`,
ended SIGNOFF PASS with 31 checks passed, the record check among
them. Release 1.2 is therefore signed off. Release 1.1's configuration stays
open on that goal, so its bars would fail.

Release 1.1 is commit `ccc3242` (run 16) and release 1.0 commit `40bf916`
(run 13, SIGNOFF PASS on a die of 29,334.6 um2). `make signoff` here builds
release 1.1 in `build/flow` before the change in `build/eco`, and make holds
the rebuilt release 1.1 to the committed digest of its layout. Each earlier
release is also rebuilt from its own commit, with `git checkout ccc3242` or
`git checkout 40bf916` and `make signoff` with an empty `build/`.

The differences between releases 1.1 and 1.2 are given in the following
table, both from run 19.

| Figure | Release 1.1 (`okenite_dpd`) | Release 1.2 (`okenite_dpd_eco1`) |
|---|---|---|
| Registers in the map | 17 | 18 (RESULT_PEAK at 0x0050) |
| Placed cells, final | 66,664 | 66,748 (84 added, 0 moved, removed or resized) |
| Nets rerouted by the change | n/a | 200 (goal 327) |
| Cell area | 9,550.9 um2 | 9,558.7 um2 |
| Worst setup, worst hold | +26.1 ps, +15.5 ps | +26.1 ps, +15.5 ps |
| clk_core insertion and skew, SS (5% derate) | 270.1 ps, 52.3 ps | 270.1 ps, 52.3 ps |
| Workload power | 59.54 mW | 59.57 mW |
| Static drop, worst rail | 10.9 mV (1.56%) | 10.9 mV (1.56%) |
| Scan chains | 13 on clk_core of 713 and 714 flops | chain 6 grows from 713 to 714 |

The following table gives the targets against the measured results of
release 1.2, all from run 19 on commit `ac77be2`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +26.1 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met | +15.5 ps worst (func and shift, FF) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 270.1 ps SS, 172.5 ps FF (5% derate) | `make eco-clock-targets` |
| clk_core skew | 80 ps | 52.3 ps SS, 36.5 ps FF (5% derate) | `make eco-clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 43.5 ps worst with the derate | `make eco-clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3%, +536.3 ps setup and +105.1 ps hold worst | `make eco-clock-targets` |
| SLVT share | 35% | 6.9% | `make eco-slvt-share` |
| Static IR drop per rail | 2% | 1.53% VDD, 1.56% VSS (10.7 mV, 10.9 mV) | sign-off `ir` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Cells added by the change | 144 (1.5 x the plan's 96) | 84 | sign-off `frozen`, `goals` |
| Nets rerouted by the change | 327 (1.5 x the plan's 218) | 200 | sign-off `frozen`, `goals` |
| Release 1.1's ports, pins, pin order, outline, placement | unchanged | unchanged | sign-off `frozen` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, patched RTL against final netlist | proved | pass | sign-off `equiv`, `rtl` |
| Bench on RTL and netlists | pass | 12 of 12 runs, gate level from four starts | sign-off `bench`, `gatesim` |
| Faults of the change caught | 2 of 2 | 2 of 2 | sign-off `faults` |
| Coverage, lines and branches | 90% | 97.8%, 96.3% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (86.7%, 80.0% by the design's own bench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16 | `make eco-scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make eco-reset-x` |
| Unit comparisons with the model | bit-exact | 16 of 16 cases, RESULT_PEAK at every clk_core edge | `make eco-unit-check` |
| Power of the workload | recorded | 59.57 mW | sign-off `power` |

Open: release 1.1's configuration stays open on that release's own die goal
(27,099.8 against 26,600 um2), listed in signoff/pending, for the cause given
in the block specification, section 15.4: the fit feed and the solver side
came to 2,869.7 um2 at synthesis after three attempts against 2,500 um2. The
change keeps release 1.1's outline, so release 1.2 has the same die. Left
open as known weaknesses, with their records: eight mutants survive the
design's own bench (8, 23, 25 and 30 of the 30; 101, 102, 107 and 109 of the
20), of which the enable testbench catches 25, 101 and 102 but does not count
at a release, and the other five change nothing at the ports that the
testbench reaches; bits 27 to 29 of RESULT_PEAK are never 1 in the cases;
the worst VDD standard cell pin takes 1.16 mV on its rails against a budget
of 1 mV there (release 1.1), while the whole drop stays within its limit.

Known limits of these figures: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the drop at them is an estimate; DRC is the flow's
KLayout deck on the deck's own sample of windows, and LVS traces metal to the
cell pins without device extraction. The design is 66,748 placed cells
against about 50,000 planned, at three fit columns (Okenite-DPD block
specification, section 15).

## Build and test

The test command is `make ci`. It checks the reference model and its
vectors (the change's peaks among them), runs the unit comparisons with the
model on release 1.1's RTL and on the patched RTL, the sign-off command's
lock, design, bench, coverage and mutant checks, synthesis, the flow through
placement with the scan chains, equivalence of the placed netlist with the
RTL, the early sign-off run in both modes and the floorplan check, then the
change's lock, design and bench checks on its patched copy, and ends with a
line counting the steps that passed and failed. `.ci/run` installs the
Debian packages it needs and calls it.

| Command | Does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, SRAMs, pins, power grid, scan flop swap |
| `make place` | placement, scan chains, repair, placement report |
| `make cts`, `make route`, `make final` | clock trunk and trees, routing, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | release 1.1 and the release 1.2 change, each with its views, the feed points, the sign-off command, the worst paths and the own checks (`SIGNOFF_FLAGS=--record` records) |
| `make eco` | the change: patched sources (`eco-src`), their synthesis, the start held to release 1.1's digest (`eco-start-check`), the netlist change, routing, repair, fill and GDS |
| `make eco-views`, `make eco-own-checks` | the change's hand-off views and own checks |
| `make eco-paths`, `make eco-picture` | slack of the change's new paths in both modes at SS and FF, picture of its cells |
| `make own-checks` | floorplan and chains, scan shift, four-state reset, SLVT share, clock targets by region, unit comparisons |
| `make power-feed`, `make ir-levels` | bump feed points for the IR check, drop split by grid level with drop maps |
| `make ir-placed` | drop of the placed design, each cell at its master's mean power, split by level |
| `make clock-trace` | stages of the latest clk_core clock path at SS and FF |
| `make equiv`, `make early` | equivalence of the placed netlist, placed DEF for the early run |
| `make eco-unit-check` | unit comparisons on the patched RTL, RESULT_PEAK against RESULT_DELAY at every clk_core edge |
| `make eco-model-check` | the change's peaks, written again by the model and compared with the test patch's copy |
| `make eco-signoff` | the change's part of `make signoff`: its build, views, sign-off run, worst paths and own checks |
| `make ci` | the checks of every landing |

Each stage runs again only when the content of its inputs changes. `build/`
holds every result and is not committed.

The project needs the machine's sign-off command (`signoff`), the
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, and the
synthesis, layout, simulation and equivalence tools listed with their versions
and steps in `tools/README.rst`. Sign-off is
`signoff run signoff/okenite_dpd.toml` for release 1.1 and `signoff run
signoff/okenite_dpd_eco1.toml` for the release 1.2 change, and only SIGNOFF
PASS counts.

## Contents

| Path | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the enable testbench, the unit testbenches, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and layout scripts |
| `eco/` | the release 1.2 change: RTL and test patches, faults, the change script, its make rules and release 1.1's layout digest |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes, verification plan and design review |
| `runs/` | run table, run records, drop maps and report excerpts |

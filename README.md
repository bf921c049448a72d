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
full bump column and the ramp SRAM on the south edge in the south-west. Its
spare cells are shown in `runs/images/spares_run25.png`.

## Status

Release 1.3 is commit `750b1c4`. It is a new layout from synthesis on
release 1.2's outline, pins, pin order and SRAM places, with the register
RESULT_PEAK of release 1.2 in the RTL and 902 spare cells in 47
clusters over the core, so that a later change of release 1.2's kind can be
made in the metal layers alone (block specification, section 18). Its base
layers differ from release 1.2's, so it needs a full mask set.

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `750b1c4`, with
an empty `build/` and the locked limits compared, ended SIGNOFF OPEN with
29 checks passed and one item open, release 1.1's own die goal
(27,099.8 against 26,600 um2), which the frozen outline keeps missed. Every
other check passed, the frozen check of the chip's floorplan among them, and
every own check passed (run 25 in `runs/`). The release bars on the same
build (`signoff run signoff/okenite_dpd.toml --release`, 30 checks passed,
the record 18 of 18) fail on that item alone. Release 1.3 is therefore not signed
off, on release 1.1's die goal alone.

Release 1.2 (commit `ac77be2`, its change configuration
`signoff/okenite_dpd_eco1.toml` at that commit, SIGNOFF PASS in run 19) stays
the last signed-off release. Each earlier release is rebuilt from its own
commit with an empty `build/`: `git checkout ac77be2` (release 1.2),
`git checkout ccc3242` (release 1.1) or `git checkout 40bf916` (release 1.0),
then `make signoff`. Their sign-off runs compare the lock with the files
locked now, which differ from theirs (release 1.2's RTL and testbench were
locked after it), so an older commit's lock check reads those files as
changed, while its recorded run stands.

The differences between releases 1.2 and 1.3 are given in the following
table, release 1.2 from run 19 and release 1.3 from run 25.

| Figure | Release 1.2 (`ac77be2`) | Release 1.3 (`750b1c4`) |
|---|---|---|
| Registers in the map | 18 (RESULT_PEAK at 0x0050) | 18, RESULT_PEAK in the RTL |
| Placed cells, final (fill, decap, taps aside) | 66,748 | 67,879, of them 902 spares and 295 spare ties |
| Spare cells | none | 902 in 47 clusters, 1.36% of the functional cells, a spare flop within 23.8 um of every cell |
| Cell area, utilization | 9,558.7 um2, 55.8% | 9,671.0 um2, 56.2% |
| Worst setup, worst hold | +26.1 ps, +15.5 ps | +31.1 ps, +15.6 ps |
| clk_core insertion and skew, SS (5% derate) | 270.1 ps, 52.3 ps | 275.0 ps, 55.8 ps |
| clk_core insertion and skew, FF (5% derate) | 172.5 ps, 36.5 ps | 176.5 ps, 40.3 ps |
| Static drop, VDD and VSS | 10.7 mV (1.53%), 10.9 mV (1.56%) | 10.7 mV (1.53%), 10.9 mV (1.56%) |
| Workload power (leakage) | 59.57 mW (1.115 mW) | 59.47 mW (1.114 mW) |
| Mutants caught (design's own testbench) | 27/30, 18/20 (26/30, 16/20) | 27/30, 18/20 (26/30, 16/20) |
| Base layers | release 1.1's with 84 cells added | new; full mask set |

The following table gives the targets against the measured results of
release 1.3, all from run 25 on commit `750b1c4`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +31.1 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met, 15 ps kept after routed repair | +15.6 ps worst (func and shift, FF) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 275.0 ps SS, 176.5 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 55.8 ps SS, 40.3 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 47.7 ps worst with the derate | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3%, +529.7 ps setup and +113.3 ps hold worst | `make clock-targets` |
| SLVT share | 35% | 6.4% | `make slvt-share` |
| Static IR drop per rail | 2% | 1.53% VDD, 1.56% VSS (10.7 mV, 10.9 mV) | sign-off `ir` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Die area, release 1.1's own goal | 26,600 um2 | 27,099.8 um2, open | sign-off `goals`, `signoff/pending` |
| Release 1.2's ports, pins, pin order, outline, SRAM places | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Spare cells, share of functional cells | 1.0% to 2.0% | 1.36% (902 of 66,544) | `make spare-check` |
| Spare flop within reach of every functional cell | 25 um | 23.8 um | `make spare-check` |
| Spares in a halo, tie net loads | none, at most 8 | none, at most 8 | `make spare-check` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence and structure, final netlist | proved, clean | pass, no entry for the spares | sign-off `equiv`, `rtl`, `structure` |
| Bench on RTL and netlists | pass | 12 of 12 runs, gate level from four starts | sign-off `bench`, `gatesim` |
| Faults of RESULT_PEAK caught | 2 of 2 | 2 of 2 | sign-off `faults` |
| Coverage, lines and branches | 90% | 97.8%, 96.3% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (86.7%, 80.0% by the design's own testbench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Unit comparisons with the model | bit-exact | 16 of 16 cases, RESULT_PEAK at every clk_core edge | `make unit-check` |
| Power of the workload | recorded | 59.47 mW | sign-off `power` |

Open: release 1.1's own die goal (27,099.8 against 26,600 um2), listed in
signoff/pending, for the cause given in the block specification, section
15.4: the fit feed and the solver side came to 2,869.7 um2 at synthesis after
three attempts against 2,500 um2, and the outline is frozen by the chip's
floorplan. Left open as known weaknesses, with their records: eight mutants
survive the design's own testbench (8, 23, 25 and 30 of the 30; 101, 102,
107 and 109 of the 20), of which the enable testbench catches 25, 101 and
102 but does not count at a release; bits 27 to 29 of RESULT_PEAK are never
1 in the cases; no metal-only change has yet been tried on the spares
(design review, section 7, R6); the timer's check_setup lists the 62 spare
flops' clock pins as unclocked, which the sign-off command's checks leave
out because the pins are at a constant.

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
both modes, and the floorplan check with the spares held to their plan, and
ends with a line counting the steps that passed and failed. `.ci/run`
installs the Debian packages it needs and calls it.

| Command | Does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, SRAMs, power grid, scan flop swap |
| `make place` | pins from the chip's floorplan, placement, scan chains, spare cells, repair, placement report |
| `make cts`, `make route`, `make final` | clock trunk and trees, routing, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage, the views, the feed points, the sign-off command, the worst paths and the own checks (`SIGNOFF_FLAGS=--record` records) |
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
signoff/okenite_dpd.toml`, and only SIGNOFF PASS counts.

## Contents

| Path | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the enable testbench, the unit testbenches, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors and peak data written by `model/gen_cases.py` |
| `tests/faults/` | the RESULT_PEAK faults of the sign-off configuration |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and layout scripts, and the chip's floorplan DEF (generated) |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks, the spare lattice, the floorplan DEF writer and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes (with the generated spare list), verification plan and design review |
| `runs/` | run table, run records, drop maps, pictures and report excerpts |

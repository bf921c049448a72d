# Okenite-DPD

Okenite-DPD is the return transmitter of a compact satellite terminal SoC: a
32APSK burst modulator with adaptive symbol-level predistortion. It maps framer
symbols through a 512-entry predistortion table, interpolates them with a
32-tap root-raised-cosine filter at four samples a symbol, ramps each burst and
delivers one 16-bit complex sample every four core cycles. In the background
it captures the transmitted and observed signals, finds the loop delay, fits a
12-term memory polynomial on its own multiply-accumulate array, solves it by
Cholesky and refreshes the spare table, which is swapped in between bursts.
It is one flat block, `okenite_dpd`, in ASAP7, with eight SRAMs and three fit
columns. Release 2.0 runs at 1.1 GHz (275 MS/s), and release 1.4 at 1.0 GHz.

![Routed layout](doc/images/okenite_dpd_routed.png)

The picture shows the routed block of release 2.0 (`make doc-picture` on the
layout of run 43): the table SRAMs on the west edge, the capture SRAMs along
the south edge under the chip's first full row of supply bumps, the equation
SRAM on the last full bump column and the ramp SRAM on the south edge in the
south-west.

## Status

Release 2.0 (`5d3a425`) is the release, and is signed off. `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of the candidate `4d86aab`, with
an empty `build/` and the locked limits compared, ended SIGNOFF PASS (30
checks passed) with every own check passed (run 43). Commit `5d3a425` adds
only that run's `runs/signoff.csv`, its record and report excerpts, the
layout pictures and the spare list, so it is the release commit. The release
bars on run 43's build at `5d3a425` ended SIGNOFF PASS (run 44), and a clean
`make signoff` of `5d3a425` without `--record` ended SIGNOFF PASS with its
record check against the committed file and every own check passed, on the
same final DEF (run 45). No target is open, and `signoff/pending` holds no
row. The hand-off views are those that run 43 built (`make views`, sums in
`runs/excerpts/views_2_0.txt`), and run 45 rebuilt them equal but for the
GDS header's date.

Each release is rebuilt from its own commit with an empty `build/` by `make
signoff`: `git checkout 5d3a425` (release 2.0), `6902e57` (release 1.4, which
builds release 1.3 and the change), `750b1c4` (release 1.3), `ac77be2`
(release 1.2, with its change configuration `signoff/okenite_dpd_eco1.toml`),
`ccc3242` (release 1.1) or `40bf916` (release 1.0). The sign-off runs of
releases 1.0 to 1.4 compare the lock with the files locked now, which hold
the 1.1 GHz grade, so an older commit's lock check reads those files as
changed, while its recorded run stands.

The targets against the measured results of release 2.0 are given in the
following table, all from run 43 on the clean checkout of `4d86aab` unless
the row names another run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` at 0.909 ns |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 from idle; 19 and 21 with a swap at the first word | bench `test=workload` and `manual_ampm` |
| Setup, func and shift, SS TT FF, 5% derates | met | +21.5 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met, 15 ps kept | +15.2 ps worst (func and shift, FF); converter output hold +19.7 ps | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 270.8 ps SS, 174.4 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 53.6 ps SS, 38.7 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 46.4 ps worst with the derate | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF (612 ps budget) | 93.3% (8,655 of 9,279), +478.1 ps setup and +122.2 ps hold worst | `make clock-targets` |
| SLVT share | 35% | 6.8% | `make slvt-share` |
| Static IR drop per rail, SRAMs at 4.4 and 2.2 mW | 2% | 1.52% VDD, 1.68% VSS (10.6 mV, 11.8 mV) | sign-off `ir` |
| Drop by grid level at the worst pin | split of the block specification, 19.10 | every level within its share (VSS bump feed 6.48 of 6.8 mV) | `make ir-levels` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Chip floorplan: outline, ports, pins, pin order, SRAM places | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, structure, crossings | proved, clean | pass | sign-off `equiv`, `rtl`, `structure`, `crossings` |
| Bench on RTL and netlists | pass | 18 of 18 items; 24 of 24 on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 98.2%, 96.9% (98.2%, 96.8% by the design bench) | sign-off `coverage` |
| Mutants caught, sign-off run | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Mutants caught, release bars (design bench alone), SIGNOFF PASS with the record check | 85% of 30, 70% of 20 | 28 of 30, 16 of 20; survivors 23, 30, 107 and 109 by reasoning, 101 and 102 caught only by the enable bench | `signoff run --release` (run 44) |
| Faults of the configuration | each caught | 6 of 6 | sign-off `faults` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Spares against their plan | plan | 902 spares and 295 ties as planned | `make spare-check` |
| Unit comparisons with the model | bit-exact | 62 of 62 cases (swap_pair 24, with the tx gate) | `make unit-check` |
| Power of the workload at 0.909 ns | recorded | 65.28 mW | sign-off `power` |
| Record of the release commit | within 2% | SIGNOFF PASS, record 18 of 18, every own check passed, the same final DEF as run 43 | clean `make signoff` of `5d3a425` (run 45) |
| CI, `.ci/run` on a clean clone with an empty HOME | 20 minutes | 9 of 9 steps in 1,509 s, dry run on `5d3a425` at lower priority beside the release bars (963 s alone on `6b2a947`) | `make ci` |

Release 1.4 and release 2.0 are compared in the following table, release
1.4 from run 31 and release 2.0 from run 43.

| Figure | Release 1.4 (`6902e57`, run 31) | Release 2.0 (`5d3a425`, run 43) |
|---|---|---|
| clk_core, clk_axi, clk_dac, clk_obs | 1.0, 2.0, 4.0, 4.0 ns | 0.909, 1.818, 3.636, 3.636 ns |
| Worst setup, worst hold | +31.1 ps, +15.5 ps | +21.5 ps, +15.2 ps |
| clk_core insertion and skew, SS and FF (5% derate) | 275.0 / 55.8 ps, 176.5 / 40.3 ps | 270.8 / 53.6 ps, 174.4 / 38.7 ps |
| clk_core flops behind the gates | 93.3% | 93.3% |
| SLVT share | 6.4% | 6.8% |
| Static drop, VDD and VSS | 10.7 mV (1.54%), 10.9 mV (1.56%), SRAMs at 4 and 2 mW | 10.6 mV (1.52%), 11.8 mV (1.68%), SRAMs at 4.4 and 2.2 mW |
| Workload power | 59.48 mW | 65.28 mW |
| Placed cells, cell area | 67,879, 9,671.0 um2 | 66,872, 9,614.4 um2 |
| Hold buffers | 6,699 | 4,188 |
| Wire length | 370,836 um | 359,770 um |
| Scan chain order | by location | by location, then by clock leaf |
| ECO of the last violations | after detailed routing, in the route stage | at the start of `make final` |
| SWAP in the cycle that ends stage 5 or leaves stage 6 | swap can fall inside the refresh (erratum) | held to the end of the refresh |
| SWAP in the cycle after a swap | SWAP_PENDING stuck at 1 (erratum) | no effect, SWAP_PENDING falls |

Release 2.0 fixes release 1.4's two errata: the interlock hang (a SWAP
command in the cycle after a swap kept SWAP_PENDING at 1, so no swap was taken
again and every later burst was held until rst_core_n, releases 1.0 to 1.4)
and the swap during a refresh (a SWAP command in the cycle that ends stage 5
or leaves stage 6 let the swap fall inside the refresh, releases 1.3 and
1.4). Software that may meet an earlier release gives SWAP only while
STATUS.SWAP_PENDING and STATUS.ROUND_BUSY read 0 (integration notes, section
10.2).

The run records are "Runs 38 to 45: release 2.0 laid out and signed off"
(the hold buffers by class, the ECO stage, the drop at the grade and the
release runs), "Runs 32 to 37: release 2.0 laid out at the 1.1 GHz grade",
"Timing survey of release 1.4's routed layout at 1.1 GHz" and "Function
checks and early constraint checks". The grade is derived in the block
specification, section 19.

Open items and known limits: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the power and the drop are estimates; DRC is the flow's
KLayout deck on the deck's own sample of 58 of 288 windows, and LVS traces
metal to the cell pins without device extraction; the drop budget was split
again at the grade (the VSS bump feed at the ramp SRAM reads 6.48 mV against
release 1.0's 6.0 mV share, and the M9 supply pins and the densest M8 and M9
pitch leave no grid fix inside the chip's floorplan); about 2,300 scan links
need a hold buffer only for the 15 ps kept; mutants 23, 30, 107 and 109
survive on reasoning, and 101 and 102 are caught only by the enable bench;
the swap bench does not require a refresh in a run; the latency of a swap at
a burst's first word was modelled for one alignment and the bench reaches
clk_dac phases 1 and 3; the swap model takes the fall of the round
controller's tx gate request from the RTL, which the specification leaves
open; and a core reset returns LIVE_TABLE to 0, so a table refused in the
manual mode that waits in TABLE0 goes live after a core reset unless software
has first copied the live table over it (interface specification, section
7.2). No chip-level timing, extraction or LVS has been run with the views.
The design is 65,537 placed functional cells (the spare check's count,
spares, ties, taps and fill aside) against about 50,000 planned, at three fit columns (block
specification, section 15).

## Build and test

The test command is `make ci`. It checks the reference model and its
vectors, peak data and manual-mode cases, runs the unit comparisons with the
model (the round controller, and the round controller with the tables among
them), the sign-off command's lock, design, bench, coverage and mutant checks
(with the enable and swap benches), synthesis, the flow through placement
with the scan chains and the spare cells, equivalence of the placed netlist
with the RTL, the early sign-off run in both modes, and the floorplan check
with the spares held to their plan. It ends with a line counting the steps
that passed and failed. `.ci/run` installs the Debian packages it needs and
calls it.

| Command | Does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, SRAMs, power grid, scan flop swap |
| `make place` | pins from the chip's floorplan, placement, scan chains, spare cells, repair, placement report |
| `make cts`, `make route`, `make final` | clock trunk and trees, scan chain order by clock leaf, routing, the ECO on the routed database, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage, views, feed points, sign-off command, worst paths and own checks (`SIGNOFF_FLAGS=--record` records) |
| `make own-checks` | floorplan and chains, spares against their plan, scan shift, four-state reset, SLVT share, clock targets by region, unit comparisons, drop by grid level against its split |
| `make spare-check`, `make spare-list`, `make spare-picture` | the final layout's spares against their plan, their list for the integration notes, their picture |
| `make power-feed`, `make ir-levels` | bump feed points for the IR check, drop split by grid level with drop maps |
| `make ir-placed` | drop of the placed design, each cell at its master's mean power, split by level |
| `make clock-trace` | stages of the latest clk_core clock path at SS and FF |
| `make equiv`, `make early` | equivalence of the placed netlist, placed DEF for the early run |
| `make unit-check`, `make model-check` | unit comparisons with the model, the model's vectors, peak data and manual-mode cases against a fresh run |
| `make timing-survey` | release 1.4 built from `6902e57` in a worktree and timed at the 1.1 GHz grade, with its failing paths by class |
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
| `tb/` | the top-level testbench, the enable and swap testbenches, the unit testbenches, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the swap interlock model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors, peak data and manual-mode cases written by `model/gen_cases.py` |
| `tests/faults/` | the faults of the sign-off configuration (RESULT_PEAK, the manual swap, the swap interlock) |
| `constraints/` | `func.sdc` and `shift.sdc` at the 1.1 GHz grade |
| `flow/` | flow settings and layout scripts, the survey's path report, and the chip's floorplan DEF (generated) |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks, the spare lattice, the floorplan DEF writer, the survey's classifier and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes (with the generated spare list), verification plan and design review |
| `runs/` | run table, run records, drop maps, pictures and report excerpts |

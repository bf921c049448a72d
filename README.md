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
columns. Release 1.4 runs at 1.0 GHz (250 MS/s). Release 2.0, in work on
main, is the 1.1 GHz grade (275 MS/s).

![Routed layout](doc/images/okenite_dpd_routed.png)

The picture shows the routed block of release 1.3 (`make doc-picture` at
`750b1c4`), whose base layers release 1.4 keeps: the table SRAMs on the west
edge, the capture SRAMs along the south edge under the chip's first full row
of supply bumps, the equation SRAM on the last full bump column and the ramp
SRAM on the south edge in the south-west. Release 1.4 changes only its metal,
on eleven spare cells, which are shown in `runs/images/spares_used_run30.png`.

## Status

Release 1.4 (`6902e57`) is the release, and is signed off: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of `6902e57`, with an empty
`build/` and the locked limits of that release compared, ended SIGNOFF PASS
for its configuration `okenite_dpd_eco2` (30 checks passed), with every own
check passed, and its release bars ended SIGNOFF PASS (run 31 in `runs/`).
Its hand-off views are built at that commit (`make eco2-views`). Each
release is rebuilt from its own commit with an empty `build/`: `git checkout
6902e57` (release 1.4, `make signoff`, which builds release 1.3 and the
change), `750b1c4` (release 1.3), `ac77be2` (release 1.2, with its change
configuration `signoff/okenite_dpd_eco1.toml`), `ccc3242` (release 1.1) or
`40bf916` (release 1.0). Their sign-off runs compare the lock with the files
locked now, which hold the 1.1 GHz grade, so an older commit's lock check
reads those files as changed, while its recorded run stands.

Main holds release 2.0's RTL and constraints at the 1.1 GHz grade, placed
only, with a trial tree and routing in the flow. It is not signed off, and
no layout of it is ordered yet. Its figures
come from the commit named in each row of the following table.

| Item | Limit or goal | Result on main | Run or check |
|---|---|---|---|
| SWAP in the cycle that ends stage 5 or leaves stage 6 (N1) | no swap while the refresh writes the spare table | closed: held to the end of stage 7, MANUAL_SWAP at 0 and 1 | round controller unit, 6 cases; swap bench in 12 runs; fault `swap_race` caught |
| SWAP in the cycle after a swap (interlock hang) | no effect, SWAP_PENDING falls | closed | unit of the round controller with the tables, 18 cases; fault `swap_hang` caught |
| Unit comparisons with the model | bit-exact | 56 of 56 cases | `make unit-check` |
| Bench and extra benches at 0.909 ns, RTL | every run passes | 12 of 12 in each of the three benches | sign-off `bench` (18 of 18 items) and `coverage` runs |
| Bench at 0.909 ns, synthesized and final netlists | every run passes | 24 of 24 items (three random starts and all ones) | sign-off `gatesim` on the trial layout of `make final` |
| Coverage, lines and branches | 90% | 98.2%, 96.8% (design bench alone) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 (28 and 16 by the design bench); mutant 8 caught by `manual_ampm` | sign-off `mutants` |
| Faults of the configuration | each caught | 6 of 6 (`manual_live`, `swap_suppressed`, `swap_race`, `swap_hang` and the two of RESULT_PEAK) | sign-off `faults` |
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` at 0.909 ns |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` at 0.909 ns |
| First-symbol latency | 24 cycles or less | 20 from idle; 19 and 21 with a swap at the first word (model's worst 21, bound 22 kept) | bench `test=workload` and `manual_ampm` |
| Release 1.4's layout timed at the grade | survey | -57.2 ps func SS, 444 of 20,631 endpoints, hold +15.5 ps, ports, gates and crossings met | `make timing-survey` |
| Placement of release 2.0 at the grade, worst setup at SS | -45 ps or better (5% of the period) | +17.5 ps, no failing endpoint (run 34) | placement report |
| Trial tree and routing at the grade | information | +18.5 ps after the tree, +15.1 ps routed, hold +15.9 ps at FF (runs 35 to 37, flow reports) | stage reports |
| Power of the workload at 0.909 ns | recorded | 65.5 mW on the trial layout (estimate) | sign-off `power` |
| CI, `.ci/run` on a clean clone with an empty HOME | 20 minutes | 9 of 9 steps passed in 963 s (dry run on `6b2a947`) | `make ci` |

The function checks ran on `7ff6e2b` (bench on `df02b86`, faults on
`3abc7e5`), the gate-level and power runs on the trial layout that `make
final` built from the same RTL, the survey on release 1.4 rebuilt from `6902e57`, the
placement on `d4f379c` (run 34) and the tree and routing on `fb2b607` (runs
35 to 37). The RTL, the synthesis script and the constraints of main are
those of `d4f379c`, and only the benches changed after it. The run
records are "Function checks and early constraint checks" (section 6),
"Timing survey of release 1.4's routed layout at 1.1 GHz" and "Runs 32 to
37: release 2.0 laid out at the 1.1 GHz grade", and the plan of the grade is
the block specification, section 19.

Release 1.4's errata, both fixed in release 2.0, are the interlock hang (a
SWAP command in the cycle after a swap keeps SWAP_PENDING at 1, so no swap is
taken again and every later burst is held until rst_core_n, releases 1.0 to
1.4) and the swap during a refresh (a SWAP command in the cycle that ends
stage 5 or leaves stage 6 lets the swap fall inside the refresh, releases 1.3
and 1.4). Software avoids both by giving SWAP only while STATUS.SWAP_PENDING
and STATUS.ROUND_BUSY read 0 (integration notes, section 10.2).

Open on main: release 2.0 has no sign-off run. Its layout is a trial,
judged by the flow's own reports, from one synthesis draw whose classes
moved by up to 20 ps between runs, and the layout is ordered once the bench
and its cases are locked. Known weaknesses, each listed in the verification
plan: the unit that holds the round controller with the tables clocks them
both ungated, so a swap done held high while the tx gate is shut is not
exercised; the swap bench does not require a refresh in a run; the latency
of a swap at a burst's first word was modelled for one alignment of the
command and the word, and the bench reaches clk_dac phases 1 and 3 of it;
mutants 23, 30, 107 and 109 survive, with reasoning and no proof; and a core
reset returns LIVE_TABLE to 0, so a table refused in the manual mode that
waits in TABLE0 goes live after a core reset unless software has first
copied the live table over it (interface specification, section 7.2). The
SRAM timing views are typical only, so paths through the SRAMs are
estimates.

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
| clk_core insertion delay, every flop and SRAM | 350 ps | 275.0 ps SS, 176.5 ps FF (5% derate) | `make eco2-clock-targets` at 6902e57 |
| clk_core skew | 80 ps | 55.8 ps SS, 40.3 ps FF (5% derate) | `make eco2-clock-targets` at 6902e57 |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 47.7 ps worst with the derate | `make eco2-clock-targets` at 6902e57 |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3% (8,655 of 9,279), +529.7 ps setup and +113.3 ps hold worst | `make eco2-clock-targets` at 6902e57 |
| SLVT share | 35% | 6.4% | `make eco2-slvt-share` at 6902e57 |
| Static IR drop per rail | 2% | 1.54% VDD, 1.56% VSS (10.7 mV, 10.9 mV) | sign-off `ir` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Release 1.3's base layers, ports, pins, pin order, outline | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off `goals` |
| Nets rerouted | 67 or fewer (1.5 times the plan's 45) | 46 | sign-off `goals` |
| Masks that differ from release 1.3 | M2 to M7, V1 to V6 only | those 12 | `make eco2-gds-layers` at 6902e57 |
| Unused spares against their plan, used ones listed | plan | 891 to plan, 11 used | `make eco2-spare-check` at 6902e57 |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence with the patched RTL's synthesis, structure | proved, clean | pass, no entry | sign-off `equiv`, `rtl`, `structure` |
| Bench on RTL and netlists | pass | 12 of 12 runs (five with a manual-mode run), gate level | sign-off `bench`, `gatesim` |
| Faults of the change caught | 2 of 2 | 2 of 2 | sign-off `faults` |
| Coverage, lines and branches | 90% | 98.2%, 96.8% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (86.7%, 80.0% by the design's own testbench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16, chains 5 and 13 with the used flops | `make eco2-scan-shift` at 6902e57 |
| Control outputs known after reset | every one | patched RTL, synthesized and final netlist | `make eco2-reset-x` at 6902e57 |
| Unit comparisons with the model | bit-exact | 32 of 32 cases, 16 of them the round controller's | `make eco2-unit-check` at 6902e57 |
| Power of the workload | recorded | 59.48 mW | sign-off `power` |

Known limits of release 1.4's figures: the SRAM timing views are typical
only, so paths through the SRAMs are estimates; the SRAMs' power is
Liberty's plus the specified figure, so the drop at them is an estimate; DRC
is the flow's KLayout deck on the deck's own sample of windows, and LVS
traces metal to the cell pins without device extraction. The design is
66,544 placed functional cells against about 50,000 planned, at three fit
columns (block specification, section 15).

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
| `make cts`, `make route`, `make final` | clock trunk and trees, routing, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage, views, feed points, sign-off command, worst paths and own checks (`SIGNOFF_FLAGS=--record` records) |
| `make own-checks` | floorplan and chains, spares against their plan, scan shift, four-state reset, SLVT share, clock targets by region, unit comparisons |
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

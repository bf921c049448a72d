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
columns. Release 2.2 runs at 1.1 GHz (275 MS/s), as releases 2.0 and 2.1 did, and
release 1.4 at 1.0 GHz.

![Routed layout](doc/images/okenite_dpd_routed.png)

The picture shows the routed block of release 2.2 (`make doc-picture` on the
layout of run 51): the table SRAMs on the west edge, the capture SRAMs along
the south edge under the chip's first full row of supply bumps, the equation
SRAM on the last full bump column and the ramp SRAM on the south edge in the
south-west.

## Status

Release 2.2 (`fc0eea3`) is the release, and is signed off. It is release 2.1
with one fault mended in the RTL and laid out again from synthesis on the
chip's floorplan. With no burst running, release 2.1 held an idle burst's
start word for a swap that became pending after the word was taken, so that
burst's first symbol left 23 or 24 cycles after its handshake, against the
22 cycles stated for a swap that meets the first word. A start word held
with no burst running now goes ahead of such a swap, which is taken in the
gap after that burst, and a swap pending before the word's handshake still
goes first (ports and register map, sections 3.2, 3.4 and 9).

Release 2.1 mended four faults of release 2.0: a pending swap is taken
between back-to-back bursts, LAST_CODE and ROUND_CYCLES read 0 while a round
runs, rst_axi_n no longer drops a window write that waits for the read
channel's window access, and a handshake that meets the fall of rst_axi_n or
rst_core_n is taken whole.

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of the candidate
`df92a14`, with an empty `build/` and the locked limits compared, ended
SIGNOFF PASS (30 checks passed) with every own check passed (run 51).
Commit `fc0eea3` adds only that run's `runs/signoff.csv`, its record and
report excerpts, the layout pictures and the spare list, so it is the
release commit. The release bars on run 51's build at the release commit
ended SIGNOFF PASS with the record check 18 of 18 (run 52). No target is
open, and `signoff/pending` holds no row. The hand-off views are those that run 51 built (sums in
`runs/excerpts/views_2_2.txt`).

Each release is rebuilt from its own commit with an empty `build/` by `make
signoff`: `git checkout fc0eea3` (release 2.2), `78150bc` (release 2.1),
`5d3a425` (release 2.0), `6902e57` (release 1.4, which builds release 1.3
and the change), `750b1c4` (release 1.3), `ac77be2` (release 1.2, with its
change configuration `signoff/okenite_dpd_eco1.toml`), `ccc3242` (release
1.1) or `40bf916` (release 1.0). The sign-off runs of releases 1.0 to 2.1
compare the lock with the files locked now, so an older commit's lock check
can read those files as changed, while its recorded run stands.

The targets against the measured results of release 2.2 are given in the
following table, all from run 51 on the clean checkout of `df92a14` unless
the row names another run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` at 0.909 ns |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less; 22 with a swap met at the first word | 20 from idle; 17 to 20 for every start word after a swap between bursts; 21 at worst with a swap met at the first word, over 50 alignments of the SWAP and the word | bench `test=workload`, `swap_boundary` and `swap_idle_word` |
| Setup, func and shift, SS TT FF, 5% derates | met | +31.7 ps worst (func, SS) | sign-off `slack`, 48 of 48 |
| Hold, func and shift, SS TT FF | met, 15 ps kept | +15.2 ps worst (func and shift, FF); worst output hold +54.4 ps (`s_axi_bresp[1]`), converter outputs +184.0 ps | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 270.1 ps SS, 171.2 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 50.6 ps SS, 35.2 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 43.8 ps worst with the derate | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3% (8,655 of 9,279), +482.5 ps setup and +110.5 ps hold worst | `make clock-targets` |
| SLVT share | 35% | 6.7% | `make slvt-share` |
| Static IR drop per rail, SRAMs at 4.4 and 2.2 mW | 2% | 1.48% VDD, 1.64% VSS (10.3 mV, 11.5 mV) | sign-off `ir` |
| Drop by grid level at the worst pin | split of the block specification, 19.10 | every level within its share (VSS bump feed 6.15 of 6.8 mV) | `make ir-levels` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Chip floorplan: outline, ports, pins, pin order, SRAM places | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, structure, crossings | proved, clean | pass; crossings with the raw resets reaching only their synchronizers | sign-off `equiv`, `rtl`, `structure`, `crossings` |
| Bench on RTL and netlists | pass | 18 of 18 items; 24 of 24 on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 97.9%, 96.5% by the design bench | sign-off `coverage` |
| Mutants caught, design bench alone | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 (18 of 20 with the extra benches); survivors 23, 30, 108 and 110 by reasoning | sign-off `mutants` |
| Faults of the configuration | each caught | 11 of 11, release 2.0's four faults and release 2.1's one included | sign-off `faults` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Spares against their plan | plan | 902 spares and 295 ties as planned | `make spare-check` |
| Unit comparisons with the model | bit-exact | 86 of 86 cases (swap_pair 48) | `make unit-check` |
| Power of the workload at 0.909 ns | recorded | 65.58 mW | sign-off `power` |
| Release bars, design bench alone, record check | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record 18 of 18, faults 11 of 11, mutants 28 of 30 and 16 of 20 | `signoff run --release` on run 51's build at `fc0eea3` (run 52) |
| CI, `.ci/run` on a clean clone with an empty HOME | 20 minutes | not met: 9 of 9 steps in 2,261 s (38 minutes) on `fc0eea3`, at lower priority beside the release bars; the function checks took 1,896 s of it | `make ci` |

Release 2.1 and release 2.2 are compared in the following table, release
2.1 from run 48 and release 2.2 from run 51.

| Figure | Release 2.1 (`78150bc`, run 48) | Release 2.2 (`fc0eea3`, run 51) |
|---|---|---|
| Worst setup, worst hold | +23.4 ps, +15.3 ps | +31.7 ps, +15.2 ps |
| clk_core insertion and skew, SS and FF (5% derate) | 277.4 / 59.4 ps, 179.1 / 43.1 ps | 270.1 / 50.6 ps, 171.2 / 35.2 ps |
| SLVT share | 8.4% | 6.7% |
| Static drop, VDD and VSS | 10.3 mV (1.47%), 11.4 mV (1.63%) | 10.3 mV (1.48%), 11.5 mV (1.64%) |
| Workload power | 65.44 mW | 65.58 mW |
| Placed cells, cell area | 67,114, 9,651.3 um2 | 67,426, 9,686.5 um2 |
| Latency of an idle burst whose start word a swap met after its handshake | 23 or 24 cycles, the burst on the new table (erratum) | 17 to 20 cycles, the burst on the old table and the swap after it |

On release 2.1 such a burst left at most 24 cycles after its word in the
sweep of the verification plan, section 12, so the 24-cycle limit of the
latency held there and only the stated 22 cycles did not (integration notes,
section 10.2).

The run records are "Runs 50 to 52: release 2.2 laid out and signed off",
"Runs 46 to 49: release 2.1 laid out and signed off" (the reset crossing on
release 2.0, the two flow fixes, the function checks and the release run),
"Runs 38 to 45: release 2.0 laid out and signed off", "Runs 32 to 37:
release 2.0 laid out at the 1.1 GHz grade", "Timing survey of release 1.4's
routed layout at 1.1 GHz" and "Function checks and early constraint checks".
The tests of release 2.2 are in the verification plan, section 12, those of
release 2.1 in section 11, and the grade is derived in the block
specification, section 19.

Open items and known limits: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the power and the drop are estimates; DRC is the flow's
KLayout deck on the deck's own sample of 58 of 288 windows, and LVS traces
metal to the cell pins without device extraction; the drop budget was split
again at the grade (block specification, section 19.10); mutants 23, 30,
108 and 110 survive on reasoning, and 101 and 102 are caught only by the
enable bench; the aperture of a reset inside a handshake's setup and hold
window is not simulated, and the crossing check and the verification plan's
reasoning (section 11.3) stand for it; a window write performed through
rst_axi_n that still waits for the path keeps the AW and W readies low after
the release (ports and register map, section 10.2), which a bench trial
showed but no run checks; no top-level run times a swap that becomes pending
at IL + 253, IL + 254 or I0 - 1, which the swap_pair unit checks against the
model; the edge at which swap_idle_word's SWAP is first seen pending comes
from the model, and the exact match of every step stands for it; a start
word held with no burst running whose successor has not arrived keeps a
pending swap waiting until its burst runs, as in release 2.0, and no run
checks that case; no top-level run reaches stage 6 any more; the swap bench
does not require a refresh in a run; the swap model takes the fall of the
round controller's tx gate request from the RTL, which the specification
leaves open; and a core reset returns LIVE_TABLE to 0, so a table refused in
the manual mode that waits in TABLE0 goes live after a core reset unless
software has first copied the live table over it (ports and register map,
section 7.2). The CI run takes about 38 minutes beside other runs against the
20 aimed at, because each build of the testbench in the sign-off command's
simulator takes about seven minutes. No chip-level timing, extraction or LVS has been run
with the views.
The design is 66,083 placed functional cells (the spare check's count,
spares, ties, taps and fill aside) against about 50,000 planned, at three fit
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
| `tests/faults/` | the faults of the sign-off configuration (RESULT_PEAK, the manual swap, the swap interlock, release 2.0's four faults, release 2.1's one) |
| `constraints/` | `func.sdc` and `shift.sdc` at the 1.1 GHz grade |
| `flow/` | flow settings and layout scripts, the survey's path report, and the chip's floorplan DEF (generated) |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks, the spare lattice, the floorplan DEF writer, the survey's classifier and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes (with the generated spare list), verification plan and design review |
| `runs/` | run table, run records, drop maps, pictures and report excerpts |

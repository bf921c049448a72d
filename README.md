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
columns. Release 2.1 runs at 1.1 GHz (275 MS/s), as release 2.0 did, and
release 1.4 at 1.0 GHz.

![Routed layout](doc/images/okenite_dpd_routed.png)

The picture shows the routed block of release 2.1 (`make doc-picture` on the
layout of run 48): the table SRAMs on the west edge, the capture SRAMs along
the south edge under the chip's first full row of supply bumps, the equation
SRAM on the last full bump column and the ramp SRAM on the south edge in the
south-west.

## Status

Release 2.1 (`78150bc`) is the release, and is signed off. It is release 2.0
with four faults mended in the RTL and laid out again from synthesis on the
chip's floorplan:

- a pending swap was taken only once the transmit path had drained, PA tail
  included, so under back-to-back bursts it was never taken (it is now taken
  between bursts, from the last symbol's table read);
- LAST_CODE and ROUND_CYCLES kept the previous round's values while a round
  ran (they now read 0 from its start);
- rst_axi_n dropped a window write that waited for the read channel's window
  access (it is now performed, with its response dropped);
- a handshake that met the fall of rst_axi_n or rst_core_n could reach the
  core with mixed address or data bits, or raise a false FORMAT or RESERVED
  event (the ready flops now clear from the synchronized reset, after the
  second edge, and such a handshake is taken whole).

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of the candidate
`e402cbc`, with an empty `build/` and the locked limits compared, ended
SIGNOFF PASS (30 checks passed) with every own check passed (run 48), and
the release bars on its build at the release commit ended SIGNOFF PASS with
the record check 18 of 18 (run 49).
Commit `78150bc` adds only that run's `runs/signoff.csv`, its record and
report excerpts, the layout pictures and the spare list, so it is the release
commit. No target is open, and `signoff/pending` holds no row. The hand-off
views are those that run 48 built (sums in `runs/excerpts/views_2_1.txt`).

Each release is rebuilt from its own commit with an empty `build/` by `make
signoff`: `git checkout 78150bc` (release 2.1), `5d3a425` (release 2.0),
`6902e57` (release 1.4, which builds release 1.3 and the change),
`750b1c4` (release 1.3), `ac77be2` (release
1.2, with its change configuration `signoff/okenite_dpd_eco1.toml`),
`ccc3242` (release 1.1) or `40bf916` (release 1.0). The sign-off runs of
releases 1.0 to 2.0 compare the lock with the files locked now, so an older
commit's lock check can read those files as changed, while its recorded run
stands.

The targets against the measured results of release 2.1 are given in the
following table, all from run 48 on the clean checkout of `e402cbc` unless
the row names another run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` at 0.909 ns |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 from idle; latency 17 to 20 for every start word after a swap between bursts | bench `test=workload` and `swap_boundary` |
| Setup, func and shift, SS TT FF, 5% derates | met | +23.4 ps worst (func, SS) | sign-off `slack`, 48 of 48 |
| Hold, func and shift, SS TT FF | met, 15 ps kept | +15.3 ps worst (func and shift, FF); converter output hold +29.7 ps | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 277.4 ps SS, 179.1 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 59.4 ps SS, 43.1 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 49.7 ps worst with the derate | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3% (8,655 of 9,279), +476.0 ps setup and +121.8 ps hold worst | `make clock-targets` |
| SLVT share | 35% | 8.4% | `make slvt-share` |
| Static IR drop per rail, SRAMs at 4.4 and 2.2 mW | 2% | 1.47% VDD, 1.63% VSS (10.3 mV, 11.4 mV) | sign-off `ir` |
| Drop by grid level at the worst pin | split of the block specification, 19.10 | every level within its share (VSS bump feed 6.13 of 6.8 mV) | `make ir-levels` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Chip floorplan: outline, ports, pins, pin order, SRAM places | unchanged | unchanged | sign-off `frozen`, 5 of 5 |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, structure, crossings | proved, clean | pass; crossings with the raw resets reaching only their synchronizers | sign-off `equiv`, `rtl`, `structure`, `crossings` |
| Bench on RTL and netlists | pass | 18 of 18 items; 24 of 24 on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 97.9%, 96.4% by the design bench | sign-off `coverage` |
| Mutants caught, design bench alone | 85% of 30, 70% of 20 | 28 of 30, 16 of 20 (18 of 20 with the extra benches); survivors 23, 30, 106 and 108 by reasoning | sign-off `mutants` |
| Faults of the configuration | each caught | 10 of 10, release 2.0's four faults included | sign-off `faults` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Spares against their plan | plan | 954 spares and 313 ties as planned | `make spare-check` |
| Unit comparisons with the model | bit-exact | 84 of 84 cases (swap_pair 46) | `make unit-check` |
| Power of the workload at 0.909 ns | recorded | 65.44 mW | sign-off `power` |
| Release bars, design bench alone, record check | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record 18 of 18, mutants 28 of 30 and 16 of 20 | `signoff run --release` on run 48's build at `78150bc` (run 49) |
| CI, `.ci/run` on a clean clone with an empty HOME | 20 minutes | not met: 9 of 9 steps in 1,870 s (31 minutes) on `78150bc`, at lower priority beside the release bars; the function checks took 1,595 s of it | `make ci` |

Release 2.0 and release 2.1 are compared in the following table, release
2.0 from run 43 and release 2.1 from run 48.

| Figure | Release 2.0 (`5d3a425`, run 43) | Release 2.1 (`78150bc`, run 48) |
|---|---|---|
| Worst setup, worst hold | +21.5 ps, +15.2 ps | +23.4 ps, +15.3 ps |
| clk_core insertion and skew, SS and FF (5% derate) | 270.8 / 53.6 ps, 174.4 / 38.7 ps | 277.4 / 59.4 ps, 179.1 / 43.1 ps |
| SLVT share | 6.8% | 8.4% |
| Static drop, VDD and VSS | 10.6 mV (1.52%), 11.8 mV (1.68%) | 10.3 mV (1.47%), 11.4 mV (1.63%) |
| Workload power | 65.28 mW | 65.44 mW |
| Placed cells, cell area | 66,872, 9,614.4 um2 | 67,114, 9,651.3 um2 |
| Pending swap under back-to-back bursts | never taken (erratum) | taken between bursts, the next burst on the new table |
| LAST_CODE, ROUND_CYCLES during a round | previous round's (erratum) | 0 |
| Window write waiting behind a read at rst_axi_n | dropped (erratum) | performed, response dropped |
| Ready flops at a reset's fall | cleared by the raw reset at once; a handshake at the fall could be taken in part (erratum) | cleared by the synchronized reset after the second edge; a handshake is taken whole |

Software on release 2.0 leaves a gap with no word held while SWAP_PENDING
reads 1, reads LAST_CODE and ROUND_CYCLES only after ROUND_DONE or
ROUND_ERROR, and writes again after rst_axi_n every table or ramp word whose
response it did not see (integration notes, section 10.2).

The run records are "Runs 46 to 49: release 2.1 laid out and signed off"
(the reset crossing on release 2.0, the two flow fixes, the function checks
and the release run), "Runs 38 to 45: release 2.0 laid out and signed off",
"Runs 32 to 37: release 2.0 laid out at the 1.1 GHz grade", "Timing survey of
release 1.4's routed layout at 1.1 GHz" and "Function checks and early
constraint checks". The tests of release 2.1 are in the verification plan,
section 11, and the grade is derived in the block specification, section 19.

Open items and known limits: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the power and the drop are estimates; DRC is the flow's
KLayout deck on the deck's own sample of 58 of 288 windows, and LVS traces
metal to the cell pins without device extraction; the drop budget was split
again at the grade (block specification, section 19.10); mutants 23, 30,
106 and 108 survive on reasoning, and 100 and 101 are caught only by the
enable bench; the aperture of a reset inside a handshake's setup and hold
window is not simulated, and the crossing check and the verification plan's
reasoning (section 11.3) stand for it; a window write performed through
rst_axi_n that still waits for the path keeps the AW and W readies low after
the release (ports and register map, section 10.2), which a bench trial
showed but no run checks; no top-level run times a swap that becomes pending
at IL + 253, IL + 254 or I0 - 1, which the swap_pair unit checks against the
model; no top-level run reaches stage 6 any more; the swap bench does not
require a refresh in a run; the swap model takes the fall of the round
controller's tx gate request from the RTL, which the specification leaves
open; and a core reset returns LIVE_TABLE to 0, so a table refused in the
manual mode that waits in TABLE0 goes live after a core reset unless software
has first copied the live table over it (ports and register map, section
7.2). The CI run takes about 31 minutes against the 20 aimed at, because each
build of the testbench in the sign-off command's simulator now takes about
seven minutes. No chip-level timing, extraction or LVS has been run with the
views.
The design is 65,708 placed functional cells (the spare check's count,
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
| `tests/faults/` | the faults of the sign-off configuration (RESULT_PEAK, the manual swap, the swap interlock, release 2.0's four faults) |
| `constraints/` | `func.sdc` and `shift.sdc` at the 1.1 GHz grade |
| `flow/` | flow settings and layout scripts, the survey's path report, and the chip's floorplan DEF (generated) |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks, the spare lattice, the floorplan DEF writer, the survey's classifier and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes (with the generated spare list), verification plan and design review |
| `runs/` | run table, run records, drop maps, pictures and report excerpts |

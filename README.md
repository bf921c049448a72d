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

## Status

Release 1.1 is commit `ccc3242`. `make signoff` on a clean checkout of it,
with an empty `build/`, ended SIGNOFF OPEN: 27 checks passed with the locked
limits compared, every locked limit passed, and every own check passed (run
16 in the run records of `runs/`). The one open item is the release's own
die goal of 26,600 um2, which signoff/pending lists: the die is 27,099.8 um2,
because the fit feed and the solver side came to 2,869.7 um2 at synthesis
after three attempts against a target of 2,500 um2. The design is therefore
not signed off against that goal, while it meets the specification's limits
(the locked die goal of 29,335 um2 among them). That run wrote
runs/signoff.csv. The release bars (`signoff run signoff/okenite_dpd.toml --release`) on the
same build, at commit `87ca6c7`, which adds only that run's records, ended
SIGNOFF FAIL on that goal alone, since nothing may stay open there: 28
checks passed, the record check among them. The RTL was frozen at commit
`7bc0968` and the outline at `f46db43`.

Release 1.0 is commit `40bf916`, signed off with SIGNOFF PASS on a die of
29,334.6 um2 (run 13). It is rebuilt from its commit: `git checkout 40bf916`
and `make signoff` with an empty `build/`.

Release 1.1 recovers a quarter of the fit feed's and the solver's area
without a change at the ports: the testbench passes bit for bit, a sample
still takes 4.0 core cycles and the first symbol 20, and the register map and
round codes are unchanged (Okenite-DPD block specification, section 15). The
outline was derived again from that netlist at 52% and 1.2:1, and the SRAMs
that draw most are placed against the chip's bump array. Hold is repaired to
15 ps for the chip's flat timing. The differences between the two releases
are given in the following table, each from its release run.

| Figure | Release 1.0 (run 13, `40bf916`) | Release 1.1 (run 16, `ccc3242`) |
|---|---|---|
| Fit feed and solver side, synthesized | 3,845.5 um2 | 2,869.7 um2 |
| Synthesized cells, cell area | 61,125, 13,480.7 um2 | 56,138, 12,506.5 um2 |
| Placed cells, final | 68,805 | 66,664 |
| Die area | 29,334.6 um2 (186.678 x 157.140 um) | 27,099.8 um2 (179.874 x 150.660 um) |
| Utilization, floorplan and final | 52.3%, 54.7% | 52.4%, 55.7% |
| Workload power | 61.9 mW | 59.5 mW |
| Worst setup, worst hold | +25.4 ps, +7.4 ps | +26.1 ps, +15.5 ps |
| clk_core insertion and skew, SS (5% derate) | 279.9 ps, 57.4 ps | 270.1 ps, 52.3 ps |
| Static drop, VDD and VSS | 1.63%, 1.29% | 1.53%, 1.56% |
| Training round | 43,017 cycles | 43,251 cycles |

The following table gives the targets against the measured results, all from
run 16 on commit `ccc3242`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,251 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +26.1 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met | +15.5 ps worst (func and shift, FF) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 270.1 ps SS, 172.5 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 52.3 ps SS, 36.5 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 43.5 ps worst with the derate (10.3 ps nominal) | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 93.3%, +536.3 ps setup and +105.1 ps hold worst | `make clock-targets`, sign-off `slack` |
| SLVT share | 35% | 7.0% | `make slvt-share` |
| Static IR drop per rail | 2% | 1.53% VDD, 1.56% VSS (10.7 mV, 10.9 mV) | sign-off `ir` |
| Die area, specification's goal | 29,335 um2 | 27,099.8 um2 | sign-off `goals` |
| Die area, release 1.1 goal | 26,600 um2 | 27,099.8 um2, open | sign-off `goals`, signoff/pending |
| Fit feed and solver side at synthesis | 2,500 um2 | 2,869.7 um2, missed after three attempts | `scripts/area_breakdown.py` |
| Placed cells, final | about 50,000 planned, 150,000 ceiling | 66,664 (56,130 synthesized) | sign-off `size` |
| Utilization | 52% at the floorplan | 52.4% floorplan, 55.7% final | `make check-floorplan`, `make slvt-share` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, RTL against final netlist | proved | pass | sign-off `equiv`, `rtl` |
| Bench on RTL and netlists | pass | 12 of 12 runs, gate level from four starts | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 97.8%, 96.3% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90.0%, 90.0% (86.7%, 80.0% by the design's own bench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Unit comparisons with the model | bit-exact | 7 of 7 cases | `make unit-check` |
| Power of the workload | recorded | 59.5 mW | sign-off `power` |

Open: the release's die goal (27,099.8 against 26,600 um2) and with it the
area target of the fit feed and the solver side (2,869.7 against 2,500 um2),
for the cause given in the block specification, section 15.4: the feed's
twelve products at one a cycle and its operand, basis, half-product and
sample registers remain. Left open as known weaknesses, with their records:
eight mutants survive the design's own bench (8, 23, 25 and 30 of the 30;
101, 102, 107 and 109 of the 20), of which the enable testbench catches 25,
101 and 102 but does not count at a release, and the other five change
nothing at the ports that the locked testbench reaches; the worst VDD
standard cell pin takes 1.16 mV on its rails against a budget of 1 mV there,
at a clock buffer, while the whole drop stays within its limit.

Known limits of these figures: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the drop at them is an estimate; DRC is the flow's
KLayout deck on the deck's own sample of windows, and LVS traces metal to the
cell pins without device extraction. The design is 66,664 placed cells
against about 50,000 planned, at three fit columns (Okenite-DPD block
specification, section 15).

## Build and test

The test command is `make ci`. It checks the reference model and its vectors,
runs the unit comparisons with the model, the sign-off command's lock,
design, bench, coverage and mutant checks,
synthesis, the flow through placement with the scan chains, equivalence of the
placed netlist with the RTL, the early sign-off run in both modes and the
floorplan check, and ends with a line counting the steps that passed and
failed. `.ci/run` installs the Debian packages it needs and calls it.

| Command | Does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make floorplan` | floorplan, SRAMs, pins, power grid, scan flop swap |
| `make place` | placement, scan chains, repair, placement report |
| `make cts`, `make route`, `make final` | clock trunk and trees, routing, final database, DEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF in func and shift, netlist, SPEF, SDC of both modes |
| `make signoff` | every stage, the feed points, the sign-off command, the worst paths and the own checks (`SIGNOFF_FLAGS=--record` records) |
| `make own-checks` | floorplan and chains, scan shift, four-state reset, SLVT share, clock targets by region, unit comparisons |
| `make power-feed`, `make ir-levels` | bump feed points for the IR check, drop split by grid level with drop maps |
| `make ir-placed` | drop of the placed design, each cell at its master's mean power, split by level |
| `make clock-trace` | stages of the latest clk_core clock path at SS and FF |
| `make equiv`, `make early` | equivalence of the placed netlist, placed DEF for the early run |
| `make ci` | the checks of every landing |

Each stage runs again only when the content of its inputs changes. `build/`
holds every result and is not committed.

The project needs the machine's sign-off command (`signoff`), the
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, and the
synthesis, layout, simulation and equivalence tools listed with their versions
and steps in `tools/README.rst`. Sign-off is
`signoff run signoff/okenite_dpd.toml`, and only its SIGNOFF PASS counts.

## Contents

| Path | Holds |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the enable testbench, the unit testbenches, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, the generated feed points and open items |
| `doc/` | the block specification, ports and register map, integration notes, verification plan and design review |
| `runs/` | run table, run records, drop maps and report excerpts |

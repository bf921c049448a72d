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

The picture shows the routed block (`make doc-picture`): the table SRAMs on the
west edge, the capture SRAMs in the south-east, the equation SRAM on the east
edge and the ramp SRAM on the south edge.

## Status

Main is not signed off. It carries the area recovery of release 1.1 in the
fit feed and the solver (Okenite-DPD block specification, section 15), and
its floorplan follows each synthesis at 52% until the outline is frozen
again. The figures below are release 1.0's. Release 1.0 is signed off and is
rebuilt from its commit: `git checkout 40bf916` and `make signoff` with an
empty `build/`.

Release 1.0 is commit `40bf916`. `make signoff` on a clean checkout of it,
with an empty `build/`, ended SIGNOFF PASS: 28 checks passed, the locked
limits compared, and every own check passed (run 13 in the run records of
`runs/`). That run wrote runs/signoff.csv. The release bars
(`signoff run signoff/okenite_dpd.toml --release`) on the same build, at
commit `c0791dd`, which adds only that run's records, also ended SIGNOFF
PASS, with 29 checks passed. The design is signed off.
Nothing stands in signoff/pending. The RTL is frozen at commit `8da85d6`, and
the outline at 186.678 um x 157.140 um.

The static IR drop, open in the first full pass, is closed by a grid designed
to a drop budget (M8 and M9 straps of each rail every 5.4 um, an M5 to M7 grid
over every SRAM) and by the chip's feed model, a 45 um bump array with both
rails alternating (runs 11 and 12). The drop rests on that feed, which the
chip must provide (Okenite-DPD integration notes, section 9).

The following table gives the targets against the measured results, all from
run 13 on commit `40bf916`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,017 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +25.4 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met | +7.4 ps worst (func, FF, an AXI input) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 279.9 ps SS, 175.8 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 57.4 ps SS, 39.6 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 41.1 ps worst with the derate (6.8 ps nominal) | `make clock-targets` |
| clk_core flops behind the four gates, enable checks | 85%, met at SS and FF | 94.6%, +529.9 ps setup and +123.9 ps hold worst | `make clock-targets`, sign-off `slack` |
| SLVT share | 35% | 7.5% | `make slvt-share` |
| Static IR drop per rail | 2% | 1.63% VDD, 1.29% VSS (11.4 mV, 9.05 mV) | sign-off `ir` |
| Die area, frozen outline | 29,335 um2 | 29,334.6 um2 | sign-off `goals` |
| Placed cells, final | about 50,000 planned, 100,000 ceiling | 68,805 (61,117 synthesized) | sign-off `size` |
| Utilization | 52% at the floorplan | 52.3% floorplan, 54.7% final | `make check-floorplan`, `make slvt-share` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, RTL against final netlist | proved | pass | sign-off `equiv`, `rtl` |
| Bench on RTL and netlists | pass | 12 of 12 runs, gate level from four starts | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 98.1%, 96.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 90.0% (90.0%, 80.0% by the design's own bench) | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Unit comparisons with the model | bit-exact | 7 of 7 cases | `make unit-check` |
| Power of the workload | recorded | 61.9 mW | sign-off `power` |

Nothing is open at sign-off. Left open as known weaknesses, with their
records: four mutants (1, 23, 108, 110) survive every bench and change nothing
at the ports or enables; the worst hold, +7.4 ps at the s_axi_araddr inputs
at FF, leaves little for the chip's own flat timing; the insertion delay grew
by 15 ps with the new grid for a cause not traced; and the release bars count
the enable testbench out, so its three caught mutants do not appear there.

Known limits of these figures: the SRAM timing views are typical only, so
paths through the SRAMs are estimates; the SRAMs' power is Liberty's plus the
specified figure, so the drop at them is an estimate; DRC is the flow's
KLayout deck on the deck's own sample of windows, and LVS traces metal to the
cell pins without device extraction. The design is 68,805 placed cells against
about 50,000 planned, at three fit columns (Okenite-DPD block specification,
section 15).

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

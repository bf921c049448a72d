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

The design is not signed off. The whole sign-off run ends SIGNOFF OPEN: 27
checks pass, DRC and LVS among them, and the static IR drop is open. It misses
its 2% limit on both rails (signoff/pending), because the grid below M8 leaves
about 12 mV of drop even beside a feed point, so the lower grid is the next
work. Every own check passes on the final layout. The RTL is frozen at commit
`8da85d6`: later RTL changes need a reason from a report, a review or a
failing test.

The following table gives the targets against the measured results. The
sign-off figures come from the recorded whole run on commit `d8ec7f9`
(runs/signoff_run.rst, run 10), on the layout that `make signoff` built from a
clean checkout of commit `cdf0f86`, which has the same RTL, constraints and
flow. The own checks come from that `make signoff` run (run 9), and the bench
figures are the same on every commit since `8da85d6`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Samples, core cycles each | 4.0 or less | 4.00 | bench `test=workload` |
| Training round | 50,000 cycles or less | 43,017 | bench `test=workload` |
| First-symbol latency | 24 cycles or less | 20 | bench `test=workload` |
| Setup, func and shift, SS TT FF | met | +22.8 ps worst (func, SS) | sign-off `slack`, 42 of 42 |
| Hold, func and shift, SS TT FF | met | +12.2 ps worst (FF) | sign-off `slack` |
| clk_core insertion delay, every flop and SRAM | 350 ps | 264.9 ps SS, 167.1 ps FF (5% derate) | `make clock-targets` |
| clk_core skew | 80 ps | 51.4 ps SS, 34.5 ps FF (5% derate) | `make clock-targets` |
| clk_dac, clk_axi against clk_core at crossings | 80 ps | 12.4 ps worst | `make clock-targets` |
| clk_core flops behind the four gates | 85% | 94.6% | `make clock-targets` |
| SLVT share | 35% | 7.1% | `make slvt-share` |
| Static IR drop per rail | 2% | 4.98% VDD, 12.5% VSS | sign-off `ir`, open |
| Placed cells, final | about 50,000 planned, 100,000 ceiling | 70,260 (61,117 synthesized) | `make slvt-share`, sign-off `size` |
| Utilization | 52% at the floorplan | 52.3% floorplan, 55.1% final | `make check-floorplan`, `make slvt-share` |
| Router violations, DRC, LVS | clean | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence, RTL against final netlist | proved | pass | sign-off `equiv`, `rtl` |
| Bench on RTL and netlists | pass | 12 of 12 runs, gate level from four starts | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | 97.6%, 95.9% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | sign-off `mutants` |
| Scan chains shift through | every chain | 16 of 16 | `make scan-shift` |
| Control outputs known after reset | every one | RTL, synthesized and final netlist | `make reset-x` |
| Power of the workload | recorded | 62.1 mW | sign-off `power` |

## Build and test

The test command is `make ci`. It checks the reference model and its vectors,
runs the sign-off command's lock, design, bench, coverage and mutant checks,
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
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every stage, the sign-off command and the own checks |
| `make own-checks` | floorplan and chains, scan shift, four-state reset, SLVT share, clock targets |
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
| `tb/` | the top-level testbench, the benches of the own checks, and models of two SRAMs that the kit leaves empty |
| `model/` | bit-exact reference model, the case generator and the diagonal-load check |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `scripts/` | the own checks and the CI step runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration, verification and design review |
| `runs/` | run table, run records and report excerpts |

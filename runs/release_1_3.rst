.. ============================================================================
.. release_1_3.rst : release 1.3 with spare cells, runs 20 to 25
.. ============================================================================

==================================================
Runs 20 to 25: release 1.3 with spare cells
==================================================

Release 1.3 is a new layout from synthesis on release 1.2's outline, pins and
SRAM places, with RESULT_PEAK in the RTL and spare cells over the core
(Okenite-DPD block specification, section 18). Runs 20 to 24 are its
development, and run 25 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of the release commit, followed by the release bars.

1. Sources and floorplan
========================

The RTL, the testbench and the case files are release 1.2's (release 1.1's
sources with the change's RTL and test patches applied), and equal the
locked files. The locked tb/pending (one row, ``*``) is not copied into the
project, where it would be a second list beside signoff/pending. The result
peak unit joined make unit-check, and make model-check generates and
compares the peak data. The two RESULT_PEAK faults now patch rtl/ directly.
Release 1.2's change scripts left make signoff and CI.

The chip's floorplan is handed to the flow as a DEF written by
scripts/floorplan_def.py from release 1.2's final layout (run 19):
flow/release_1_2_floorplan.def, with die, rows, pins and the eight SRAMs
fixed. flow/pins.tcl places every signal pin from it with its layer, shape
and place, and checks each against its interface's edge. The SRAMs are
placed by flow/macros.tcl as before, and the sign-off command's frozen check
holds the final layout to the floorplan DEF (ports, pins, pin order, outline
and the SRAM places). The frozen check reads a netlist from its start and
refused the first floorplan DEF, which held no cell:

::

    ERROR frozen       0 of 1 items passed, 132 s
            error run: .../frozen/start.v holds no cell in okenite_dpd

The SRAMs' places follow the chip's bump array (block specification, section
11.3), so the floorplan DEF holds them, and the frozen check passed 5 of 5.

2. Development (runs 20 to 24)
==============================

Run 20 laid out release 1.2's RTL from synthesis without spares, with the
pins from the floorplan DEF, to measure the block before the spares: 67,031
cells (taps and fill aside), 9,567.9 um2, setup +16.7 ps and hold +16.2 ps
at the routing stage. The spare plan (block specification, section 18) was
written and handed to its reading before the insertion and check scripts
were written. Runs 21 and 22 were made while the reading was under way, and
run 23 and later carry its findings (design review, section 7).

=====  =================================================================  ==========================================
Run    Change                                                             Result
=====  =================================================================  ==========================================
20     release 1.2's RTL, pins from the floorplan DEF, no spares           routed, setup +16.7 ps, hold +16.2 ps
21     spares inserted after global placement (flow/spares.tcl)            871 spares; clock pins of the 61 spare
                                                                           flops left open (caught, see below)
22     every input tied, clock pins included                               every spare check passed; setup +22.9
                                                                           ps, hold +16.1 ps at routing
23     the reading's findings: two AND4 in a control cluster, the flop     902 spares; make signoff: frozen refused
       in the middle of its row, clusters clear of the halos               the cell-less floorplan DEF, the scan
                                                                           shift check counted the spare flops,
                                                                           hold +13.5 ps at scan_in[5] (shift, FF)
24     SRAMs in the floorplan DEF, spare flops left out of the scan        frozen 5 of 5 on run 23's layout; slack
       shift check, scan inputs padded to 55 ps                            check: setup +31.1 ps, hold +15.6 ps
=====  =================================================================  ==========================================

In run 21 the insertion tied only the pins of signal type, so the flops'
clock pins (type CLOCK) were left open. The chain check and the spare check
both failed on its placed DEF (excerpts/spare_checks_bad_inputs.txt):

::

    FAIL  spare flop clocks            0 of 61 SDFH matching spare_* on a tie cell and left out of the chain checks, the rest on a clock, not spare_c01_00, spare_c01_12, spare_c02_00
    FAIL  spare connections            2139 spare inputs on 275 tie nets of their own cluster, at most 8 a net (limit 8), outputs open, not spare_c01_00/CLK unconnected; spare_c01_12/CLK unconnected; spare_c02_00/CLK unconnected

The same run showed the chain check taking a functional AND gate on a
chain's last flop for the chain's scan_en gate, which it now tells apart by
its enable. Run 23's make signoff ended SIGNOFF FAIL on frozen alone, with
every other sign-off check passed, and its own checks failed only the scan
shift, which counted the 62 unscanned spare flops as flops off the chains.
The scan input hold at FF read 13.5 ps, where the clock tree stage had left
45.5 ps at its estimate: the routes took 32 ps, more than the 30 ps that the
stage allowed. The stage now pads each scan input to 55 ps (15 ps and 40 ps
for the routes), which added six hold buffers in run 24.

Each of the project's spare checks was seen to fail on a bad input: the
placed DEF of run 21, run 23's netlist with one spare clock pin opened, run
24's layout without its 32 general clusters, and one spare moved beside an
SRAM (excerpts/spare_checks_bad_inputs.txt).

3. Flow changes
===============

The flow's scripts and settings changed as given in the following table,
each for the reason given.

==========================================  ==========================================================
Change                                      Reason
==========================================  ==========================================================
flow/pins.tcl places every pin from the     the chip's floorplan keeps release 1.2's pins, which the
floorplan DEF (PIN_FLOORPLAN_DEF)           pin placer would move with a new netlist
flow/spares.tcl as PRE_RESIZE_TCL, with     the spares in the placement stage, fixed and dont_touch
scripts/spare_plan.py                       before any repair (section 18.7)
SCAN_EXCLUDE = spare_* (stitch, chain       spare flops stay out of the chains (section 18.4)
check, scan shift check)
post_cts.tcl pads scan inputs to 55 ps      the routes took 32 ps of the scan inputs' hold (run 23)
scripts/check_spares.py in make signoff     the spares held to their plan on the placed and final
and the floorplan check                     layouts
==========================================  ==========================================================

No other setting changed: the outline, the SRAM placement, the grid, the
feed points, the clock tree settings and the 15 ps hold margin of the
routed repair are release 1.1's.

4. Release run (run 25)
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release commit 750b1c4 with an empty build folder, beside the locked limits,
and took 36 minutes on 8 cores. It ended:

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27100 (at most 26600) [open: ...]
    PASS  faults       2 of 2 items passed, 167 s
    SIGNOFF OPEN okenite_dpd (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The only open item is release 1.1's own die goal, which the frozen outline
keeps missed. Every own check passed: the floorplan and chain check (31 of
31), the spare check (7 of 7), the scan shift through all 16 chains, the
four-state reset on the RTL and the synthesized and final netlists, the SLVT
share, the clock targets by region in both modes at SS and FF (76 of 76),
the unit comparisons (16 of 16) and the feed point check. The check lines
are in excerpts/signoff_release_1_3.txt, the worst paths of each mode and
corner in excerpts/worst_paths_1_3.txt, the clock regions in
excerpts/clock_regions_1_3.txt and the spare check in
excerpts/spare_check_1_3.txt.

The structure and equivalence checks ran with no entry for the spares and
printed no finding about them, so none was added. The equivalence check
compares outputs and paired registers: 10,116 of 10,116 registers of the
synthesized netlist, and no spare flop, since no spare drives an output or a
register. Its list of points that are not proved (equiv/points.txt) is
empty. The rtl check's 1,642 points that rest on random runs (rtl/points.txt)
are registers of the fit array (639), the fit feed (607), the filter, the
delay search, the ramp and the solver, as in release 1.2 (1,646), and no
spare.

The release bars then ran on run 25's build, on the tree of 750b1c4 with
run 25's runs/signoff.csv, and took 28 minutes. They fail on the same item
alone, as they must while it is open, with the record 18 of 18
(excerpts/signoff_release_bars_1_3.txt):

::

    PASS  mutants      2 of 2 items passed, 1499 s
    FAIL  goals        4 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 167 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL okenite_dpd (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

At the bars the mutant check counts the design's own testbench alone: 26 of
30 (86.7% against 85%) and 16 of 20 (80% against 70%), with release 1.1's
survivors. Coverage is 97.8% of lines and 96.3% of branches.

5. Spares as measured
=====================

The spares of the final layout of run 25 are given in the following table
(make spare-check), against the plan.

==========================================  ====================  ==========================
Figure                                      Measured              Plan
==========================================  ====================  ==========================
Clusters, general and control               32 and 15             lattice on the cells
Spare cells, tie cells                      902, 295              per the insertion's list
Share of the 66,544 functional cells        1.36%                 1.0% to 2.0%
Spare and tie area                          107.2 and 12.9 um2    about 124 um2
Largest distance, functional cell to a      23.8 um               at most 25 um
spare flop
Spares within 2 um of an SRAM               0                     none
Tie net loads                               at most 8             at most 8
Spares per 100 cells, control units         13.1 and 1.6          denser at control
against fit array and feed
==========================================  ====================  ==========================

By master: SDFHx1 62, NAND2x1 124, NOR2x1 124, AND2x2 47, OR2x2 62, AO21x1
62, OAI21x1 47, OA21x2 47, AOI21x1 47, AO22x1 47, AOI22x1 47, XOR2x1 47,
INVx1 47, BUFx2 47, AND4x1 30, NOR3x1 15. The following picture shows the
spare and tie cells in red (make spare-picture, run 25).

.. image:: images/spares_run25.png
   :width: 600

6. Release 1.2 against release 1.3
==================================

The main figures of the two releases are given in the following table,
release 1.2 from run 19 and release 1.3 from run 25.

=============================  ==================================  ==================================
Figure                         Release 1.2 (ac77be2)               Release 1.3 (750b1c4)
=============================  ==================================  ==================================
Placed cells (fill, decap and  66,748                              67,879, of them 902 spares and
taps aside)                                                        295 spare ties
Cell area, utilization         9,558.7 um2, 55.8%                  9,671.0 um2, 56.2%
Setup slack, worst             +26.1 ps (func, SS)                 +31.1 ps (func, SS)
Hold slack, worst              +15.5 ps (func and shift, FF)       +15.6 ps (func and shift, FF)
clk_core insertion, skew SS    270.1 ps, 52.3 ps                   275.0 ps, 55.8 ps
clk_core insertion, skew FF    172.5 ps, 36.5 ps                   176.5 ps, 40.3 ps
Crossings, worst with derate   43.5 ps                             47.7 ps
Static drop, VDD and VSS       10.7 mV (1.53%), 10.9 mV (1.56%)    10.7 mV (1.53%), 10.9 mV (1.56%)
Power of the workload          59.57 mW (leakage 1.115)            59.47 mW (leakage 1.114)
Signal wire length             366,678 um                          370,553 um
SLVT share                     6.9%                                6.4%
Mutants caught                 27 of 30, 18 of 20 (26, 16 by the   27 of 30, 18 of 20 (26, 16 by the
                               design's own testbench)             design's own testbench)
Faults caught                  2 of 2                              2 of 2
=============================  ==================================  ==================================

The spares cost 120 um2 and 0.4 points of utilization, as planned, and no
measurable power. The other differences come from a new placement and
tree: clk_core insertion and skew grew by 3.5 to 5 ps at SS and FF, within
the tree builder's variation between placements (block specification,
section 8.6), and every clock target still holds.

7. What went unchecked
======================

* No metal-only change has been made on the spares (design review, R6). The
  steps of section 18.9 are a plan.
* The timer's check_setup lists the 62 spare flops' clock pins as unclocked
  register pins. The sign-off command's constrained and crossings checks leave
  them out because the pins are at a constant, and no own check reads that
  report.
* The leaf-net distance that a used spare flop's clock would need was not
  measured.
* The scan input padding of 55 ps rests on one measured gap of 32 ps
  (scan_in[5], run 23), and no later stage times these paths.
* SRAM timing is typical-only, DRC ran on the deck's sample of windows, and
  LVS has no device extraction, as in release 1.2.

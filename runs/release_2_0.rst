.. ============================================================================
.. release_2_0.rst : release 2.0 at 1.1 GHz, runs 38 to 45
.. ============================================================================

====================================================
Runs 38 to 45: release 2.0 laid out and signed off
====================================================

Release 2.0 is release 1.4's function with the swap race and the interlock
hang fixed, laid out from synthesis at the 1.1 GHz grade on the chip's
floorplan (release 1.2's outline, pins, pin order and SRAM places). Runs 32
to 37 ("Runs 32 to 37: release 2.0 laid out at the 1.1 GHz grade") were the
trial layouts of the RTL work. Run 38 is the layout that was signed off,
runs 39, 40 and 42 the grid trials for the drop at the grade, run 41 the
first release run, run 43 the release run, run 44 its release bars and run
45 the clean rebuild of the release commit. Every layout run used 4 threads for synthesis, floorplan, placement
and the tree and 8 for routing and the final stage.

1. Hold buffers by class (run 37 against run 38)
================================================

The trial route of run 37 ended with 6,263 cells named as hold buffers by
the repair (7,030 inserted over the tree, global route and routed repair,
some of them later removed or resized). Each was followed forward through
the chain of hold buffers that it belongs to, to the pins that the chain
feeds, and classed by the kind of pin. The same count on release 1.4's
routed layout (run 31's build) gives 6,699, of which 4,481 were inserted at
its tree stage, so the 4,300 or so quoted for release 1.3 is the tree
stage's share and not the layout's total. The classes are given in the
following table.

=====================================================  =======  =======  =======  =======
Pins fed by the chain                                  Run 31   Run 37   Run 38   Run 43
                                                       (1.4)
=====================================================  =======  =======  =======  =======
Scan input (SI) of a scan flop                         4,729    4,714    2,318    2,351
Data input of a flop                                   881      591      868      920
Output ports, through their port buffers (dac_*)       502      514      530      493
SRAM inputs, through the inverters before them         551      391      380      414
Other                                                  36       53       12       10
All hold buffers                                       6,699    6,263    4,108    4,188
Inserted at the tree stage                             4,481    4,288    2,176    2,173
=====================================================  =======  =======  =======  =======

Three quarters of run 37's hold buffers sat on scan links, which are timed
for hold in func mode with scan_en at 0 because the flop's SI hold check has
no condition, and in shift mode with the same tree. A fast-corner timing of
every link of run 37 (Q of one flop to SI of the next, extracted
parasitics) showed that the nominal clock skew of a link is within 10 ps
either way and is the same for links with and without a buffer (mean -0.2
and +0.1 ps). The links differ in pessimism removal. A link inside one leaf
net of the tree shares the whole clock path but the last wire, and read
+21.8 ps of hold slack with no buffer. A link between two leaf nets shares
only the path down to the common branch, and the 5% early and late derates
of the last two levels (about 7 ps) put it just under the 15 ps kept:

.. code-block:: text

   same leaf      u_align_corr/acc_im[0][16] -> abs_im[0]/SI        clock reconvergence pessimism  -22.2   slack 21.8 (no buffer)
   two leaves     u_align_corr/square_im[25] -> abs_im[1]/SI        clock reconvergence pessimism  -15.4   slack 33.3 (one HB1xp67)

The chains were stitched by location before the tree, in bands of 10.8 um,
so 4,178 of the 10,095 links crossed from one leaf net to another. Of those,
74% carried a hold buffer, against 25% of the links inside a leaf.

The fix is a reorder of each chain after the tree is built
(flow/scan_reorder.tcl, called by the post-tree hook before repair). Each
chain keeps its flops, its first and its last flop, so the chain report, the
scan ports and the synchronizer rule at the chain's end stand, and its flops
of one leaf net follow each other, in the order in which the old chain first
reached each leaf and in the old order within a leaf. The links across leaf
nets fell from 4,178 to 422, the tree stage's hold repair from 3,542
endpoints and 4,288 buffers to 1,401 and 2,176, and the hold buffers of the
routed layout from 6,263 to 4,108. Cells fell from 68,989 to 65,135 and cell
area from 9,794.1 to 9,532.5 um2 at the routing stage. The released layout
(run 43, another placement draw after the SRAM grid change of section 3)
holds 4,188 hold buffers, against 6,699 in release 1.4's layout.

The scan links that still carry a buffer (2,291 of 10,095) lie inside one
leaf net, with a nominal skew within 2 ps, so they are the links whose own
clock-to-output delay is short against the SI hold time, the 8 ps
uncertainty and the 15 ps kept. They go only with the margin, which stays.
The converter outputs need their 530 buffers for the 300 ps hold of the
converter, about 15 on each of the 35 paths, because the sign-off command
holds port registers to the mean clock arrival, so the output registers
cannot be clocked late instead. The SRAM inputs keep the 50 ps of hold that
the SRAM model asks at every corner.

2. ECO stage in make final (run 38)
===================================

The hold repair on extracted routes had run after detailed routing, inside
make route. It now opens make final, as a scripted ECO on the routed
database: the final report step reads the routed database, removes the
fillers, repairs setup, hold (15 ps), slew and capacitance on extracted
parasitics and routes the changed nets, places the fillers again, and then
writes the final database, DEF, netlist and SPEF, from which the GDS is
merged. The sign-off command, the own checks and make views read that
layout. The first try stopped because the final step clears the flow's
filler list:

.. code-block:: text

   Error: final_report.tcl, 5 can't read "::env(FILL_CELLS)": no such element in array

The ECO now takes the filler masters from the fillers that it removes. The
routed database of run 38 and the ECO's result are compared in the following
table (flow reports at SS and FF, func mode, 5% derates).

==============================  ===========  ===========
Figure                          Routed       After ECO
==============================  ===========  ===========
Setup, SS (ps)                  +9.2         +9.2
Hold, FF (ps)                   +12.4        +15.0
Hold endpoints under 0 ps       150          0
Hold buffers inserted           n/a          1,595
Cells resized                   n/a          402
==============================  ===========  ===========

The ECO's hold buffers went mostly to scan links (1,239) and flop data
inputs (301) whose extracted slack lay between 0 and 15 ps, which shows how
many scan links sit just at the margin kept.

Run 38's routed setup (+9.2 ps) is 5.9 ps below run 37's (+15.1 ps) with the
same RTL and synthesis. Only the tree stage changed, through the chain
order, so this is the draw spread of section 5 of the trial record, and the
worst class was not traced again.

3. Drop at the grade (runs 39, 40 and 42)
==========================================

The first split by level was read on run 37's layout with its sign-off
workload power, and then on run 41's (section 4). Both first read the SRAMs
at the 1.0 GHz figures (4.0 and 2.0 mW), which flow/ir_levels.tcl held as
constants, so the first solve read 11.81 mV on VSS where the sign-off ir
check read 12.3 mV. The script now takes the SRAM power from the limits
file, and its first solve equals the sign-off figure (12.09 and 12.33 mV on
run 41). The split of run 41 at the grade's SRAM power is given in the
following table (mV), against the budget of the block specification,
section 12.3.

==========================================  =========  =========  ============
Level                                       VDD        VSS        Budget
==========================================  =========  =========  ============
Bump feed, spreading through M9 and M8      5.80       6.49       6.0
M9, V8 and M8 under a fed strap             0.57       0.34       1.0
V7 to M5                                    3.69       3.49       4.0
V4 to V2 and the SRAM pins (M4 bars)        2.03       2.01       2.0
M2, V1 and M1 rails                         0.00       0.00       1.0
Worst drop                                  12.09      12.33      14.0
==========================================  =========  =========  ============

The VSS bump feed and the V4 arrays on the SRAM bars are over their shares.
Grids were tried on placed or routed copies of the layout, with the sign-off
instance power of run 37 or 41 reduced to the instances of each copy (the
figures are therefore a little low, and are compared with each other, not
with the table above).

=====  ===================================================  =========  =========  =========================
Run    Grid                                                 VDD (mV)   VSS (mV)   Result
=====  ===================================================  =========  =========  =========================
38     M8 and M9 1.6 um on 5.4 um, SRAM M5 on 2.16 um       11.42      11.60      VSS bump feed 6.02 mV
39     M8 and M9 2.0 um on 6.2 um                           10.61      11.47      VSS bump feed 5.61 mV,
                                                                                  moves the M9 supply pins
40     M8 2.0 um on 6.2 um, M9 as run 38                    11.18      12.37      worse
42     SRAM M5 on 1.08 um, the rest as run 38               10.61      11.77      V4 level 0.49 and 1.39 mV
=====  ===================================================  =========  =========  =========================

Run 39 cuts the VSS bump feed by 0.41 mV, but its M9 straps are the block's
supply pins, which the chip's floorplan keeps and the sign-off command's
frozen check holds to the floorplan DEF. A first try with 2.4 um straps
stopped at the kit's width limit (PDN-0107, 2.0 um). Run 40 widens M8 alone,
and its new pitch moved the VSS strap off the path from the south-edge pad
to the ramp SRAM, so the worst VSS drop rose by 0.77 mV. M8 and M9 already
run at the densest pitch that the spacing rule of wide straps allows, so the
bump feed was not mended in the grid. Run 42 halves the pitch of the SRAM
grid's M5 straps, which doubles the V4 arrays on the SRAM bars, and takes
that level from 2.03 to 0.49 mV on VDD and from 2.01 to 1.39 mV on VSS. The
grid of run 42 is kept, and the budget was split again at the grade with its
total of 14 mV (block specification, section 19.10): bump feed 6.8 mV, M9 to
M8 0.7 mV, V7 to M5 4.2 mV, V4 to V2 1.5 mV and rails 0.8 mV. make ir-levels
holds each level at the worst pin to that split and joins the own checks.
With the old split on run 41's layout it fails, as it must:

.. code-block:: text

   VSS worst pin: 12.33 mV (1.76%) at u_tx_ramp/u_ramp/u_mem (22.4890, 4.8960)
     bump feed to M9             6.49 mV   budget  6.00 mV   FAIL
     V4 to V2, M4 bars           2.01 mV   budget  2.00 mV   FAIL
   levels over budget: VSS bump feed to M9, VSS V4 to V2, M4 bars     (exit 1)

The halved SRAM grid also changed the floorplan database, and placement
drew again from it: run 42 routed at +14.8 ps setup in the flow against run
38's +9.2 ps, with 4,188 hold buffers.

4. First release run (run 41)
=============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of bcf5253 (run 38's layout) with an empty build folder. It rebuilt
the layout byte for byte (the same final DEF as run 38), ended SIGNOFF PASS
(30 checks passed) and passed every own check. Two faults of the project's
own were found in it, so its record was not committed:

* The sign-off's worst hold at FF was the converter's output hold, +13.7 ps
  at dac_q[4], and +14.6 ps at the input s_axi_wstrb[3], below the 15 ps
  kept, where the flow's ECO had read +15.0 ps. The port budgets stand
  against a reference register near the mean clock arrival, which the flow
  had chosen at the tree stage on the placement estimate and kept to the
  end. The ECO now reads the SDC again on the extracted routes before it
  repairs (commit dc0f8d7), and the sign-off's slack check then read +15.2
  ps of hold at FF in both modes and +16.3 ps of output hold, with setup
  unchanged.
* make ir-levels read the SRAMs at the 1.0 GHz figures (section 3).

A release run of dc0f8d7 was started and stopped in its first stage when
the second fault was found, and decided nothing.

5. Release run (run 43)
=======================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` ran on a clean
checkout of 4d86aab with an empty build folder, beside the locked limits,
and took 67 minutes. It built run 42's layout byte for byte (the same final
DEF as the development build), wrote the hand-off views, and ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 595 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  faults       6 of 6 items passed, 546 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS okenite_dpd: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed: the floorplan and chains (31 of 31), the spares on
the placed and final layouts (7 of 7 each), the scan shift through all 16
chains (36 of 36), the four-state reset on the RTL and the synthesized and
final netlists (13 of 13 each), the SLVT share (6.8%), the clock targets by
region in both modes at SS and FF (76 of 76), the unit comparisons (62 of
62) and the drop split by level against the grade's split. The check lines,
the worst paths and the own checks are in excerpts/signoff_release_2_0.txt
and excerpts/own_checks_2_0.txt, and the sums of the views in
excerpts/views_2_0.txt. The main figures are given in the following table
with run 41's.

======================================  ==============  ==============
Figure                                  Run 41          Run 43
======================================  ==============  ==============
Setup, func SS (ps)                     +14.6           +21.5
Hold, func and shift FF (ps)            +13.7 (port)    +15.2
Output hold at the converter, FF (ps)   +13.7           +19.7
Placed cells (taps and fill aside)      66,730          66,872
Cell area (um2)                         9,621.1         9,614.4
Hold buffers                            4,114           4,188
SLVT share                              n/a             6.8%
Workload power at 0.909 ns (mW)         65.39           65.28
Static drop VDD, VSS (mV)               12.1, 12.3      10.6, 11.8
Mutants, all and control                28/30, 18/20    28/30, 18/20
Coverage, lines and branches            98.2%, 96.9%    98.2%, 96.9%
======================================  ==============  ==============

The worst setup path runs in a fit column, from b_im into the low half of the
real product (+21.5 ps), and the fit feed's tap sums follow within 2 ps. The
worst hold path at FF is a scan link in the solver (+15.2 ps). The mutant
survivors are 23 and 30 of the 30 and 107 and 109 of the 20, as before
(verification plan, section 10). By the design's own testbench alone the
figures are 28 of 30 and 16 of 20.

6. Release bars (run 44)
========================

The release commit 5d3a425 adds to 4d86aab only run 43's runs/signoff.csv,
this record with its excerpts, the layout pictures and the spare list, so no
input of any stage changed. The release bars ran on run 43's build, with the
tree of 5d3a425, ``signoff run signoff/okenite_dpd.toml --release -j 12``,
and took 46 minutes (excerpts/signoff_release_bars_2_0.txt):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2057 s
   PASS  faults       6 of 6 items passed, 609 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okenite_dpd: 31 passed; not applicable: antenna, rebuilt, levels

At the bars the mutant and coverage checks count the design testbench alone:
28 of 30 and 16 of 20 mutants, 98.2% of lines and 96.8% of branches. The two
control mutants that the sign-off run caught and the bars do not, 101 and
102, are caught by the enable testbench (fail_range). The survivors and their
reasons are in the verification plan, section 10.8. The record check compared
all 16 figures with runs/signoff.csv, each equal to the recorded value up to
the file's rounding.

7. Clean rebuild of the release commit (run 45)
===============================================

``make signoff SIGNOFF_CORES=12`` ran without --record on a clean checkout of
5d3a425 with an empty build folder and took 64 minutes
(excerpts/signoff_clean_rebuild_2_0.txt). It built the same final DEF as run
43 (the same sha1), and views equal to run 43's but for the date in the GDS
header, and ended:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 618 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okenite_dpd: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of the record check equals the committed value up to the file's
rounding, and every own check passed as in run 43, the drop split among
them. The release commit therefore holds its own record.

8. Not checked
==============

* The grid trials of runs 39, 40 and 42 used instance power reduced to the
  instances of each copy, so their figures compare with each other only.
* The SRAM timing views are typical only, and the SRAMs' power is Liberty's
  plus the specified figure, so paths through the SRAMs, the power and the
  drop are estimates.
* DRC ran on the deck's sample of 58 of the die's 288 windows, and LVS traces
  metal to the cell pins without device extraction.
* No chip-level timing, extraction or LVS was run with the views, and the
  models were not compared with flat timing of the netlist and SPEF.
* The CI dry run on 5d3a425 (9 of 9 steps) ran at lower priority beside the
  release bars and took 1,509 s, so it does not show the time of CI alone.

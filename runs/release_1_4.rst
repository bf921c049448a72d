.. ============================================================================
.. release_1_4.rst : release 1.4, MANUAL_SWAP on the spares, runs 26 to 31
.. ============================================================================

==========================================================
Runs 26 to 31: release 1.4, MANUAL_SWAP on the spare cells
==========================================================

Release 1.4 adds CTRL.MANUAL_SWAP and the SWAP command in the last cycle of
stage 7 to release 1.3 as a metal-only change on its spare cells
(Okenite-DPD block specification, sections 17.9 to 17.16). Run 26 rebuilt
release 1.3 and anchored the start's digest to it, runs 27 to 29 are the
change's development, and run 30 is ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of the release candidate f26b305, followed by the release
bars. Run 30 ended SIGNOFF FAIL on one fault check whose command remade the
faulty copy, which commit 6902e57 fixes. Run 31 is the same make signoff on a
clean checkout of 6902e57, followed by the release bars on its build: the
change's configuration ended SIGNOFF PASS in both, so release 1.4 is commit
6902e57.

1. The start and its anchor (run 26)
====================================

The locked files now include the flow's scripts and settings that build
release 1.3's layout, and they equal commit 750b1c4. Run 26 rebuilt release
1.3 from them with an empty build folder and ran make signoff on it. Its
final DEF and final netlist equal run 25's byte for byte (run 25's build was
still on the machine), make spare-list gave doc/spare_cells.csv unchanged
(1,197 rows), every figure of runs/signoff.csv came out equal, and 115 of
the 116 figures of the report were equal, the other being a simulation time.
The clock, clock target and chain reports were equal too. The run ended
SIGNOFF OPEN on release 1.1's die goal alone, as run 25 did, with 30 checks
passed (run 25 wrote the record and so did not judge it).

Only then was the digest of the start written (eco2/release_1_3.digest, by
scripts/layout_digest.py). Besides every component and pin, it now holds
every net's whole entry, connections, routed wires and vias, hashed one net
at a time and grouped by unit. make eco2-start-check compares the rebuilt
final DEF with it before every change run. Run 25's own DEF passes it. It
failed on a copy of the project with the clock routing layers changed from
M4 to M3 (59 of 62 groups) and on release 1.3's final DEF with one wire point
moved by 36 nm (one group). A first copy with ROUTING_LAYER_ADJUSTMENT
changed built the same layout and passed, because the platform's global
route script sets the layer adjustment itself. The lines are in
excerpts/release_1_3_anchor_1_4.txt and excerpts/digest_bad_inputs_1_4.txt.

2. Development (runs 27 to 29)
==============================

The plan was written and handed to its reading at commit 47332a2, with the
change script's first form beside it. The reading's eight findings are in
the design review, section 8. Runs 27 and 28 were made while it ran, run 27
on copies of the start, and run 29 and the release run carry its findings.

=====  =================================================================  ==========================================
Run    Change                                                             Result
=====  =================================================================  ==========================================
27     trials of eco2/edit.tcl on copies of the rebuilt start: the used   frozen 5 of 5 both ways; renamed flops
       flops renamed to their RTL registers, and kept as spares; direct   read as 2 cells removed and 2 added, kept
       SI hops, then a spare BUFx2 in each SI                             names 0; 41 nets rerouted; equivalence
                                                                          passed; SI hold 12.8 ps, then 29 ps
28     make eco2 with the committed scripts (f183f86), the CTRL bit       23 checks passed, setup +31.1 ps, hold
       behind s_axi_rdata[16], the nearest flop of chain 13               +14.96 ps (below the 15 ps kept), 45
                                                                          nets rerouted
29     the CTRL bit between cfg_capture_timeout[7] and s_axi_rdata[0]     setup +31.1 ps, hold +15.5 ps, 46 nets
       (0309cf3); test patch, faults, mutants                             rerouted; bench 18 of 18, faults 2 of
                                                                          2, mutants 27/30 and 18/20
=====  =================================================================  ==========================================

The frozen check counted a renamed spare flop as a cell removed and a cell
added (excerpts/names_trial_1_4.txt), against goals of zero, so the used
spares keep their names, and equivalence pairs them with their RTL registers
by function.

Run 28's hold miss came from the CTRL bit's own sink. It joined
clknet_leaf_5_clk_axi with 8.5 um of clock wire, which slowed that leaf by
about 1.3 ps, and the leaf's weakest endpoint, s_axi_rdata[0]'s scan input
from cfg_capture_timeout[7] on leaf 7, fell from 16.3 to 14.96 ps at FF
(excerpts/hold_leaf5_1_4.txt). Every clk_axi leaf's weakest endpoint held 16.0
to 17.1 ps in release 1.3, so another leaf would only have moved the miss.
The bit therefore takes that hop: it stands between cfg_capture_timeout[7]
and s_axi_rdata[0], feeds s_axi_rdata[0] from its own leaf (18.0 ps), and
takes the hop from leaf 7 through its buffer (40.8 ps). The worst hold is
then 15.5 ps, on a clk_axi scan hop (s_axi_rdata[4] to
cfg_capture_timeout[15]) that lost 1.1 ps with the change's routes and was
not traced further.

Each of the project's new checks was seen to fail on a bad input: the digest
(above), the spare check on the change's layout without its cell report and
with a report that names an unused spare
(excerpts/spare_checks_bad_inputs_1_4.txt), the floorplan check on the final
DEF with its filler cells counted (93.9% against at most 70%), and the mask
check on a copy of the change's GDS with one cell moved by 54 nm (13 layers
outside M2 to M7 and V1 to V6, excerpts/gds_layers_1_4.txt).

3. Flow changes
===============

Release 1.3's flow is unchanged and locked. The change adds the files in the
following table, each for the reason given.

==========================================  ==========================================================
File                                        Reason
==========================================  ==========================================================
eco2/eco2.mk, included by the Makefile      the change's make rules, run by make signoff after
                                            release 1.3's sign-off
eco2/rtl.patch, eco2/tests.patch,           the RTL and test changes as patches on a copy of the
eco2/cases, eco2/faults                     locked sources, the model's cases and two faults
eco2/edit.tcl, eco2/route.tcl               the netlist change on the spares with incremental global
                                            routing, and detailed routing with no repair
eco2/release_1_3.digest                     the start held to release 1.3 as released
eco2/report_paths.tcl                       the new paths' slack by mode and corner
signoff/okenite_dpd_eco2.toml               the change's sign-off configuration and goals
scripts/layout_digest.py (nets)             the wiring is what a metal-only change alters
scripts/check_spares.py (--used)            unused spares held to the plan, used ones listed
scripts/placed_view.py                      the floorplan check on a final DEF without its fill
scripts/gds_layers.py                       only M2 to M7 and V1 to V6 may differ from release 1.3
==========================================  ==========================================================

4. Release run (run 30)
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the
release candidate f26b305 with an empty build folder, beside the locked
limits, and took 89 minutes on 8 cores. It rebuilt release 1.3, held it to
the digest (PASS in all 62 groups), made the change and ran the sign-off
command on both configurations:

::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN okenite_dpd (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

    PASS  frozen       5 of 5 items passed, 189 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  faults       1 of 2 items passed, 722 s
            fail swap_suppressed: the command exited with 0 and did not print 'FAIL  train_ctrl/'
    SIGNOFF FAIL okenite_dpd_eco2 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Release 1.3's configuration ended as in runs 25 and 26, OPEN on release 1.1's
die goal alone. The change's configuration failed on the fault
swap_suppressed alone. Its command, make eco2-unit-check, remade the patched
copy of the RTL in the fault's copy of the project (its log begins with the
copy's remake) and so ran the train_ctrl unit on the unfaulted RTL, where all
16 cases passed. In run 29 the same command had kept the faulty copy and
failed 6 of 16 cases. make eco2-unit-check depends on the copy, which make
remakes when its stamp is newer than the copy's design.json, so the file
dates in the fault's copy of the project most likely decided it. This was not
traced further. Commit 6902e57 gives the fault
make eco2-unit-run, which runs the units on the copy as it stands. The fault
manual_live was caught by the bench as in run 29. Every other check of the
change passed, every goal among them (no cell added, removed, moved or
resized, 46 nets rerouted against at most 67), and every own check of both
layouts passed: for the change, the floorplan and chain
check (31 of 31), the spare check (8 of 8, the used spares listed), the mask
check, the scan shift through all 16 chains with the change's chain report,
the four-state reset on the patched RTL and the change's synthesized and
final netlists, the SLVT share, the clock targets by region in both modes at
SS and FF (76 of 76) and the unit comparisons (32 of 32). The check lines are
in excerpts/signoff_release_1_4.txt and the worst paths of each mode and
corner in excerpts/worst_paths_1_4.txt.

The release bars then ran on run 30's build, on the tree of 6902e57 with run
30's runs/signoff.csv, and took 48 minutes (excerpts/signoff_release_bars_1_4.txt).
The build is the one that 6902e57 makes, because that commit changes only the
fault's make target and its command:

::

    PASS  mutants      2 of 2 items passed, 2003 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 814 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okenite_dpd_eco2: 31 passed; not applicable: antenna, rebuilt, levels

At the bars the mutant check counts the design's own testbench alone: 26 of
30 and 16 of 20, with release 1.3's survivors. Coverage is 98.2% of lines and
96.8% of branches.

A clean make signoff of commit 6902e57 remained, and run 31 (section 5) is
that run.

5. Release run of 6902e57 (run 31)
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
6902e57 with an empty build folder, beside the locked limits, on a new
machine of the same kind, and took 152 minutes on 8 cores (run 30 took 89 on
the earlier machine, with the same thread count). It rebuilt release 1.3,
held it to the digest (PASS in all 62 groups), made the change and ran the
sign-off command on both configurations
(excerpts/signoff_release_run31_1_4.txt):

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27100 (at most 26600) [open: ...]
    SIGNOFF OPEN okenite_dpd (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 993 s
    SIGNOFF PASS okenite_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.3's configuration ended as in runs 25, 26 and 30, OPEN on release
1.1's die goal alone. The change's configuration passed every check it ran,
both faults caught (excerpts/faults_run31_1_4.txt): swap_suppressed by the
train_ctrl unit comparison on the faulty copy, 6 of 16 cases failed, and
manual_live by the bench, 2 of its runs failed. With --record the figures are
written, not compared. The 32 rows that run 31 wrote to runs/signoff.csv
equal the committed file, which holds run 30's rows, so that file is
unchanged. Every own check of both layouts passed. The change's are in
excerpts/own_checks_run31_1_4.txt: floorplan and chains 31 of 31, spares 8 of
8 with the 11 used listed, the mask check (M2 to M7 and V1 to V6 alone), scan
shift 36 of 36 through all 16 chains, the four-state reset 13 of 13 on each
of the patched RTL and the change's synthesized and final netlists, the SLVT
share (6.4%), the clock targets 76 of 76 and the unit comparisons 32 of 32.

The change's worst paths, its new paths' slack, its changed nets and its
clock regions, as make wrote them in run 31, equal run 30's excerpts line
for line (worst_paths_1_4.txt, eco_paths_1_4.txt, nets_changed_1_4.txt and
the table of clock_regions_1_4.txt), and the spare list that make
eco2-spare-list regenerated from run 31's layout equals doc/spare_cells.csv.
Mutants (27 of 30 and 18 of 20, 26 of 30 and 16 of 20 by the design's own
testbench, with release 1.3's survivors), coverage (98.2% of lines, 96.8% of
branches), power (59.48 mW) and the static drop (1.535% VDD, 1.563% VSS)
are run 30's. The sha256 sums of the change's final DEF and GDS and of its
hand-off views are in excerpts/views_run31_1_4.txt. Run 30's sums were not
recorded, so the equality of the two runs' layouts rests on these reports
and figures, not on a compare of the files.

The release bars then ran on run 31's build, on the same tree of 6902e57
with its runs/signoff.csv, and took 59 minutes on 8 cores
(excerpts/signoff_release_bars_run31_1_4.txt):

::

    PASS  mutants      2 of 2 items passed, 2656 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 858 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okenite_dpd_eco2: 31 passed; not applicable: antenna, rebuilt, levels

At the bars the mutant check counts the design's own testbench alone: 26 of
30 (86.7%) and 16 of 20 (80.0%), with release 1.3's survivors. Coverage is
98.2% of lines and 96.8% of branches, and each of the 16 recorded figures
equals its row in runs/signoff.csv. Release 1.4 is therefore commit 6902e57,
signed off by run 31 and its bars.

6. The change as measured
=========================

The netlist change is the plan's (block specification, section 17.11): eleven
spares of clusters spare_c09 and spare_c04, two SDFHx1, two AOI22, a NOR3, an
AND4, an AO21, an OR2, an AOI21 and two BUFx2, every one with its instance
name kept. Equivalence with the synthesis of the patched RTL passed with no
entry. The following picture shows the used spares in red and their nets in
yellow (make eco2-picture), the clock leaf and scan enable nets among them.

.. image:: images/spares_used_run30.png
   :width: 600

The change's figures against its goals and against release 1.3 are given in
the following table, from run 30, which run 31 gave again.

==================================  =============  ==================  ==================
Figure                              Goal           Release 1.3         Release 1.4
==================================  =============  ==================  ==================
Cells added, removed, moved,        0 each         n/a                 0, 0, 0, 0
resized
Nets rerouted                       67 or fewer    n/a                 46
Base layers, ports, pins, pin       unchanged      n/a                 unchanged (frozen,
order, outline                                                         5 of 5)
Masks that differ                   M2 to M7, V1   n/a                 M2 to M7, V1 to V6
                                    to V6
Worst setup, worst hold             met, 15 ps     +31.1 ps, +15.6 ps  +31.1 ps, +15.5 ps
                                    hold kept
Wire length                         n/a            370,553 um          370,836 um
clk_core insertion and skew, SS     350, 80 ps     275.0, 55.8 ps      275.0, 55.8 ps
clk_core insertion and skew, FF     350, 80 ps     176.5, 40.3 ps      176.5, 40.3 ps
Ungated sinks, clk_axi sinks        n/a            623, 306            624, 307
Chains 5 and 13                     balanced       713 and 303         714 and 304
Static drop, VDD and VSS            2%             1.53%, 1.56%        1.54%, 1.56%
Workload power                      n/a            59.47 mW            59.48 mW
==================================  =============  ==================  ==================

The new paths' worst slack from make eco2-paths is given in the block
specification, section 17.15. The worst is the CTRL bit to its latched copy
at FF, 24.5 ps of hold, and the shift paths hold at least 29.0 ps.

7. What went unchecked
======================

* The digest's anchor is the rebuild's equality with run 25, which was still
  on the machine. A later machine can rebuild and compare with the digest,
  but not with run 25's files. Run 31 ran after the machine was replaced,
  and its rebuild of release 1.3 matched the digest in all 62 groups.
* The change was routed with the router's own detailed routing of the
  touched nets, and 1 to 2 other nets were routed again with them. The
  worst hold path lost 1.1 ps with the change's routes, which was not traced
  to a net.
* A SWAP command in the last cycle of stage 7 is tested in the round
  controller's unit only, and a SWAP in the cycle that ends stage 5 or 6 is
  covered by no test (design review, N1).
* SRAM timing is typical only, DRC runs on the deck's sample windows, and
  LVS traces metal to the cell pins without device extraction, as for
  release 1.3.

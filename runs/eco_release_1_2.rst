.. ============================================================================
.. eco_release_1_2.rst : the release 1.2 change and its sign-off run
.. ============================================================================

===============================================
Runs 17 to 19: RESULT_PEAK on release 1.1
===============================================

Release 1.2 adds RESULT_PEAK at 0x0050 as a change on release 1.1's routed
database (Okenite-DPD block specification, section 17). Run 17 is the
development of the change on a rebuilt release 1.1, judged by the sign-off
command's checks run in groups. Run 18 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7bd3ffe, which builds
release 1.1 and then the change, and signs off both. Run 19 is the same on
the release commit ac77be2, followed by the release bars.

1. The change
=============

The change script (eco/eco.tcl) adds 84 cells to release 1.1's final
netlist: the flag res_peak_valid (SDFHx1) with its OAI21, an OA21 and an
INV that clear the search's best metric only as a search starts, and 80
gates of the read and write decode and response in the AXI slave. It moves
and removes no cell of release 1.1 and resizes none. The following picture
shows the new cells in red and their nets in yellow, from the final DEF of
run 18 (``make eco-picture``).

.. image:: images/eco1_cells_run18.png
   :width: 600

The 30 NOR2 gates of the read data and peak_off stand beside best_metric
and the flag, the OR2 gates beside the read data flops, and the decodes
beside the address registers. The flag stands on clknet_leaf_13_clk_core
with RESULT_DELAY's flops and follows res_delay[1] in scan chain 6, which
becomes 714 flops long.

The sign-off command's frozen check measured the change against release
1.1's final DEF as make rebuilt it, as given in the following table.

=================  ========  ========  ======
Figure             Measured  Estimate  Goal
=================  ========  ========  ======
cells_added        84        96        144
cells_removed      0         0         n/a
cells_resized      0         0         n/a
cells_moved        0         0         n/a
nets_rerouted      200       218       327
=================  ========  ========  ======

The routed repair found nothing to repair (setup +18.9 ps, hold +15.7 ps on
its extraction), so no hold buffer was added against the 12 allowed. The
router rerouted the 194 nets that the script gave it and 6 more near them.
Detailed routing took 3 s, with 8 violations after its first pass and none
after its second.

2. Development (run 17)
=======================

The rebuilt release 1.1 (make final from ccc3242's flow) gave a final DEF
equal to run 16's in its components, pins and nets, and the committed layout
digest (eco/release_1_1.digest) was written from it. To see the digest
compare fail, the flow was rebuilt once with PLACE_DENSITY at 0.63 instead of
0.62. The compare stopped the change before it ran (excerpts/
start_digest_drift.txt):

::

    layout digest: FAIL, build/flow/okenite_dpd_final.def differs from eco/release_1_1.digest in 33 groups
      fill and taps: 81734 entries built, 81818 in eco/release_1_1.digest
      pins: 255 entries built, 255 in eco/release_1_1.digest
      top level: 9658 entries built, 9807 in eco/release_1_1.digest

The first change passed frozen, structure, crossings, every timing check
and every layout check, but equivalence failed on one register:

::

    FAIL  equiv        5 of 6 items passed, 289 s
            fail registers: 1 of 10116 registers' next states differ from the synthesised netlist: u_train_ctrl.res_peak_valid

The RTL gave the round start priority over the search result, while the
netlist takes RESULT_DELAY's gate, in which the search result wins. The two
meet only with round_busy low in stage 2, which no round reaches. The RTL
now uses RESULT_DELAY's statements in their order, and equivalence passed.
The change's review (design review, section 6) then found the SRAMs left
PLACED instead of FIXED in the final DEF and peak_off placed between its
input and its 30 loads. Both were fixed before run 18, and its findings are
listed with their coverage in the design review.

The two faults of the change were run once by hand on copies of the
project. RESULT_PEAK loaded one clk_core cycle late passed the twelve
testbench runs and failed 9 of 9 result_peak unit cases. RESULT_PEAK not
cleared by a round start failed four testbench runs:

::

    fail run/test=reset_obs: BENCH FAIL   33704.5 ns: RESULT_PEAK after TRAIN_START of the round cut in stage 4: register 0x0050 reads 0x0005659a, expected 0x00000000
    fail run/test=rounds: BENCH FAIL   63462.5 ns: RESULT_PEAK after TRAIN_START of round 2: register 0x0050 reads 0x00057d20, expected 0x00000000

3. Sign-off runs (runs 18 and 19)
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 7bd3ffe
with an empty build folder, beside the locked limits, and took 68 minutes on
8 cores. It rebuilt release 1.1 from synthesis, held it to the digest,
made the change, and ran the sign-off command and the own checks on both
layouts. The closing lines of the two sign-off runs were:

::

    SIGNOFF OPEN okenite_dpd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS okenite_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.1's configuration is open on its own die goal alone (27,100
against 26,600 um2), as in run 16. Every own check passed on both layouts:
the floorplan and chain check (30 of 30), the scan shift through all 16
chains, the four-state reset on the RTL and the synthesized and final
netlists, the SLVT share, the clock targets by region in both modes at SS
and FF, the unit comparisons (7 of 7, and 16 of 16 on the patched RTL with
the result_peak unit), and the feed point check. The check lines of both
configurations, from run 19, are in excerpts/signoff_release_1_2.txt, the worst paths of the change
in excerpts/worst_paths_1_2.txt and its clock regions in
excerpts/clock_regions_1_2.txt. The main figures of the two layouts are
given in the following table.

=============================  ========================================  ========================================
Figure                         Release 1.2 (okenite_dpd_eco1)            Release 1.1 (okenite_dpd)
=============================  ========================================  ========================================
Setup slack, worst             +26.1 ps (func, SS, u_tx_rrc)             +26.1 ps (func, SS, u_tx_rrc)
Hold slack, worst              +15.5 ps (func and shift, FF)             +15.5 ps (func and shift, FF)
Static drop, VDD and VSS       10.7 mV (1.53%), 10.9 mV (1.56%)          10.7 mV (1.53%), 10.9 mV (1.56%)
Power of the workload          59.57 mW                                  59.54 mW
Placed cells, final            66,748                                    66,664
Cell area                      9,558.7 um2                               9,550.9 um2
Signal wire length             366,678 um                                364,020 um
clk_core insertion, skew SS    270.1 ps, 52.3 ps                         270.1 ps, 52.3 ps
clk_core insertion, skew FF    172.5 ps, 36.5 ps                         172.5 ps, 36.5 ps
Flops behind the gates         93.3%                                     93.3%
Crossings, worst with derate   43.5 ps                                   43.5 ps
SLVT share                     6.9%                                      7.0%
Mutants caught                 27 of 30, 18 of 20 (26 and 16 by the      27 of 30, 18 of 20 (26 and 16 by the
                               design's own testbench)                   design's own testbench)
Faults                         2 of 2 caught                             none listed
=============================  ========================================  ========================================

Commit ac77be2 then moved the change's model check, worst paths and
sign-off call from the Makefile into eco/eco.mk, so that the Makefile differs
from release 1.1's only by the include and one call. Run 19, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ac77be2, took 70 minutes and
ended as run 18 did, with every own check passed:

::

    SIGNOFF OPEN okenite_dpd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS okenite_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its final DEF of the change is byte for byte run 18's, and its record left
runs/signoff.csv unchanged, so the figures of this section hold for both
runs.

The new paths of the change were timed on run 18's final database and
extraction by make eco-paths, one corner a session. Their worst slacks are
given in the following table (ps), with the whole table in
excerpts/eco_paths_1_2.txt. In shift every setup slack is about 8,700 ps
larger and the hold slacks are those of func or larger.

=====================  ==========  =========  ==========  =========
Path group             Setup, SS   Hold, SS   Setup, FF   Hold, FF
=====================  ==========  =========  ==========  =========
peak to read data      603.4       111.4      767.2       49.7
flag to read data      552.1       183.6      745.3       84.2
read address decode    1,403.3     214.0      1,679.3     94.1
write address decode   1,659.2     161.1      1,800.4     75.7
flag load and clear    521.8       81.0       738.5       34.3
peak clear             384.2       157.0      665.1       70.1
flag scan input        855.9       57.3       911.8       23.6
flag scan output       806.6       82.3       887.5       33.2
=====================  ==========  =========  ==========  =========

4. Release bars
===============

The release bars first ran on run 18's build, on the tree of commit 8fd775e
(7bd3ffe with run 18's runs/signoff.csv), and took 35 minutes. They ran
again on run 19's build, on the release commit ac77be2, for 35 minutes, and
ended the same, with SIGNOFF PASS, 31 checks passed and the record 18 of 18.
The second run ended:

::

    PASS  mutants      2 of 2 items passed, 1653 s
    PASS  faults       2 of 2 items passed, 288 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okenite_dpd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

At the bars the mutant check counts the design's own testbench alone: 26 of
30 (86.7% against a bar of 85%, the least count that passes) and 16 of 20
(80% against 70%). Coverage
is 97.8% of lines and 96.3% of branches. Every figure of runs 18 and 19 lies within
2% of runs/signoff.csv. The check lines of the second run are in
excerpts/signoff_release_bars_1_2.txt. Release 1.1's configuration was not
run at the bars: its own die goal stays open, and nothing may be open there.

5. What was not checked
=======================

The new paths' slacks come from the project's own report, which the
sign-off command's slack check covers but does not list by group. The SRAM
timing views are typical only, as in release 1.1. Bits 27 to 29 of
RESULT_PEAK are never 1 in the testbench's cases, and the result_peak unit is
not part of the sign-off command's mutant check (verification plan, section
8). DRC ran on the deck's own sample of windows, and LVS traces metal to the
cell pins without device extraction. The router's own change commands were not
tried (tools/README.rst).

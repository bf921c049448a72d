.. ============================================================================
.. placement_2_0.rst : release 2.0 trial layouts at 1.1 GHz
.. ============================================================================

==================================================================
Runs 32 to 37: release 2.0 laid out at the 1.1 GHz grade
==================================================================

Release 2.0 places release 1.4's function at clk_core 909 ps on release 1.3's
floorplan (flow/release_1_2_floorplan.def: die, pins and the eight SRAM
places unchanged). Before the testbench and its cases are locked, a trial
placement must show that the RTL closes within 5% of the period, so the worst
setup slack at SS must be -45 ps or better. Each run is ``make place`` at 4
threads, with the scan flops swapped in and stitched, the four regional gates
in, and the grade's constraints (27.3 ps setup uncertainty, 5% early and late
derates). Slack is that of the placement report: ideal clocks and placement
parasitics at the slow corner.

Every run was built from a clean export of its commit (``git archive``) into
a folder of its own, so that no uncommitted file in the checkout entered
synthesis. A rebuild of run 32 from a second export gave the same report
line for line.

1. Results
==========

The runs are summarized in the following table. Cell area excludes taps and
SRAMs. TNS is summed over every failing endpoint of every clock, and the
overflow is the final total of the global route estimate.

=====  ==========================  ========  ========  =========  ==========  ======  ======  ========
Run    Sources                     WNS (ps)  TNS (ps)  Failing    Cell area   SLVT    Util.   Overflow
                                                       endpoints  (um2)
=====  ==========================  ========  ========  =========  ==========  ======  ======  ========
32     98c2a56                     -23.6     -68.6     6          9,120.6     5.6%    54.1%   0
33     98c2a56, synthesis of       +17.3     0         0          9,173.1     11.2%   54.3%   0
       0cc7912
34     d4f379c                     +17.5     0         0          9,169.3     12.2%   54.2%   0
=====  ==========================  ========  ========  =========  ==========  ======  ======  ========

Runs 32 and 33 have the RTL of 98c2a56, which equals that of 7771220. Run 33
differs from run 32 only in the synthesis script of 0cc7912. Run 34 is main
at d4f379c, with the round controller's interlock fix (3232cb8) and the
synthesis script of 0cc7912, and is the figure for the RTL as it stands. No
RTL stage was added. Runs 33 and 34 reach the goal with 62 ps to spare. The
other clocks keep large margins (clk_axi +361.4 ps, clk_dac +664.0 ps,
clk_obs +773.8 ps in run 34). The placed netlist of each run was proved equal
to its RTL by ``make equiv`` (equivalent, exit 0, scan_en held at 0).

2. Run 32: the RTL at the grade
===============================

The worst paths were grouped by unit and by the register groups at their
start and end, from a listing of every endpoint under +50 ps (251 in run 32).
The deepest class is the ramp gain multiplier in tx_ramp: the high half of
the 16 x 14 product starts at gain bit 9, whose recoding drives 26 loads, and
ends in a 24-bit carry chain (23 levels, -23.6 ps). The interpolator's second
multiplier stage in tx_rrc (high half shifted and added to the low half, 27
levels) followed at -9.4 ps. Behind them, a dozen classes lay within 25 ps of
each other: tx_rrc's first multiplier stage, the solver's square-root
remainder, the fit feed's tap products and segment weight, the fit columns'
half products and the delay search's lag sums.

Synthesis had met the clock with 2 ps to spare by its own estimate of the
layout, which left out the constraints' 5% late derate. Every path was
therefore built to the bare period, and a path built to about 870 ps reads
some 40 ps late once derated. Timing the same placed database with the
derates set to 1.0 gave +17.9 ps, against -23.6 ps with them. The derate, not
one unit's logic depth, made the classes bind, which is why so many of them
sat within 25 ps. An RTL stage on the worst class would only have exposed the
next.

3. Runs 33 and 34: the derate in synthesis
==========================================

The synthesis script now gives the layout estimate the 5% derate (commit
0cc7912, tools/ only). In run 33 synthesis met the clock with 6 ps to spare
and built 845 more cells (57,723, area +0.7%), and the placed SLVT cells
doubled (3,397 to 6,898). At placement the block gained 40.9 ps of worst
slack for 52.5 um2 of cell area and 428 placed cells. SLVT rose to 11.2% of
the cells (12.2% in run 34), against the specification's 35%.

The worst slack of each class is given in the following table (ps; ">50"
means that no endpoint of the class was under +50 ps).

==========  ====================================  ======  ======  ======
Unit        Start and end registers               Run 32  Run 33  Run 34
==========  ====================================  ======  ======  ======
tx_ramp     gain to q_high_part                   -23.6   >50     >50
tx_rrc      even_q_high_part to even_q_product    -9.4    +49.6   >50
tx_ramp     gain to i_high_part                   -5.3    >50     >50
tx_rrc      line_i to odd_i_high_part             +6.4    >50     >50
solver      u_rsqrt remainder to remainder        +7.3    >50     >50
tx_rrc      odd_q_high_part to odd_q_product      +9.3    >50     >50
tx_rrc      tap_odd to odd_i_low_part             +10.8   +37.0   >50
fit_feed    line_weight to t1_re_high             +12.1   +43.2   +46.7
tx_rrc      line_i to even_i_low_part             +12.3   >50     +29.8
fit_feed    f7_offset to f8_weight                +16.0   +36.0   +23.8
align_corr  abs_im to im_high_low                 +17.3   +41.4   +33.4
align_corr  mac_offset to sum_re                  +19.1   +28.8   +17.5
fit_array   b_im to ii_low                        +22.3   +41.1   +27.9
align_corr  mac_offset to sum_im                  +25.9   +17.3   +27.8
tx_ramp     gain to q_low_part                    +30.2   +36.2   +30.1
fit_feed    t1_re_low to t3_low                   >50     +31.4   >50
==========  ====================================  ======  ======  ======

With the derate in synthesis, the delay search's mac_offset classes bind in
both runs (+17.3 and +17.5 ps). In run 34 the worst path spends 294 ps before
any arithmetic: mac_offset drives a buffer of 30 loads, which selects
between adjacent window samples for every lane, and the selected bit drives
13 loads. A copy of mac_offset for each lane would remove most of that
without changing any cycle count. It was not made, because the goal is met
and the clock tree's repair sizes such drivers.

4. Stages that would move a checked cycle count
===============================================

No such stage is needed. The two transmit classes of run 32 are the only
binding paths whose stage count the testbench sees, and both have more than
50 ps in run 34. A stage in either multiplier brings the sample one cycle
later to the crossing registers, which load one cycle before a clk_dac edge.
The first sample then either waits for the next clk_dac edge, 4 cycles more
(26 in the worst case, against the limit of 24), or tx_symbol_in issues one
cycle earlier in the clk_dac phase, which changes the latency of each burst
that the testbench compares with the model's cases.

5. Draw spread
==============

The slack of a class moves with the draw of synthesis whenever any source
text changes. Between runs 33 and 34 only the round controller changed, and
classes in other units moved by 20 ps and more (the interpolator's line_i to
even_i_low_part class, for example). One build of run 32's flow on a checkout
that held an uncommitted edit of train_ctrl.v (not a committed state, and not
counted as a run) read -18.4 ps, with the delay search's accumulator (sum_re
to acc_re, 27 levels) as the worst class and the tx_ramp class no longer
among the worst. Classes within about 10 ps of each other should therefore
not be ranked from one run.

6. Not checked
==============

The runs stop at placement. The clock tree, routing, hold, the regional
gates' enable checks on a built tree and sign-off slack were not run. The
timing survey of release 1.4's routed layout at the grade
(``timing_survey_2_0.rst``) reads -57.2 ps, but that layout was synthesized
and repaired for 1.0 GHz. Whether runs 33 and 34 keep their margin through
the tree, routing and repair is therefore still open. The testbench and make
unit-check were not run, because no RTL was changed for these runs. The early
sign-off check on the placed DEF was not run.

7. Runs 35 to 37: clock tree and routing
========================================

Before the testbench locks the cycle counts, the placement's margin must be
shown to survive the clock tree, routing and their repairs, or the stages that
move a cycle count must be chosen now. Runs 35 to 37 are one build of main at
fb2b607, exported with ``git archive`` into a folder of its own. That commit
has the RTL, constraints, synthesis script and layout settings of d4f379c, and
the build's synthesized netlist and placed database are byte for byte those of
run 34, so run 34 is the placement they start from. The commits after fb2b607
up to d4618de change no RTL, constraint or layout setting. Run 35 is the tree
stage with the post-tree repair, run 36 the route stage's global route with
its repair, and run 37 the detailed route with the hold repair on the
extracted routes. No flow setting was changed.

The commands were the following. The Makefile has no target for the global
route alone, so run 36 called the flow's global route step through the
Makefile's own layout_stage, with the route threads. ``make route`` then ran
the global route again, which wrote the same database (the same checksum in
the stage log), and the detailed route.

.. code-block:: text

   C=fb2b607cf07b904931c7c72bd8fed3ae2310be32
   git -C /work/main archive $C | tar -x -C /var/cache/okenite/h7_src/$C
   cd /var/cache/okenite/h7_src/$C
   B=/var/cache/okenite/h7_build/run35
   make cts BUILD=$B/flow TOOL_THREADS=4                         # run 35, 4 threads
   make --eval 'grt-only: ; $(call layout_stage,grt,NUM_CORES=$(ROUTE_THREADS) do-5_1_grt)' \
       grt-only BUILD=$B/flow TOOL_THREADS=4                     # run 36, 8 threads
   make route BUILD=$B/flow TOOL_THREADS=4                       # run 37, 8 threads

Runs 35 and 37 are read from their stage reports (reports/cts.rpt and
reports/route.rpt, flow/report_stage.tcl). That script extracts every ``5_*``
stage, which a global route cannot be, so run 36 was read by a copy of it that
takes the global route estimate instead. The copy also writes the estimate of
each stage as SPEF, one file a corner (placement estimate with clock wires on
M5 for the tree, the global route estimate for run 36). The routed stage was
extracted as report_stage.tcl does, and the SPEF kept. The clock figures by
region come from a copy of flow/report_clocks.tcl that reads the stage
database and that SPEF, one corner a session. These copies stand in the build
folder (``$B/scripts``) and are not committed.

The endpoints were classified by flow/survey_paths.tcl (as of fb2b607) and
scripts/timing_survey.py, in OpenROAD sessions at SS and FF. No endpoint
fails, so a copy of the path script reported every endpoint under +50 ps (+120
ps once, in run 36) where the script stops at 0. OpenROAD cannot read the
layout tool's database, so each stage was written as DEF (flow/write_def.tcl)
and read with the platform's LEFs. The layout tool's SPEF gives ``/`` as the
divider, which makes OpenROAD look for a hierarchy in the flat instance names
and drop their parasitics (the first session could not find over 1,000 of its
pins and read +56.8 ps), so its header was changed to ``|``, as the sign-off's
SPEF has it. These sessions read the sign-off's Liberty views and the SDC as
the timing survey does, with on-chip variation and the port budgets counted
from the mean clock arrival. They agree with the stage reports within 0.5 ps:
setup at SS +18.9, +9.6 and +15.2 ps against +18.5, +9.6 and +15.1 ps, and
hold at FF +14.6 and +15.4 ps against +14.7 and +15.9 ps in runs 36 and 37.

8. Results after the tree and routing
=====================================

The stages are compared in the following table. Slack is the worst clk_core
setup slack at SS and hold the worst hold slack at FF, from the stage reports
(run 34 from its placement report, ideal clocks). Endpoints under +50 ps are
counted from the OpenROAD sessions, and run 34's from its placement listing.
Cell area excludes taps and SRAMs, and overflow is the final total of the
global route (run 34: its estimate).

======================  =======  =======  =======  =======
Figure                  Run 34   Run 35   Run 36   Run 37
======================  =======  =======  =======  =======
Stage                   place    tree     global   detailed
                                          route    route
WNS at SS (ps)          +17.5    +18.5    +9.6     +15.1
TNS (ps)                0        0        0        0
Failing endpoints       0        0        0        0
Endpoints under +50 ps  85       163      249      183
Hold at FF (ps)         n/a      +14.8    +14.7    +15.9
Cells                   61,616   66,247   67,320   68,989
Cell area (um2)         9,169.3  9,589.5  9,700.2  9,794.1
SLVT                    12.2%    11.3%    9.6%     9.3%
Utilization             54.2%    55.9%    56.3%    56.7%
Overflow (tracks)       0        n/a      0        0
Router DRC              n/a      n/a      n/a      0
======================  =======  =======  =======  =======

No endpoint fails at any stage. Of the other groups, the clk_axi to clk_core
crossing keeps the least setup slack (+72.8, +131.5 and +140.9 ps in runs 35
to 37), and the framer's inputs keep +117.6 ps or more. The tree stage reads
1.0 ps above run 34, and its repair resized only 4 cells for setup. The survey
found the built tree 13.5 ps worse than ideal clocks on release 1.4's worst
path, but here the two figures come from different reports (ideal clocks and
the placement report's own estimate, against propagated clocks), and the
difference was not traced path by path. The placement's worst class,
mac_offset to sum_re (+17.5 ps), reads +26.6 ps after the tree.

The global route costs 8.9 ps against the tree stage's estimate. Its repair
met setup with no margin (SETUP_SLACK_MARGIN = 0) and sized 8,658 cells, 7,069
of them to another threshold voltage, and SLVT fell from 11.3% to 9.6% of the
cells. The repair therefore gave back slack for leakage and area, and +9.6 ps
is not the most that sizing reaches. The detailed route reads 5.5 ps better
again on the extracted routes, with no router violation and no antenna
violation. Hold is repaired to the 15 ps kept: 4,288 buffers at the tree,
1,073 at the global route and 1,669 on the extracted routes, 7,030 in all,
which take the cells from 61,616 to 68,989.

The following lines are from the stage reports (excerpts/cts_run35_2_0.txt has
more).

.. code-block:: text

   Design after 5_route (extracted, clocks propagated)
     corner check   worst slack        WNS          TNS    failing
     slow   setup          15.1        0.0          0.0          0
     slow   hold           38.7        0.0          0.0          0
     fast   setup         288.4        0.0          0.0          0
     fast   hold           15.9        0.0          0.0          0

9. Clock tree
=============

The tree's figures at each stage are given in the following table against the
specification's limits, with the 5% derate (ps). Insertion is the latest
clk_core flop or SRAM, skew the latest less the earliest, and the crossing
figure the worst of either register's late arrival less the other's early
arrival over the clk_dac and clk_axi crossings with clk_core. The enable slack
is the worst of the four regional gates.

=================================  ========  =======  =======  =======
Figure                             Limit     Run 35   Run 36   Run 37
=================================  ========  =======  =======  =======
clk_core insertion, SS             350       273.7    278.0    272.9
clk_core skew, SS                  80        55.7     59.6     54.1
clk_core insertion, FF             350       171.2    174.6    173.7
clk_core skew, FF                  80        37.9     43.4     39.6
clk_dac and clk_axi crossings, SS  80        54.5     53.4     49.4
Flops behind the four gates        85%       93.3%    93.3%    93.3%
Gate enable setup, SS              met       +381.2   +394.4   +412.8
Gate enable hold, FF               met       +165.7   +163.7   +160.6
=================================  ========  =======  =======  =======

Each region of run 37 is given in the following table at SS (ps). The trunk is
the nominal arrival at the gate's clock pin, and latest and skew carry the 5%
derate.

========  =====  ==========  ======  =====
Region    Sinks  Trunk       Latest  Skew
========  =====  ==========  ======  =====
ungated   624    n/a         261.4   42.4
tx        1,246  126.5       268.8   49.5
cap       1,452  129.0       266.3   47.0
fit       4,409  104.6       272.9   54.1
solve     1,556  125.8       268.6   49.3
========  =====  ==========  ======  =====

The post-tree hook padded clk_dac with 6 buffers and clk_axi with 5, so that
their mean register arrivals come within 3 and 10 ps of clk_core's. The
enables keep over 380 ps of the 611.7 ps budget at SS.

10. Classes after the tree and routing
======================================

The worst slack of each class is given in the following table (ps). Run 34's
column is the placement listing (ideal clocks), the others the OpenROAD
sessions at SS. ">50" means that no endpoint of the class was under +50 ps
(">120" in run 36). A class counts each endpoint once, under its worst path,
so the mac_offset classes do not show in runs 36 and 37, where the mac_half
paths to the same sums are worse.

==========  ======================================  ======  ======  ======  ======
Unit        Start and end registers                 Run 34  Run 35  Run 36  Run 37
==========  ======================================  ======  ======  ======  ======
align_corr  abs_re to re_high_low                   +45.2   +35.7   +9.6    +15.2
tx_ramp     u_tx_rrc/rrc_i to i_high_part           >50     >50     +12.8   +18.1
align_corr  mac_half to sum_re                      >50     +25.8   +14.4   +25.0
align_corr  mac_half to sum_im                      >50     +24.0   +15.5   +20.0
fit_array   a_re to ri_low                          >50     >50     +17.0   +27.7
fit_feed    f7_offset to f8_weight                  +23.8   +27.6   +18.0   +20.8
tx_rrc      line_q to odd_q_low_part                +45.6   +34.0   +18.2   +24.9
fit_feed    t1_re_high to t3_low                    >50     +42.8   +19.2   +25.7
fit_array   ri_low to prod_im                       >50     >50     +26.7   +49.1
align_corr  mac_offset to sum_re                    +17.5   +26.6   n/a     n/a
tx_ramp     gain to q_low_part                      +30.1   +24.9   +45.7   >50
align_corr  sum_first to acc_re                     >50     >50     +47.6   >50
solver      u_rsqrt remainder to remainder          >50     >50     +79.5   >50
==========  ======================================  ======  ======  ======  ======

Three classes sit within 15 ps after the global route, none after the detailed
route. The worst, abs_re to re_high_low, is the 7 x 8 partial product of the
delay search's metric square: 20 cells, 6 full adders (229 ps) and 5 inverters
(134 ps), 4 ps of wire and -11.5 ps of skew. The ramp's class runs from the
interpolator's output register rrc_i into the high half of the gain product
(18 cells, 6 full adders). The mac_half classes select the transmit byte into
the lane's 8 x 16 product and its add (20 to 22 cells). In every class the
cells take 98 to 100% of the data path, as in the survey. The survey's two
worst classes, the solver's divide and square-root loop and the delay search's
accumulate (-57.2 and -55.6 ps on release 1.4's layout), keep +79.5 and +47.6
ps in run 36.

11. Stages and cycle counts
===========================

No RTL stage that moves a checked cycle count is needed. Every class meets
after the global route with its repair, and after the detailed route the worst
keeps +15.2 ps. The classes within 15 ps are recovered by sizing and threshold
voltage, because SLVT stands at 9.3% against the specification's 35% and the
global route's repair traded slack for leakage. The delay search classes can
also take a copy of mac_half and mac_offset for each lane, which changes no
cycle count. The two transmit classes must not take a stage in any case, as
section 4 explains.

Should a class need a stage after a later change of the RTL, the cost of each
is given in the following table. These costs are estimates from the stage
structure that the block specification gives (sections 5.4, 6 and 7.5), and
none was simulated. The spare is 6,749 cycles of the round and 2 cycles of
first-symbol latency.

=======================================  ========================================
Class                                    Cost of one stage
=======================================  ========================================
Metric square (abs_re, abs_im)           1 round cycle (the last group's metric)
Lane products (mac_half, mac_offset)     1 priming cycle a group, 8 round cycles
Ramp and interpolator products           first-symbol latency 22 to 26 against
                                         24, or a new clk_dac phase of the slot
Fit column first products                1 cycle a pass, 30 at C = 3, and a cycle
                                         on each gain, solver and refresh product
Fit feed products and tap sums           1 cycle a pass, 30 at C = 3, and 1 in
                                         the gain pass
Square-root and divide loop              2 cycles a step, about 400 a solve
Delay search accumulate (sum_first)      2 cycles a sample, 4,096 a search
=======================================  ========================================

12. Not checked in runs 35 to 37
================================

- These runs are one draw of synthesis and placement. Section 5 shows
  classes moving by 20 ps and more between draws whenever a source changes,
  so the +9.6 ps of the global route and the +15.2 ps of the detailed route
  are no margin against a later change of the RTL. Sizing and threshold
  voltage are the lever for such a draw.
- The layout was not finished (fill, GDS, views), and the sign-off command's
  slack check did not run on it. Setup and hold are those of the flow's
  estimates and extraction and of the OpenROAD sessions. The SRAMs have
  typical views only, so their paths are estimates.
- Only the functional mode was timed, at SS and FF. The shift mode and TT
  were not, nor electrical limits, IR drop, DRC beyond the router's, LVS or
  equivalence of the routed netlist. No RTL changed, so the testbench and make
  unit-check were not run.
- Every report session logs that the flow's fast view of the RVT XOR2 and
  XNOR2 cells lacks a timing arc that the timer skips (run 34's report did as
  well). The OpenROAD sessions, which read the sign-off's fast views, give
  hold at FF within 0.5 ps of the stage reports.
- The 7,030 hold buffers were not compared with release 1.4's count.
- The stage costs of section 11 are estimates, not measured.

.. ============================================================================
.. placement_2_0.rst : release 2.0 trial placements at 1.1 GHz
.. ============================================================================

==================================================================
Runs 32 to 34: release 2.0 placed at the 1.1 GHz grade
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

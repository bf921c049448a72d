.. ============================================================================
.. first_placement.rst : first placements of the whole design
.. ============================================================================

=====================================
Runs 2 and 3: placement of the design
=====================================

The synthesized netlist was floorplanned at 52% starting utilization and
1.2:1, with the SRAMs and pins placed by the floorplan scripts, the scan flops
swapped in, and placed with timing-driven global placement, port buffering,
electrical repair and detailed placement. Setup is judged at SS with ideal
clocks and placement parasitics.

1. Figures
==========

The following table compares the two runs. Run 3 is the placement of the
commit named in the README.

======================================  ==============  ==============
Figure                                  Run 2           Run 3
======================================  ==============  ==============
Placed cells (no taps)                  64,152          64,273
Core (um)                               182.4 x 152.8   182.4 x 152.8
Utilization after placement             53.1%           53.2%
SLVT share of cells                     9.2%            4.6%
clk_core worst setup slack              +33.9 ps        +18.8 ps
clk_axi, clk_dac, clk_obs worst slack   +450, +757,     +369, +752,
                                        +869 ps         +882 ps
Global route estimate, overflow         not run         0
======================================  ==============  ==============

2. Paths
========

The worst clk_core paths stay inside one unit and run through 20 to 28 logic
levels. These lines come from the placement report of run 3.

::

      18.8  24  u_tx_rrc/tap_odd[1]$_DFF_P_/QN -> u_tx_rrc/odd_i_low_part[22]$_DFF_P_/D
      20.3  23  u_tx_rrc/line_i[0][1]$_DFF_P_/QN -> u_tx_rrc/even_i_low_part[23]$_DFF_P_/D
      21.5  20  u_align_corr/abs_re[9]$_DFF_P_/QN -> u_align_corr/re_high_low[13]$_DFF_P_/D
      22.1  24  u_fit_array/g_column[1].u_column/b_im[2]$_DFF_P_/QN -> u_fit_array/g_column[1].u_column/ri_low[24]$_DFF_P_/D
      24.2  25  u_fit_feed/f1_y_re[9]$_DFF_P_/QN -> u_fit_feed/ir_high[23]$_DFF_P_/D

They are the first halves of the two-stage multipliers in the interpolator,
the fit columns and the feed, and the squarer of the delay search. They meet
with ideal clocks but leave only about 20 ps for the skew of the clock tree and
for routed parasitics, so they are the first candidates for an extra register
stage if routed timing misses. The change from run 2 to run 3 moved the worst
path from the delay search to the interpolator, within the run-to-run spread
of placement.

3. Congestion
=============

The global route estimate after placement uses 17% of the routing resources
and ends with no overflow. The report of run 3 quoted 11 tracks of overflow
near u_tbl0, but that line was one of the router's intermediate iterations,
and the congestion table's final total was 0 (layout_runs.rst, section 1).
The tightest area lies at about (25, 92) um, just east of u_tbl0, where the
table column's pins meet the fit feed.

4. Layout
=========

The layout picture of run 3 is doc/images/okenite_dpd_placed.png. The fit
array and feed fill the north band, the capture row stands in the south-east,
and the transmit path occupies the south-west beside the table column.

5. Not checked
==============

Hold, the clock tree, routing, IR drop, DRC and LVS were not run. The early
sign-off run on the placed DEF of run 3 is recorded in function_checks.rst.

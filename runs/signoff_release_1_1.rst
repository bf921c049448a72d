.. ============================================================================
.. signoff_release_1_1.rst : the release 1.1 sign-off run
.. ============================================================================

==========================================
Run 16: whole sign-off run for release 1.1
==========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
commit ccc3242 with an empty build folder, beside the locked limits so that
the lock check compared them. It rebuilt every stage from synthesis to the
GDS and the hand-off views, checked the feed points against the final DEF,
ran the sign-off command in both modes at every corner, listed the worst
paths and ran every own check. The whole target took 33 minutes on 8 cores.

1. Sign-off command
===================

The run ended SIGNOFF OPEN with 27 checks passed, the lock compared, and one
open item, the release's own die goal, which signoff/pending lists with its
figure and cause. Every locked limit passed, the locked die goal of 29,335
um2 among them. The record wrote runs/signoff.csv, which is committed. These
are its closing lines:

::

    PASS  gatesim      24 of 24 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1652 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27100 (at most 26600) [open: 27,100 um2 ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN okenite_dpd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The line of every check is in excerpts/signoff_release_1_1.txt. The main
figures are given in the following table with release 1.0's (run 13).

=============================  ========================================  ========================================
Figure                         Release 1.1 (run 16)                      Release 1.0 (run 13)
=============================  ========================================  ========================================
Setup slack, worst             +26.1 ps (func, SS)                       +25.4 ps (func, SS)
Hold slack, worst              +15.5 ps (func and shift, FF)             +7.4 ps (func, FF, an input)
Static drop                    10.7 mV (1.53%) VDD, 10.9 mV (1.56%) VSS  11.4 mV (1.63%) VDD, 9.05 mV (1.29%) VSS
Power of the workload          59.5 mW, 43.3 mW of it in the SRAMs       61.9 mW, 43.4 mW of it in the SRAMs
Die area                       27,099.8 um2 (goals: 29,335 and 26,600)   29,334.6 um2 (goal: 29,335)
Cell area                      9,551 um2                                 10,493 um2
Placed cells, final            66,664 (56,130 synthesized)               68,805 (61,117 synthesized)
Signal wire length             364,020 um                                409,476 um
Coverage, lines and branches   97.8%, 96.3% by the testbench alone       98.1%, 96.4% with the enable testbench
Mutants caught                 27 of 30, 18 of 20 (26 and 16 by the      28 of 30, 18 of 20 (27 and 16 by the
                               design's own testbench)                   design's own testbench)
Training round                 43,251 cycles                             43,017 cycles
=============================  ========================================  ========================================

2. Own checks
=============

Every own check passed on the final layout of this run, as the following
table shows.

==================================  =============  ==============================================
Check                               Result         Figures
==================================  =============  ==============================================
Feed points against the final DEF   match          10 bumps, 88 points VDD, 85 points VSS
Floorplan, pins, macros, chains     30 of 30       52.4% at the floorplan, 16 chains
Scan shift, final netlist           16 of 16       every chain shifts, polarity as expected
Four-state reset, RTL               13 of 13       every control output known after reset
Four-state reset, synthesized       13 of 13
Four-state reset, final netlist     13 of 13
SLVT share and utilization          3 of 3         7.0% SLVT, 55.7% utilization
Clock targets, SS and FF, both      76 of 76       270.1 ps and 52.3 ps at SS with the derate
modes
Unit comparisons                    7 of 7         transmit path, capture, search, fit side
==================================  =============  ==============================================

3. Worst paths
==============

The five worst setup and hold paths of each mode at SS and FF are given in
the following table (make worst-paths, excerpts/worst_paths_1_1.txt). In
shift mode every clock runs at 10 ns, so its setup list holds the
observation FIFO paths under their 1 ns maximum delay.

=====  ======  =====  =====================================  =========================================  ==========  ==========
Mode   Corner  Check  Start                                  End                                        Group       Slack (ps)
=====  ======  =====  =====================================  =========================================  ==========  ==========
func   SS      setup  u_tx_rrc/line_i[1][2]                  u_tx_rrc/odd_i_low_part[22]                clk_core    +26.1
func   SS      setup  u_fit_array column 1, a_re[3]          column 1, ri_low[22]                       clk_core    +29.5
func   SS      setup  u_fit_feed/t1_re_low[2][8]             u_fit_feed/t3_low[77]                      clk_core    +32.3
func   SS      setup  u_solver/row[3]                        u_solver/push_addr[6]                      clk_core    +33.3
func   SS      setup  u_tx_rrc/line_i[0][15]                 u_tx_rrc/even_i_high_part[22]              clk_core    +33.8
func   SS      hold   u_fit_feed/f8_weight[7]                u_fit_feed/line_weight[0][4], scan input   clk_core    +38.3
func   SS      hold   u_fit_array column 0, ri_high[9]       column 1, a_im[0], scan input              clk_core    +39.8
func   SS      hold   u_fit_array column 2, ri_low[5]        column 2, a_re[13], scan input             clk_core    +39.8
func   SS      hold   u_obs_fifo/entry[15][24]               u_obs_fifo/entry[10][24], scan input       clk_obs     +39.8
func   SS      hold   u_fit_array column 2, b_im[14]         column 2, b_im[15], scan input             clk_core    +39.9
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[28]                 clk_core    +306.8
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[29]                 clk_core    +307.4
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[2]                  clk_core    +307.8
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[21]                 clk_core    +309.3
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[22]                 clk_core    +310.0
func   FF      hold   s_axi_araddr[9]                        u_cfg_axi/ar_addr[9]                       clk_axi     +15.5
func   FF      hold   u_fit_feed/feed_b[60]                  u_fit_feed/feed_b[59], scan input          clk_core    +15.5
func   FF      hold   s_axi_awaddr[11]                       u_cfg_axi/aw_addr[11]                      clk_axi     +15.6
func   FF      hold   u_dac_port/dac_i[13]                   u_dac_port/dac_i[11], scan input           clk_dac     +15.6
func   FF      hold   s_axi_araddr[13]                       u_cfg_axi/ar_addr[13]                      clk_axi     +15.7
shift  SS      setup  u_obs_fifo/entry[2][8]                 u_obs_fifo/rd_data[8]                      max delay   +576.5
shift  SS      hold   as func at SS                                                                                 +38.3
shift  FF      setup  u_obs_fifo/entry[2][8]                 u_obs_fifo/rd_data[8]                      max delay   +794.1
shift  FF      hold   u_fit_feed/feed_b[60]                  u_fit_feed/feed_b[59], scan input          clk_core    +15.5
shift  FF      hold   u_cfg_axi/w_data[30]                   u_cfg_axi/s_axi_rdata[22]                  clk_axi     +15.7
=====  ======  =====  =====================================  =========================================  ==========  ==========

What bounds them:

* Setup at SS is bound by the multiply stages at 1 GHz: the interpolator's
  odd-phase products, fit column 1's complex partial products, the feed's
  folded T3 sums (the stage that the area recovery merged) and the solver's
  write address. All five lie within 8 ps of each other.
* Hold at FF is bound by the flow's 15 ps margin: the AXI address inputs and
  scan hops sit at 15.5 to 15.7 ps, where the repair stopped. The scan
  inputs in shift, repaired after the tree to 45 ps on the estimate, are no
  longer among the worst.
* Setup at FF and in shift holds hundreds of picoseconds.

Next on the worst paths. Setup would gain from SLVT on the multiply stages
(SLVT is at 7.0% of a 35% limit). Hold holds the 15 ps that the chip's flat
timing needs (4 to 6 ps worse than the block alone), so no ECO is planned.

4. Drop by level
================

make ir-levels on this build split the worst drop of each rail by grid level
(mV), with the instance power of this run's power check. Both worst pins are
at the ramp SRAM. The drop maps are images/drop_run16_VDD.png and
images/drop_run16_VSS.png.

==========================================  ========  ========  ======
Level                                       VDD       VSS       Budget
==========================================  ========  ========  ======
Bump feed, spreading through M9 and M8      4.98      5.56      6.0
M9, V8 and M8 under a fed strap             0.52      0.31      1.0
V7 to M5                                    3.36      3.18      4.0
V4 to V2 and the SRAM pins (M4 bars)        1.85      1.84      2.0
M2, V1 and M1 rails                         0.00      0.00      1.0
Worst drop                                  10.72     10.89     14.0
==========================================  ========  ========  ======

Before the outline was frozen the placed design read 10.60 and 10.69 mV with
each cell at its master's mean power (make ir-placed), within 0.2 mV of these
figures.

5. Insertion delay
==================

make clock-trace on this build walked the latest clk_core clock pin (fit
column 1, 270.1 ps at SS with the derate): seven stages, 196.3 ps in cells
and 73.8 ps in wires. The same netlist and floorplan laid out with M8 and M9
at 21.6 um instead of 5.4 um read 268.3 ps, so the grid does not hold the
insertion delay (Okenite-DPD block specification, section 8.6).

6. Release bars
===============

``signoff run signoff/okenite_dpd.toml --release`` was then run on the
same build, at commit 87ca6c7, which adds only this run's records to
ccc3242. It took 25 minutes and ended:

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27100 (at most 26600) [open: 27,100 um2 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL okenite_dpd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars nothing may stay open, so the release's die goal, which
signoff/pending lists, fails there, and every other check passed. The record
check compared the 18 figures with runs/signoff.csv. The extra enable
testbench was left out of coverage and mutants as the command does at a
release, so the testbench alone caught 26 of 30 and 16 of 20 mutants
(survivors 8, 23, 25, 30, 101, 102, 107 and 109), at the bars of 26 and 14.
The line of every check is in excerpts/signoff_release_bars_1_1.txt.
Release 1.1 is released with the die goal open, since it is the one miss and
the die is smaller than release 1.0's (27,099.8 against 29,334.6 um2).

7. Not covered
==============

The SRAMs have typical-only timing views and no power model beyond Liberty
and the specified figure, so every path through them and the drop at them
are estimates. DRC ran the flow's KLayout deck for ASAP7 on 58 of the die's
288 windows, the deck's own sample, and LVS traced metal and vias to the cell
pins without extracting devices. The static drop is the only drop analysed.
The enable testbench counts for coverage and mutants in this run but not at
the release bars.

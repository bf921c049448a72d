.. ============================================================================
.. signoff_release.rst : the release sign-off run
.. ============================================================================

==========================================
Run 13: whole sign-off run for release 1.0
==========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
commit 40bf916 with an empty build folder, beside the locked limits so that
the lock check compared them. It rebuilt every stage from synthesis to the
GDS and the hand-off views, checked the feed points against the final DEF,
ran the sign-off command in both modes at every corner, listed the worst
paths and ran every own check. The whole target took 32 minutes on 8 cores.

1. Sign-off command
===================

The run ended SIGNOFF PASS with 28 checks passed, and the record wrote
runs/signoff.csv, which is committed. These are its closing lines:

::

    PASS  ir           2 of 2 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  gatesim      24 of 24 items passed, 1471 s
    PASS  mutants      2 of 2 items passed, 1615 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS okenite_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The line of every check is in excerpts/signoff_release.txt. The main figures
are given in the following table.

=============================  ========================================
Figure                         Value
=============================  ========================================
Setup slack, worst             +25.4 ps (func, SS)
Hold slack, worst              +7.4 ps (func, FF, an input)
Static drop                    11.4 mV (1.63%) VDD, 9.05 mV (1.29%) VSS
Power of the workload          61.9 mW, 43.4 mW of it in the SRAMs
Die area                       29,334.6 um2 (goal: at most 29,335)
Cell area                      10,493 um2
Placed cells, final            68,805 (61,117 synthesized)
Signal wire length             409,476 um
Coverage, lines and branches   98.1%, 96.4% with the enable testbench
Mutants caught                 28 of 30, 18 of 20 (27 and 16 by the
                               design's own testbench, which binds at a
                               release)
=============================  ========================================

2. Own checks
=============

Every own check passed on the final layout of this run, as the following
table shows.

==================================  =============  ==============================================
Check                               Result         Figures
==================================  =============  ==============================================
Feed points against the final DEF   match          10 bumps, 102 points VDD, 95 points VSS
Floorplan, pins, macros, chains     pass           52.3% at the floorplan, 16 chains
Scan shift, final netlist           16 of 16       every chain shifts, polarity as expected
Four-state reset, RTL               13 of 13       every control output known after reset
Four-state reset, synthesized       13 of 13
Four-state reset, final netlist     13 of 13
SLVT share and utilization          3 of 3         7.5% SLVT, 54.7% utilization
Clock targets, SS and FF, both      76 of 76       279.9 ps and 57.4 ps at SS with the derate
modes
Unit comparisons                    7 of 7         transmit path, capture, search, fit side
==================================  =============  ==============================================

3. Worst paths
==============

The five worst setup and hold paths of each mode at SS and FF are given in
the following table (make worst-paths, excerpts/worst_paths.txt). In shift
mode every clock runs at 10 ns, so its setup list holds the observation FIFO
paths under their 1 ns maximum delay, and its hold list is that of func.

=====  ======  =====  =====================================  =========================================  ==========  ==========
Mode   Corner  Check  Start                                  End                                        Group       Slack (ps)
=====  ======  =====  =====================================  =========================================  ==========  ==========
func   SS      setup  u_fit_array column 2, b_re[2]          column 2, ir_low[22]                       clk_core    +25.4
func   SS      setup  u_fit_feed/line_index[4][5]            u_fit_feed/t1_re_low[0][19]                clk_core    +25.7
func   SS      setup  u_tx_rrc/line_q[1][9]                  u_tx_rrc/odd_q_high_part[22]               clk_core    +26.3
func   SS      setup  u_fit_feed/line_weight[4][2]           u_fit_feed/t1_re_low[1][22]                clk_core    +27.8
func   SS      setup  u_fit_array column 2, b_im[9]          column 2, ri_high[22]                      clk_core    +29.6
func   SS      hold   u_cap_ctrl/u_cap_obs0/word[35]         u_obs_fifo/rd_data[0], scan input          clk_core    +23.1
func   SS      hold   u_cap_ctrl/obs_sample_r[7]             u_obs_fifo/rd_data[13], scan input         clk_core    +24.8
func   SS      hold   u_cap_ctrl/obs_sample_r[19]            u_obs_fifo/rd_data[24], scan input         clk_core    +25.2
func   SS      hold   u_cap_ctrl/u_cap_obs1/word[43]         u_obs_fifo/rd_data[22], scan input         clk_core    +25.5
func   SS      hold   u_cap_ctrl/obs_sample_r[23]            u_obs_fifo/rd_data[17], scan input         clk_core    +26.0
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[28]                 clk_core    +335.6
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[29]                 clk_core    +335.7
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[27]                 clk_core    +335.8
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[31]                 clk_core    +336.0
func   FF      setup  sym_valid                              u_tx_symbol_in/in_word[26]                 clk_core    +336.0
func   FF      hold   s_axi_araddr[13]                       u_cfg_axi/ar_addr[13]                      clk_axi     +7.4
func   FF      hold   s_axi_araddr[12]                       u_cfg_axi/ar_addr[12]                      clk_axi     +7.6
func   FF      hold   u_fit_array column 2, p1_init[56]      column 2, in_init[55], scan input          clk_core    +8.6
func   FF      hold   u_fit_feed/t1_im_low[1][2]             u_fit_feed/t1_im_low[1][4], scan input     clk_core    +8.7
func   FF      hold   u_fit_array/res0_im[1]                 u_solver/r0_im[1]                          clk_core    +8.8
shift  SS      setup  u_obs_fifo/entry[2][17]                u_obs_fifo/rd_data[17]                     max delay   +631.8
shift  SS      setup  u_obs_fifo/entry[0][19]                u_obs_fifo/rd_data[19]                     max delay   +637.0
shift  SS      setup  u_obs_fifo/entry[2][21]                u_obs_fifo/rd_data[21]                     max delay   +640.0
shift  SS      setup  u_obs_fifo/entry[0][26]                u_obs_fifo/rd_data[26]                     max delay   +642.7
shift  SS      setup  u_obs_fifo/entry[8][27]                u_obs_fifo/rd_data[27]                     max delay   +647.5
shift  SS      hold   as func at SS                                                                                 +23.1
shift  FF      setup  u_obs_fifo/entry[2][17]                u_obs_fifo/rd_data[17]                     max delay   +820.2
shift  FF      setup  u_obs_fifo/entry[2][19] and 3 more     u_obs_fifo/rd_data, bits 19 to 27          max delay   +822.6
shift  FF      hold   as func at FF, flop to flop                                                                   +8.6
=====  ======  =====  =====================================  =========================================  ==========  ==========

What bounds them:

* Setup at SS is bound by the 16-bit multiply-accumulate stages at 1 GHz:
  the complex partial products of fit column 2 (20 cells from operand to
  accumulator half), the feed's segment weight products and the
  interpolator's odd-phase products. All five lie within 4.2 ps of each
  other, so no single path stands out.
* Hold at SS is bound by scan hops into the FIFO's read registers, whose
  chain order joins neighbouring flops with little wire.
* Hold at FF is bound by the AXI address inputs, whose 0 ns minimum input
  delay meets the clk_axi tree's 150 ps of latency, and by scan hops inside
  fit column 2 and the feed. The flow's hold margin of 10 ps leaves them at
  7.4 to 9 ps after extraction.
* Setup at FF and in shift holds hundreds of picoseconds.

Next on the worst paths. For setup, the cells of fit column 2's product path
would be swapped to SLVT by slack, since SLVT is at 7.5% of a 35% limit,
before any placement change. For hold, a block's hold can read 4 to 6 ps worse in
the chip's flat timing than alone, so the s_axi_araddr inputs would get a
delay cell each by a scripted ECO if the chip's own input timing does not
add that margin, and the flow's hold margin would rise to 15 ps for the
next full build.

4. Release run
==============

``signoff run signoff/okenite_dpd.toml --release`` was then run on the
same build, at commit c0791dd, which adds only this run's records to
40bf916. It took 29 minutes and ended:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okenite_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the record check compared the 18 figures with
runs/signoff.csv, and the extra enable testbench was left out of coverage
and mutants as the command does at a release, so the testbench alone caught
27 of 30 and 16 of 20 mutants (survivors 1, 23, 25, 102, 103, 108 and 110).
The line of every check is in excerpts/signoff_release_bars.txt.

5. Not covered
==============

The SRAMs have typical-only timing views and no power model beyond Liberty
and the specified figure, so every path through them and the drop at them
are estimates. DRC ran the flow's KLayout deck for ASAP7 on 61 of the die's
304 windows, the deck's own sample, and LVS traced metal and vias to the cell
pins without extracting devices. The static drop is the only drop analysed.

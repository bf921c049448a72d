.. ============================================================================
.. release_2_2.rst : release 2.2, runs 50 to 52
.. ============================================================================

=======================================================
Runs 50 to 52: release 2.2 laid out and signed off
=======================================================

Release 2.2 is release 2.1 with one fault mended in the RTL. With no burst
running, release 2.1 set the swap hold in every cycle, so a swap that became
pending while an idle burst's start word waited for its tx gate and converter
phase held that word. The burst then read the new table and its first symbol
left 23 or 24 cycles after the word's handshake, where the ports and register
map allows at most 22 when a swap meets the first word. The hold is now set
outside a burst only while no start word is held or being written into the
queue (framer port, tx_symbol_in). The tests are given in the verification
plan, section 12, and the rule in the block specification, section 4.2.

The change is one term of the hold's enable. It goes into a new layout from
synthesis on the chip's floorplan, as releases 2.0 and 2.1 did, rather than
an ECO on release 2.1's routed database, because the flow from synthesis to
the final stage closes in a few minutes on this machine and repeats exactly,
and a new layout needs no spare-cell change of its own. Run 50 is the layout
of the mended RTL on main, run 51 the release run and run 52 its release
bars. Every layout run used 4 threads for synthesis, floorplan, placement and
the tree and 8 for routing and the final stage.

1. Layout of the mended RTL (run 50)
====================================

make final views on main at 83868d5 ran synthesis to the final stage in
about four minutes. The flow's routed repair read setup +26.9 ps and hold
+15.7 ps after one round, and the router ended with no violation. The
sign-off checks of the layout, run in groups (placement to ir, the function
checks left out), passed 21 of 21 with setup +31.7 ps at func SS and hold
+15.2 ps at FF.

2. Release run (run 51)
=======================

Run 51 is make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 on a clean
clone of the candidate df92a14 with an empty build folder. It ended SIGNOFF
PASS, 30 checks passed (antenna, rebuilt, levels and record not applicable),
every own check passed, and it wrote runs/signoff.csv. Its final DEF equals
run 50's byte for byte (sha1 55d76a1e), since no input of a layout stage
changed between them. The whole make signoff took 70 minutes. The verdict
lines are in runs/excerpts/signoff_release_2_2.txt and the sums of the views
in runs/excerpts/views_2_2.txt.

The function checks read:

* bench 18 of 18 items, with swap_idle_word in entry 8 of the design bench
  and of both extra benches,
* coverage 97.9% of lines and 96.5% of branches by the design testbench
  alone,
* mutants 28 of 30 over all units and 16 of 20 in control by the design
  testbench alone,
* faults 11 of 11, with the new patch of release 2.1's fault
  (swap_word_held.patch) caught by the bench.

The new hold term drew two new mutants, 92 (its inversion, caught by
swap_idle_word) and 105 (a_valid inverted in it, caught by entry 4), so the
numbers moved by two from 94 on. The survivors are 23 and 30 (as in release
2.1), 108 (release 2.1's 106, win_err of the EQ SRAM) and 110 (release
2.1's 108, phase_known). Mutants 101 and 102 (release 2.1's 100 and 101) are
caught only by the enable testbench.

The figures of release 2.1's release run (run 48) and of run 51 are compared
in the following table.

==========================================  ===================  ===================
Figure                                      Run 48 (2.1)         Run 51 (2.2)
==========================================  ===================  ===================
Setup, func SS                              +23.4 ps             +31.7 ps
Hold, FF (func and shift)                   +15.3 ps             +15.2 ps
Worst output hold, FF                       n/a                  +54.4 ps
                                                                 (s_axi_bresp[1])
Converter output hold, FF                   +29.7 ps             +184.0 ps
clk_core insertion, SS and FF (5% derate)   277.4, 179.1 ps      270.1, 171.2 ps
clk_core skew, SS and FF (5% derate)        59.4, 43.1 ps        50.6, 35.2 ps
Worst crossing with clk_core (5% derate)    49.7 ps              43.8 ps
Flops behind the gates                      93.3%                93.3%
SLVT share                                  8.4%                 6.7%
Static drop, VDD and VSS                    1.47%, 1.63%         1.48%, 1.64%
Workload power                              65.44 mW             65.58 mW
Placed cells, cell area                     67,114, 9,651.3 um2  67,426, 9,686.5 um2
Wire length                                 366,035 um           364,311 um
Coverage, lines, branches (design bench)    97.9%, 96.4%         97.9%, 96.5%
Mutants, all and control (design bench)     28 of 30, 16 of 20   28 of 30, 16 of 20
Faults of the configuration                 10 of 10             11 of 11
Unit comparisons                            84 of 84             86 of 86
==========================================  ===================  ===================

The drop by grid level held every level within its share of the block
specification, section 19.10 (VSS bump feed 6.15 of 6.8 mV, VDD 5.39).

The converter outputs carry more hold buffering than in run 48. Their
hold requirement is 300 ps after the reference flop's clock, and the flow's
hold repair put 27 buffers on each of dac_q[3] and dac_q[10], against 16 and
23 in run 48 (report_checks on the two outputs in a copy of the sign-off's
func FF timing session of each run). dac_q[10] arrives at 625.4 ps against
441.4 ps required at FF, and the worst converter output keeps +0.863 ns of
setup at SS. The longer chains cost no check, and were left as they are.
The other outputs were not read path by path.

3. Release bars (run 52)
========================

The release bars (signoff run --release -j 12) on run 51's build at the
release commit fc0eea3 ended SIGNOFF PASS, 31 checks, with the record check
18 of 18 against the committed runs/signoff.csv and the faults 11 of 11, in
about 49 minutes (runs/excerpts/signoff_bars_2_2.txt). The bars count the
design testbench alone, so the mutants read 28 of 30 and 16 of 20, with 101
and 102 among the control survivors as in release 2.1's bars.

A CI dry run of .ci/run on a clean clone of fc0eea3, with an empty HOME and
at lower priority beside the bars, passed 9 of 9 steps in 2,261 s, of which
the function checks took 1,896 s. That is over the 20 minutes aimed at, for
the reason given in the run record of release 2.1 (each build of a testbench
in the sign-off command's simulator takes about seven minutes), and slower
than release 2.1's 1,870 s because it shared the machine with the bars.

4. What was not checked
=======================

* The DRC ran on the deck's sample of 58 of the die's 288 windows, and the LVS
  traces metal to the cells' pins with no device extraction, as in every
  release.
* The SRAM timing views are typical only, and their power is Liberty's and
  the specified figure, so paths through the SRAMs, the power and the drop
  are estimates.
* No chip-level timing was run with the views.
* The edge at which SWAP_PENDING is first seen in swap_idle_word comes from
  the model, which the exact match of every step's table and latency stands
  for (verification plan, section 12.3).

.. ============================================================================
.. release_2_1.rst : release 2.1, runs 46 to 49
.. ============================================================================

=======================================================
Runs 46 to 49: release 2.1 laid out and signed off
=======================================================

Release 2.1 is release 2.0 with four faults mended in the RTL: a pending
swap that was never taken under back-to-back bursts, LAST_CODE and
ROUND_CYCLES kept through a round, a window write that rst_axi_n dropped
while it waited for the read channel's access, and a handshake at a reset's
fall that could reach the core with mixed bits. The tests are given in the
verification plan, section 11, and the rules in the block specification,
sections 4.2, 7.1 and 9. Every change goes into one new layout from
synthesis on the chip's floorplan, as release 2.0's did. Run 46 is the first
layout of the mended RTL, run 47 the layout after the one flow fix it
needed, run 48 the release run and run 49 its release bars. Every layout run
used 4 threads for synthesis, floorplan, placement and the tree and 8 for
routing and the final stage.

1. The reset crossing on release 2.0
====================================

Release 2.0's crossing configuration held an entry of scheme other from the
raw rst_axi_n and rst_core_n to the four ready flops, whose reason ("the
release edge is not sampled") says nothing of the assertion. Without that
entry, the sign-off crossing check on release 2.0's layout, rebuilt on this
machine from a3fae93, takes each ready flop as the first stage of a reset
synchronizer and fails, because the flop feeds the handshake flags, the
address, data and strobe registers and the framer's input register:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 119 s
           fail reset/rst_core_n: rst_axi_n to u_cfg_axi.s_axi_arready: stage 1 of 2
           (u_cfg_axi.s_axi_arready) must feed one flip-flop of its own clock and nothing
           else, and feeds s_axi_arready, u_cfg_axi.ar_addr[10], u_cfg_axi.ar_addr[11] and
           14 more, ...

In release 2.1 the ready flops take their asynchronous clear from the
synchronized reset, the entry is removed and the reset entry's reason states
what the synchronizers do. The same check passes 5 of 5 on runs 46 to 48
(runs/excerpts/crossings_reset_2_1.txt).

2. First layout (run 46)
========================

The tree stage stopped with FLW-0961: the scan reorder read chain 13 (the
clk_axi chain) as one flop. The chain now starts at u_axi_rst/meta, the
first flop of the AXI reset synchronizer in the south-west corner, and
placement had put a slew buffer on its long link to the next flop, which the
reorder's walk did not look through. The walk now follows one buffer whose
output feeds the next SI, and removes the buffer once the link is
restitched, so that the repair after the tree buffers the new link where it
needs it (10,096 links, 4,253 across leaf nets before the reorder and 407
after, one link buffer removed).

The layout then routed clean. Its sign-off checks run in groups passed
crossings, structure and slack (setup +23.7 ps at func SS, hold +15.3 ps at
FF), and failed electrical on 16 pins in both modes:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst u_gate_tx/rebuffer720/A 0.3273 ns (at most 0.32)

The pins are the inputs of 15 inverters of the scan_en tree, driven by one
BUFx2 across about 26 by 20 um. The tree stage repairs the slew of the scan
nets on the placement estimate with the case analysis lifted, at a margin of
10%, because the routed repair does not see these nets, which are constant
in both modes. The routed slew came out at least 13% over the estimate.

3. Slew margin (run 47)
=======================

The margin of the scan nets' repair went from 10% to 25%. The flow's
routed repair read setup +13.9 ps and hold +15.7 ps, and the sign-off checks
run in groups passed 20 of 22 checks, electrical 13 of 13 included, with
setup +23.4 ps and hold +15.3 ps. Power and ir failed only because their
workload run still held release 2.0's tracking of the live table, which the
bench changes of the verification plan, section 11.2, replaced.

=====================  ===========  ===========
Figure                 Run 46       Run 47
=====================  ===========  ===========
Setup, func SS         +23.7 ps     +23.4 ps
Hold, FF               +15.3 ps     +15.3 ps
Electrical             11 of 13     13 of 13
Placed cells           n/a          67,114
Cell area              n/a          9,651.3 um2
=====================  ===========  ===========

4. Function checks
==================

The function checks of the sign-off command (lock, design, bench, coverage,
mutants and faults) ran on the RTL and benches of the candidate at 12
threads in 50 minutes. The bench passed 18 of 18 items, coverage read
97.9% of lines and 96.4% of branches by the design testbench alone, the
mutants check caught 28 of 30 over all units and 16 of 20 in control by the
design testbench alone (18 of 20 with the extra benches), and the faults
check caught 10 of 10. The RTL changed, so the draw moved by one number from
mutant 100 on. The survivors are 23 and 30 (as in release 2.0), 106 (release
2.0's 107, win_err of the EQ SRAM) and 108 (release 2.0's 109, phase_known),
whose reasons stand in the verification plan, section 10.8. Mutants 100 and
101 (release 2.0's 101 and 102) are caught only by the enable testbench.

The simulator of the sign-off command builds each testbench's main
sequence as one function. With the four new runs in one loop beside the
manual runs it held 382,000 lines, and its compile alone took over nine
minutes. With the manual run in its own block again it holds 305,000 and
82,000 lines (release 2.0: 265,000 and 80,000), and the design testbench's
build took seven minutes.

5. Release run (run 48)
=======================

Run 48 is make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 on a clean
clone of the candidate e402cbc with an empty build folder. It ended SIGNOFF
PASS, 30 checks passed (antenna, rebuilt, levels and record not applicable),
every own check passed, and it wrote runs/signoff.csv. Its final DEF equals
run 47's byte for byte (sha1 1316157c), since no input of a layout stage
changed between them. The whole make signoff took 63 minutes. The verdict
lines are in runs/excerpts/signoff_release_2_1.txt and the sums of the views
in runs/excerpts/views_2_1.txt. The figures of
release 2.0's release run (run 43) and of run 48 are compared in the
following table.

==========================================  ===================  ===================
Figure                                      Run 43 (2.0)         Run 48 (2.1)
==========================================  ===================  ===================
Setup, func SS                              +21.5 ps             +23.4 ps
Hold, FF (func and shift)                   +15.2 ps             +15.3 ps
Converter output hold, FF                   +19.7 ps             +29.7 ps
clk_core insertion, SS and FF (5% derate)   270.8, 174.4 ps      277.4, 179.1 ps
clk_core skew, SS and FF (5% derate)        53.6, 38.7 ps        59.4, 43.1 ps
Worst crossing with clk_core (5% derate)    46.4 ps              49.7 ps
Flops behind the gates                      93.3%                93.3%
SLVT share                                  6.8%                 8.4%
Static drop, VDD and VSS                    1.52%, 1.68%         1.47%, 1.63%
Workload power                              65.28 mW             65.44 mW
Placed cells, cell area                     66,872, 9,614.4 um2  67,114, 9,651.3 um2
Wire length                                 359,770 um           366,035 um
Coverage, lines, branches (design bench)    98.2%, 96.8%         97.9%, 96.4%
Mutants, all and control (design bench)     28 of 30, 16 of 20   28 of 30, 16 of 20
Faults of the configuration                 6 of 6               10 of 10
Unit comparisons                            62 of 62             84 of 84
==========================================  ===================  ===================

The drop by grid level held every level within its share of the block
specification, section 19.10 (VSS bump feed 6.13 of 6.8 mV, VDD 5.39).

6. Release bars (run 49)
========================

The release bars (signoff run --release -j 12) on run 48's build at the
release commit 78150bc ended SIGNOFF PASS, 31 checks, with the record check
18 of 18 against the committed runs/signoff.csv, in about 42 minutes
(runs/excerpts/signoff_bars_2_1.txt). The bars count the design testbench
alone, so the mutants read 28 of 30 and 16 of 20, with 100 and 101 among the
control survivors as in release 2.0's bars.

A CI dry run of .ci/run on a clean clone of 78150bc, with an empty HOME and
at lower priority beside the bars, passed 9 of 9 steps in 1,870 s, of which
the function checks took 1,595 s. That is over the 20 minutes aimed at: each
build of a testbench in the sign-off command's simulator takes about seven
minutes, and the function checks build the three benches and the coverage
and mutant copies.

7. What was not checked
=======================

* The DRC ran on the deck's sample of 58 of the die's 288 windows, and the LVS
  traces metal to the cells' pins with no device extraction, as in every
  release.
* The SRAM timing views are typical only, and their power is Liberty's and
  the specified figure, so paths through the SRAMs, the power and the drop
  are estimates.
* No chip-level timing was run with the views.
* The aperture of a reset inside a handshake's setup and hold window is not
  simulated. The crossing check and the reasoning of the verification plan,
  section 11.3, stand for it.

.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

=========================
Okenite-DPD design review
=========================

1. Scope
========

The plan was reviewed against the specification before any design work, by
readings that took no part in writing it. Each reading worked concrete cases
through the plan and reported only faults it could show. A second reading of
the plan followed, and its cases are listed in section 3. Every finding below
is fixed in the plan (Okenite-DPD block specification) and has a test or a
run that shows the fix, except R6 of section 7, whose trial change has not
been made, and the findings of section 9, whose tests are given there with
their state.
The last column gives the result of the release run (runs/signoff_release.rst,
commit 40bf916).

2. First review
===============

The following table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Release run (run 13)
   * - R1
     - high
     - Gate-enable registers clocked from the trunk ahead of their gate see
       the clock at about 170 ps, gated flops at about 330 ps. That is 160 ps
       of skew against a target of 80 ps, and ungated sinks on a hub branch
       arrive 100 to 140 ps early. Scan hops between them become hold hazards
       in shift mode.
     - The ungated branch (enable registers, training control, crossing
       receivers, FIFO read side) is padded to the latency of the gated
       leaves. The enable path is budgeted late to early: about 700 ps of
       setup at SS and about 200 ps of hold.
     - Clock report (flow/report_clocks.tcl) and its target check
       (scripts/check_clocks.py): the ungated branch arrives at 240.8 ps mean
       against 242.1 to 248.5 ps for the regions, and clk_core skew is 51.4 ps
       at SS and 34.5 ps at FF with the 5% derate. The sign-off slack check,
       gating included, passes in both modes at SS, TT and FF
       (runs/layout_runs.rst, section 6). Closed.
     - pass: skew 57.4 ps at SS and 39.6 ps at FF, slack 42 of 42, clock
       targets 76 of 76
   * - R2
     - high
     - A 34 ps gate and a three-level regional tree of about 145 ps for about
       5,000 fit sinks give about 350 ps nominal, about 368 ps and 83 ps of
       skew with the 5% sign-off derate.
     - Nominal budget 315 ps and 55 ps (about 330 ps and 60 ps derated),
       SLVT trunk and regional roots, each regional tree sized from its sink
       count.
     - Clock report, nominal and derated per region at both corners
       (Okenite-DPD block specification, section 8.5): clk_core insertion 264.9 ps and skew
       51.4 ps at SS, 167.1 ps and 34.5 ps at FF, with the derate. Closed.
     - pass: insertion 279.9 ps at SS and 175.8 ps at FF with the derate
   * - R3
     - high
     - The SRAMs sit behind regional gates, so an AXI table load before the
       first burst, with the tx gate closed, is dropped or never answered.
       rst_core_n alone during an AXI read of a capture word leaves RVALID low
       for ever. The macros have no write mask, so a 32-bit entry write
       clobbers its partner entry, and a read-modify-write races the refresh.
     - A window access opens its region's gate through the one-cycle decode
       and waits for it. Core-side windows answer SLVERR while clk_core is in
       reset. The SRAM wrapper performs the read-modify-write. Writes to the
       spare table during a refresh answer SLVERR.
     - Bench runs test=axi_windows (load with every gate closed, both halves
       of a word, spare write during refresh) and test=reset_core (read of a
       capture word as rst_core_n asserts).
     - pass: both runs pass on RTL and at gate level (bench 18 of 18, gatesim
       24 of 24)
   * - R4
     - high
     - A synchronously reset sym_ready stays 1 for the edge after rst_core_n
       falls, so a word is taken and lost. The same holds for the AXI readies
       under rst_axi_n. Regions whose gate enable resets closed see no edge
       in reset and stay unknown.
     - Ready outputs come from non-scan asynchronous-clear flops, released
       through the reset synchronizer. Gate enables reset open and stay open
       during reset.
     - Bench runs test=reset_core, test=reset_dac, test=reset_axi,
       test=reset_obs, each with a handshake offered in the asserting cycle
       and an access in the first cycle after release. Four-state simulation
       with no control output unknown after reset.
     - pass: the four reset runs pass, and four-state reset 13 of 13 on RTL,
       synthesized and final netlist
   * - R5
     - medium
     - rst_obs_n alone with write pointer 20 and read pointer 18 lets the read
       side take 12 stale entries, and rst_core_n alone is the mirror case.
       With the read side gated between rounds the FIFO fills, and the first
       16 captured samples are stale.
     - The FIFO is reset as one unit, each side's reset flushing the other. A
       round in progress stops with an error. The read side is ungated and
       always drains, and the capture starts with the first sample after the
       trigger.
     - Bench runs test=reset_obs and test=reset_core during a capture (error
       code, clean next round), and test=workload (a round after a long idle
       finds the set delay).
     - pass: test=reset_obs, test=reset_core and test=workload pass
   * - R6
     - high
     - A silent observation hangs the round. Zero observed samples give gain
       0, thresholds 0, pivot 0 and a meaningless table swapped live. A delay
       outside the search range is accepted at the end lag. The block exponent
       can overflow at a later pass.
     - Round status and interrupt, capture time-out, abort on rst_obs_n or
       rst_core_n, rejection of an end-lag peak, of a peak below the energy
       floor, of a gain below its floor and of a pivot at or below its floor,
       overflow flag, and a swap only after a round with no error.
     - Bench runs test=fail_silent, test=fail_zero and test=fail_range, each
       ending with its code, no swap and the live table unchanged. Bench run
       test=full_scale ends with code 1, because the exponent bound of S5
       keeps a full-scale capture in range (the overflow code is then not
       reachable from the ports).
     - pass: the three failure runs and test=full_scale pass
   * - R7
     - high
     - Six symbols a word cannot end a 100-symbol burst, since two filler
       symbols are sent and the last real symbol takes the filler's ring.
     - Five symbols a word with a 3-bit count and start and end flags.
       Reserved bits raise an event. The last valid symbol takes next-ring
       code 3.
     - Bench run test=framing: bursts of 1 to 11 and 100 symbols against the
       model, the last symbol's table index included.
     - pass: test=framing passes
   * - R8
     - medium
     - Round 1 ends in a long burst and its swap is pending. Round 2 starts,
       and its refresh is still writing the spare table when the gap fires
       round 1's swap, so the live table mixes two rounds.
     - A refresh waits while a swap is pending, and the spare select is
       latched for the whole refresh.
     - Bench run test=rounds: a second round started before the first swap,
       with every burst's table equal to one round's table of the model.
     - pass: test=rounds passes
   * - R9
     - medium
     - The unit estimate summed to 55,700 cells, about 61,000 placed at
       C = 4, and the sizing rule then picked C = 3, where the round had only
       1,700 cycles of margin.
     - Alignment on four 8-bit lanes with the gain pass on the array, a fit
       feed with six basis products, passes back to back.
     - First synthesis with cells per unit and C recorded in the run records.
       Bench figure training_cycles at the chosen C.
     - pass: 43,017 training cycles against the goal of 50,000
   * - R10
     - medium
     - Fit and solve, about two thirds of the logic, had about 6,900 um2 in the
       north-east corner, about 84% local utilization against 42% elsewhere.
     - Fit and solve take the whole north band east of the table column, and
       configuration is a strip under the AXI pins.
     - Layout pictures of the placed and routed design
       (doc/images/okenite_dpd_placed.png, doc/images/okenite_dpd_routed.png),
       the floorplan check script, and routing with no overflow
       (runs/layout_runs.rst). Closed.
     - pass: routing 6 of 6 with no router violation, floorplan check passes
   * - R11
     - low
     - A 33-tap filter needs 18 products for one polyphase branch, more than
       four multipliers deliver in four cycles.
     - 32 taps, 8 a branch, 16 products a sample.
     - Bench figure core_cycles_per_sample and no gap inside a burst.
     - pass: 4.00 cycles a sample

3. Second review
================

The following table lists the cases of the second reading. All six held for
the plan as it stood, and the fixes are now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Release run (run 13)
   * - S1
     - high
     - The four segment functions sum to 1 for every power, and the
       extrapolation above G keeps that sum. The four basis values of a tap
       therefore sum to y(n) for each of the three taps, the 12 columns have
       rank 10 at most, and two Cholesky pivots are rounding noise.
     - A fixed diagonal load is added to R before the Cholesky, larger than
       the rounding error and the pivot floor. It is part of the reference
       model, and all 12 terms stay.
     - model/check_diagonal_load.py (make model-check, run in CI): on three
       captures every pivot passes with the load and a pivot fails without
       it. Bench run test=workload compares the refreshed table with the
       model.
     - pass: make model-check in CI, test=workload passes
   * - S2
     - high
     - With the tx gate closed and sym_ready high, a word taken at edge 0 is
       lost because the first gated edge is edge 1. A burst that ends during a
       refresh closes the tx gate while the refresh still writes the spare
       table.
     - tx_symbol_in and sym_ready are clocked ungated, and the first word is
       held until the tx gate is open. That wait counts in the 24-cycle
       latency. The tx gate stays open from refresh start until the swap.
     - Bench run test=workload: a first word offered with the tx gate closed,
       the latency figure, and a refresh across a burst end.
     - pass: latency 20 cycles against 24
   * - S3
     - high
     - rst_core_n alone clears awready asynchronously 0.3 ns before a clk_axi
       edge. The slave takes nothing while the interconnect, with 0.9 ns of
       external delay, still samples it high and waits for ever. For the rest
       of the reset no access can be answered SLVERR.
     - The AXI readies are cleared by rst_axi_n only. rst_core_n is
       synchronized into clk_axi, and core-window accesses are answered
       SLVERR while it is asserted, in flight ones included.
     - Bench run test=reset_core: accesses offered as rst_core_n asserts and
       during the reset all complete, core windows with SLVERR.
     - pass: test=reset_core passes
   * - S4
     - high
     - An asynchronously asserted reset reaches the D inputs of
       synchronous-reset flops anywhere in the cycle. Near an edge the table
       address can clear while the write enable stays set, and a wrong word is
       written with no error.
     - Synchronous-reset flops take a reset whose assertion also passes two
       flops. The raw reset reaches only the synchronizers, and the ready
       flops take their asynchronous clear from the synchronized reset.
     - Structure of reset_sync, and the sign-off crossing check of the reset
       tree. Bench run test=reset_core during an AXI table write checks that
       the word is written whole or not at all.
     - pass: crossings 6 of 6, test=reset_core passes
   * - S5
     - medium
     - The gain pass covered 512 samples while each equation entry sums 1,024.
       A capture of 448 quiet samples before a burst gives energies nine
       times too small, and extrapolated segments above G add more. The
       exponent is then too small and a valid capture overflows.
     - The gain pass runs over all 1,024 samples and records the peak
       ``|y|^2``. The exponent comes from the energies times the square of the
       largest segment weight at that peak.
     - Bench run test=full_scale (saturated table and full-scale observation
       complete the round without overflow), and a capture with a quiet start
       in test=workload.
     - pass: test=full_scale and test=workload pass
   * - S6
     - medium
     - A framer word that arrives late in mid-burst has no defined outcome,
       since the converter cannot be stalled. The remaining words of a burst
       aborted by rst_dac_n have the same question.
     - An underrun ends the burst with ring code 3 for the last symbol, a
       ramp-down and an event. Later words are accepted and discarded until a
       burst-start flag, and the same holds after rst_dac_n aborts a burst.
     - Bench runs test=framing (late word) and test=reset_dac.
     - pass: test=framing and test=reset_dac pass

4. Area recovery review
=======================

The area recovery plan of the block specification (section 15.3) changes the
fit feed and the solver side, so it was read in the same way before any RTL
change, in two parts: the fit feed, and the solver with the refresh and the
equation SRAM. Each reading counted cycles, SRAM words and operand widths
against the RTL of release 1.0 and the reference model. The cycles of a fit
run count edges after the edge that samples the start, so slot 0 reaches F1
at edge 7, the line centre at edge 19 and T3 at edge 22. The following table
lists the findings. The last column gives the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - F2 reads the transmitted sample 15 slots behind the observed one, but
       the fit run's head length is the literal PASSES x 1,024 + 11. The last
       emitted head slot is then N - 5, so slots 1,020 to 1,023 of the last
       pass never leave, feed_last never rises in that pass, entries 87 to
       89 never reach the solver and the fit stage waits for ever.
     - Both head lengths (fit and gain) are derived from the distance of
       the transmitted read. Every run grows by 4 slots.
     - Bench runs on RTL (every round reaches the fit's end) and the unit
       comparison of the fit side at C = 4.
   * - A2
     - medium
     - F3 (h y with three products) needs 17-bit sums of h and of y. With h
       = (20000, -20000) and y = (1000, 100) the model gives yn = (10742,
       -8789), and 16-bit h sums give yn_im = 23211. The y sum also costs a
       register stage on a path with +24.2 ps, so the item saves about 9
       flops, not 49.
     - F3 is dropped.
     - Not built, so no test.
   * - A3
     - high
     - F4 merges half products on the block's binding paths: the column's
       half product is +25.4 ps at sign-off and the feed's mask and weight
       paths +25.7 and +27.8 ps. A whole 16 x 15 product adds a reduction
       level and the 32-bit add of T2, about 140 ps, so T1 would miss by
       about 115 ps. Synthesis slack was never recorded, so a rule on it
       cannot be related to routed slack.
     - Products with one operand of 9 bits or less or a constant operand
       may be single stage (the squares and the weight). T1 and h y stay
       split. Removing T2 is judged on T3's measured slack.
     - Setup at SS in the sign-off run of the new layout, and the worst
       paths of its record.
   * - A4
     - low
     - F1's counter kept at T3 would form the centre index as count + 3, an
       adder ahead of the early mask on a +25.7 ps path, and it reads 3 for
       slots 0 to 2.
     - One counter at the line centre, preset to 1,019 and advanced with
       the line, with both masks registered one slot ahead. The T3 flags
       come from a three-slot delay.
     - Bench runs on RTL, the fit side unit comparison, and setup at SS.
   * - A5
     - low
     - The weight format gives w from 0 to 26,214, but the level 140,625
       gives 26,215. It still fits 15 bits, and bits 30:16 of the weight sum
       equal the model for all 140,626 levels.
     - The range in section 6.1 is corrected.
     - Exhaustive comparison of the weight over all levels.
   * - A6
     - high
     - S3 takes the divider's operands without root_a and root_b. The pivot
       is not one of the held sums, and the registers were loaded while the
       state was S_ROW_PIVOT. Driven from the same select without the
       register, row 0's start sees the gain selection (mode 1, corr_re and
       tx_energy), and word 0 and every U' entry of row 0 are wrong.
     - The divider input is selected on S_ROW_RSQRT and takes r0_re, which
       holds the pivot there, since no lane-0 operation is in flight.
     - verify_equations after every round and after the cut round in the
       solve stage.
   * - A7
     - medium
     - S1 reads each coefficient back in the back substitution. The queue
       writes only in a cycle without a read, and S_BACK_READ reads in
       every cycle, so the coefficient of row 11 is still queued when row 10
       reads word 101, and words 90 to 100 come from the previous round.
     - One slot without a read follows the diagonal and Z reads of rows 10
       down to 0, so the queued coefficient is written first. This adds 11
       cycles.
     - verify_equations words 90 to 101 after round 2, which differs from
       round 1.
   * - A8
     - low
     - The solve estimate of 2,150 cycles counted 66 diagonal reads that
       cost no cycle, since those slots exist and read nothing today. Row i
       takes (12 - i)(2i + 2) cycles against (12 - i)(i + 2).
     - The solve length is taken from the measurement, and the round budget
       is derived again from it (section 7.5).
     - Stage lengths measured on the RTL.
   * - A9
     - low
     - S4 claims that one of five prepared copies is used, but the element
       and back substitution operations use two copies in the same cycle.
       After S1 two SRAM words meet at the lane.
     - The second operand goes to the lane from the returned word, which
       fixes the read order (U'_k,i before U'_k,j, U'_i,k before a_k).
     - verify_equations after every round.

The readings found no fault in F1's stall-free premise (fit_rd_valid is
fit_rd_en delayed by exactly three flops), in S2 (at most one write is ever
outstanding, and the entry must take a push in the cycle it writes) or in S5
(sv_a and sv_b stay the boundary register, and the refresh shortens by about
25 cycles). An equation window read during a solve can wait up to about 36
clk_axi cycles with S1, against about 18 today. The ports and register map
allow a wait during a round, and the six-cycle read applies to an idle SRAM.

5. Second area review
=====================

The second attempt, built and passing the testbench, and the third attempt,
proposed, were read in the same way before the third was built. Each reading
compared the old and new RTL with the model on the reachable operand ranges.
The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The third attempt as proposed kept the gain pass sums in u_eq words
       102 to 105. The ports and register map (section 8.2) leave words 102
       to 127 unchanged by a round, and the write lock covers only stages 2
       to 7. Software that writes 0x0000_1234 to word 102 in stage 0 would
       read corr_re there after code 1, code 7, or code 4 in the gain stage.
       The testbench compares words 0 to 101 only, so it would not see it.
     - The sums stay out of u_eq. Column 0 of the array holds corr and
       column 1 holds tx_energy on the result ports until the gain square,
       so the divisions read them there, and only obs_energy keeps a
       register.
     - Bench runs on RTL (the gain results of every round are compared
       with the model).
   * - B2
     - low
     - The round budget (section 7.5) and the stage figures of sections 6.7
       and 6.8 still gave the release 1.0 lengths (solve 1,802, refresh 775,
       43,001 cycles in all), although the solve now takes 2,064 and the
       refresh 750 in that count.
     - The round budget is derived again from the measured stage lengths.
     - Bench figure bench_training_cycles against section 7.5.

The readings found the second attempt sound. The 34-bit reduction register
carries at most about 2^51 before its clamp, and every clamped value rounds
to a value that saturates the store and the lane 1 operand as the 53-bit
value did (300,000 random and boundary cases against the model). The fixed
44-bit divisor differs from the old 59-bit subtract only at divisors of 2^43
or more, and the largest divisor that reaches it is tx_energy at 2^41. The
decoded square-root trial bit, the refresh decode, the zero-product preload
and the folded T3 sums give the same values as before, and F1 to T3 is 14
stages, as the transmitted read distance says.

In release 1.1's run (run 16, commit ccc3242) every test and run named in
the last columns of sections 4 and 5 passed: the twelve testbench runs on
RTL and on the synthesized and final netlists, with the equations compared
after every round and every cut round, the unit comparison of the fit side
at C = 4, and setup at SS (+26.1 ps worst, the folded T3 sums at +32.3 ps).

6. Release 1.2 change review
============================

The change plan for RESULT_PEAK (Okenite-DPD block specification, section 17)
was read once before the change's release run by a reading that took no part
in it. It worked the load and clear cycles against RESULT_DELAY, a core reset
in and after the search, an AXI reset alone, an observation reset after the
search, a read in the first cycle after each reset, a write to 0x0050, a
window access to the capture SRAMs while idle, every group of the netlist
change against the two final netlists (with a netlist evaluator over random
states and near-miss addresses), the fan-out and sites of the new cells, the
scan chain and the estimates. The following table lists the cases that the
change had to answer from the start, in the order of the change request,
then the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Chain balance. The new flop in a 714-flop clk_core chain makes 715
       against 713, and the chain check's rule (each domain's chains within
       one flop) fails. Several new flops in one chain lengthen the longest
       chain's shift.
     - The flag goes into the nearest chain of 713 flops, found by the
       change script from the scan_in ports. The chains become eight of 714
       and five of 713, the longest still 714, and the settings are
       unchanged.
     - make eco-own-checks (floorplan check, scan chain lengths, and the scan
       shift through all 16 chains with the change's chain report).
   * - C2
     - high
     - Drift of the rebuilt base. The Makefile and the flow's settings are
       not locked, so a rebuilt start can differ from release 1.1's layout.
       With PLACE_DENSITY at 0.63 instead of 0.62, 33 of the 34 groups of
       the layout differ, the pin shapes among them.
     - make compares the rebuilt start with the committed digest of release
       1.1's layout (eco/release_1_1.digest) before the change runs, and
       stops on any difference.
     - make eco-start-check in every make signoff, shown failing on that
       setting (runs/eco_release_1_2.rst).
   * - C3
     - medium
     - New clock sinks. Every way of holding the peak adds a flop, so
       [frozen] clock_tree cannot be kept, and a flop on a new or far leaf
       could break the insertion and skew targets.
     - clock_tree is left out of [frozen], with the reason in the
       configuration. The flag joins the leaf net of RESULT_DELAY's flops.
     - make eco-clock-targets, sign-off clocks and slack (the flag's paths in
       make eco-paths).
   * - C4
     - high
     - Faulty copies that a clk_axi read cannot see. RESULT_PEAK loaded one
       clk_core cycle late is read right at one of the two phases, and right
       again soon after, so the testbench's reads pass.
     - The result_peak unit compares RESULT_PEAK with RESULT_DELAY at every
       clk_core edge. Two faults (load one cycle late, no clear) stand in
       the change's configuration.
     - make eco-unit-check (9 of 9 cases fail on the late load), the
       testbench (4 runs fail without the clear), sign-off faults.
   * - C5
     - medium
     - Expected peaks against the locked cases. The case files are locked
       and hold no peak, and peaks taken from an RTL run would test nothing.
     - The model writes the peaks of every round and accepted lag into new
       files that the test patch carries. make model-check writes them
       again and compares.
     - make model-check, in CI.
   * - E1
     - medium
     - The change's final DEF gave all eight SRAMs PLACED instead of FIXED at
       the same places, because the step before fill freed every FIRM cell,
       not only the cells that the change held. A later placing step of the
       chip's flow could then move them.
     - The change marks the cells it holds and frees only those.
     - make eco-own-checks (floorplan check: macros placed and fixed),
       sign-off frozen.
   * - E2
     - medium
     - With round_busy low, stage 2, launched and search_done high and a
       start command, the patch as reviewed gave the start priority (flag 0)
       while the netlist copies RESULT_DELAY's gate, where the search result
       wins (flag 1). The state is unreachable, but equivalence found it.
     - The flag's RTL takes RESULT_DELAY's statements and order.
     - Sign-off equiv and rtl on the change's layout.
   * - E3
     - low
     - The plan placed the read data gates at u_cfg_axi, while the NOR2
       gates stood beside best_metric and their driver peak_off between the
       two groups, 29 to 35 um from each of its 30 loads. The estimates of
       the flag and address paths were short by 30 to 40 ps.
     - peak_off is moved among its loads, and the plan states where each
       group stands and estimates from the distances as placed.
     - make eco-paths (measured slack of each new path group in both modes
       at SS and FF).
   * - E4
     - low
     - The plan's mode section still gave release 1.0's chains (879 and 880
       flops, 12,261 scan flops, 8.8 us a load), against release 1.1's 713
       and 714 (9,276 on clk_core).
     - The table, counts and load time are those of release 1.1, with the
       chain that release 1.2 lengthens.
     - The chain report of make place and of the change.

The reading also found correct the load and clear in every case listed
above, both reset cases, the reads after each reset, the write that no
register takes, the held peak under an idle window access, every netlist
group against the patched RTL, the fan-out of each net that gains a load
(one load each), the scan parity and the counts of 84 cells and 197 nets.
It did not time the new scan hop in shift, which the change's path report
and the sign-off slack check do, and did not know whether fill counts as
added cells, which the sign-off frozen check does not (84 cells added).

7. Spare cell review
====================

The spare cell plan of release 1.3 (Okenite-DPD block specification, section
18) was read once, at commit 9ef3c80, by a reading that took no part in it.
It worked the spare flop's clock, the tie nets' fanout, a spare at the edge of
a macro halo, the structure and equivalence checks on cells without loads and
the spare count after repair, each by reading and, where cheap, by one test
cluster inserted in copies of the no-spare layout of run 20 in the router. It
ran no whole flow and no sign-off. The first layouts with spares (runs 21
and 22) were made while the reading was under way; its findings were applied
before the layouts of run 23 and later. The following table lists the five
cases that the plan had to answer from the start, in the order of its
request, then the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - The die goal of release 1.1 (26,600 um2) dropped from the
       configuration, so that release 1.3 would end SIGNOFF PASS. Release
       1.2's outline (27,099.8 um2) is frozen, so the goal stays missed.
     - The goal and its pending row stay with their figure and cause, and
       release 1.3 may end SIGNOFF OPEN on that item alone.
     - Run 25, the release run of release 1.3 (SIGNOFF OPEN on
       goals:die_area_um2 alone), and its release bars, which fail on it
       alone.
   * - K2
     - high
     - The locked tb/pending (one row, ``*``) copied into the project beside
       signoff/pending. A second list of open items stops every sign-off run
       with an error.
     - tb/pending stays out of the project. The locked row only bounds the
       rows that signoff/pending may hold.
     - signoff lock ("0 pending rows are not on the locked list") and every
       sign-off run.
   * - K3
     - high
     - A spare flop on a clock leaf with dont_touch from insertion. The tree
       builder reconnects every sink's clock pin, and the database refuses
       to reconnect a pin of a dont_touch cell (ODB-0370).
     - The spare flop's clock is tied to a TIELO, so it is no sink, and every
       spare carries dont_touch from insertion.
     - Runs 22 to 25: the tree was built with 61 or 62 tied-clock dont_touch
       spare flops present; make spare-check (clock pins on tie nets).
   * - K4
     - high
     - Spare scan flops outside every chain fail the chain check's "scan
       flops in chains" and chain-length rules, and a tied clock gives the
       stitch no clock port to group them by.
     - SCAN_EXCLUDE = spare_* in the flow's settings, read by the stitch and
       the chain check. The check leaves out only spare flops whose clock is
       on a tie cell, and fails on one whose clock is on neither a tie cell
       nor a clock net.
     - make check-floorplan (CI and make signoff). It failed on run 21's
       placed DEF, whose spare flops had their clock pins left open
       ("spare flop clocks ... not spare_c01_00").
   * - K5
     - medium
     - Entries for the spares written ahead in the structure and
       equivalence settings. An entry that matches nothing fails, and one
       that matches can hide a real finding.
     - Both checks run once with no entry for the spares. An entry is added
       only for a finding that a check prints, naming it and its reason.
     - Runs 23 and 25 (sign-off structure, equiv and rtl passed with no entry
       for the spares and printed no finding about them), recorded in the run
       record of release 1.3.
   * - R1
     - medium
     - The slave's row of the worked case counted eight AND4, where section
       17.4 has nine. With the AND5 built from an AND4 and an AND2, the slave
       needs ten, and only nine lay within 30 um.
     - Sections 17.8, 18.1 and 18.6 count nine AND4 and the select's OR2.
       Control clusters hold two AND4, which gives 18 within 30 um of the
       slave on release 1.2's layout.
     - scripts/spare_plan.py with the three places on release 1.2's final
       layout (section 18.6).
   * - R2
     - low
     - The tie count (319) and the control cluster's sites (226) did not
       follow from the cluster table.
     - Counts derived again from the table: 5 and 9 ties a cluster, 144 and
       242 sites.
     - make spare-check (tie count by name and cluster contents).
   * - R3
     - medium
     - The area cost was given as about 380 um2 and 1.5 points of
       utilization. The LEF sizes give about 120 um2 and 0.5 points.
     - Section 18.8 corrected.
     - make spare-check (spare and tie area) and the utilization in the run
       record.
   * - R4
     - low
     - The timer's check_setup lists every spare flop's clock pin as an
       unclocked register pin, and neither a case analysis nor a disabled
       arc clears that report.
     - Stated in section 18.3 as expected. The sign-off command's
       constrained and crossings checks leave out pins at a constant.
     - Sign-off constrained and crossings on runs 23 and 25 (passed).
   * - R5
     - low
     - The plan said that the tree builder stops on a dont_touch sink. In a
       trial the tree builder reconnected a dont_touch sink without error;
       only a direct database edit stops (ODB-0370).
     - Section 18.3 states what was seen and keeps the rule as a
       precaution. The choice of tied clocks rests on sinks, load and power.
     - The reading's trial (a test cluster on a copy of run 20's placed
       database).
   * - R6
     - medium
     - The plan gave no steps for a metal-only change to use a spare: a pin
       of a dont_touch spare cannot be disconnected (ODB-0370), the added
       clock sink needs [frozen] to leave the clock tree out or list it, and
       a used flop named spare_* needs a name for the register checks.
     - Section 18.9 gives the steps.
     - Not run: no metal-only change has been made on release 1.3. A trial
       change (release 1.2's flag from one spare flop and one OAI21, then
       sign-off frozen, equiv and rtl) is left open.
   * - R7
     - low
     - A buffer removal that names a dont_touch spare buffer removes it.
     - No script of the flow removes buffers by name after the placement
       stage (section 18.7), and the final count is held to the insertion's
       list.
     - make spare-check on the final DEF.
   * - R8
     - low
     - The router's tie repair splits the loads of dont_touch cells unless
       the net itself is dont_touch, and the logic uses the same TIELO master
       as the spares.
     - Spare tie nets are dont_touch, RSZ-9918 on them is expected, and spare
       ties are counted by name.
     - make spare-check (tie nets of their own cluster, at most 8 loads).
   * - R9
     - low
     - Ten estimate points lay 2.0 to 2.5 um from an SRAM, so a cluster
       centred there would reach into the halo, and a point could be moved
       into the 0.02 um gap between two halos, where there is no row.
     - A point is clear only where the whole cluster misses every halo. The
       insertion takes free sites on rows, outside every halo.
     - make spare-check (no spare within 2 um of an SRAM) and
       check-floorplan (macro keep-outs).
   * - R10
     - low
     - With the flop 2 to 4 um off its cluster's point, the worst distance
       rises to 23.4 to 24.9 um against 25 um.
     - The flop stands in the middle of its row, and the check measures
       cell center to flop center.
     - make spare-check (largest distance on the placed and final DEF).
   * - R11
     - low
     - The fill-in order in the text (x within y) differed from the script's
       (y within x).
     - The text follows the script.
     - Reading.
   * - R12
     - medium
     - "The plan's count" was undefined: the lattice gives 896 on release
       1.2's layout and 871 on run 20's.
     - The plan's count of a layout is the insertion's list (spares.tsv), and
       the final DEF is held to it by master, cluster and place. The share,
       reach and halos are fixed targets.
     - make spare-check and make check-floorplan.
   * - R13
     - low
     - The database refuses the placement status FIXED, and cells placed off
       the site grid fail the placement check.
     - Spares are FIRM (FIXED in the DEF), on the site grid and in each
       row's orientation.
     - The placement check of detailed placement, and sign-off placement.

The reading also found the following cases correct. The tree builder ran
with tied-clock dont_touch spares present and left them in place. The
placement repair, the unnamed buffer removal and the dead-logic removal kept
the spares. No Liberty or constraint limit binds the tie fanout. Every row
segment, the short ones beside the SRAMs too, has taps at both ends. An
equivalence run on a small circuit with a spare flop and gates added found
the designs equal. From reading the sign-off command's checks, the structure
check judges no spare (its constant and unread rules look at ports, and the
spares' inputs are driven), and the four-state reset check judges only the
output ports, which no spare reaches. The reading did not try timing repair,
routed hold repair, routing or fill with spares (runs 22 and 23 did), did not
check the leakage figure, and did not measure the leaf-net distance of
section 18.3.

8. Release 1.4 change review
============================

The change plan of release 1.4 (Okenite-DPD block specification, sections
17.9 to 17.16) was read once, at commit 47332a2 with the change script of
f183f86, by a reading that took no part in it. It worked a CTRL write in the
cycle the round starts, a core reset and an AXI reset during a round, a SWAP
command in the first, a middle and the last cycle of stage 7 with the bit at 0
and 1 and with codes 1 and 4, the used flops' clock leaves and the clock
targets, the chain around each used flop, and the spares' constant inputs. It
simulated small harnesses of the patched round controller and slave, and it
proved swap_pending's and swap_held's next state in a trial netlist of the
change equal to the patched RTL's over their 50 source flops with a solver.
The trial netlist came from the change script on a copy of the rebuilt start,
before the change's own run. The following table lists the five cases that
the plan had to answer from the start, in the order of its request, then the
reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A SWAP command in the last clk_core cycle of stage 7 is lost: release
       1.3 clears the held flag in that cycle without holding the command, and
       only the round's own code 1 request covers it. With MANUAL_SWAP at 1,
       or with the bit at 0 on a round that ends with code 4, SWAP_PENDING
       stays 0.
     - A command in that cycle counts as held, for both values of the bit
       (swap_pending's term in stage 7 reads cmd_swap).
     - The round controller's unit comparison with the command in the last
       cycle of stage 7, bit at 1 and at 0 with code 4; equivalence of the
       change's netlist with the patched RTL.
   * - M2
     - medium
     - A core reset returns LIVE_TABLE to 0 while the SRAMs keep their
       contents and TX_ENABLE survives, so a refused table that waits in
       TABLE0 goes on air after a core reset.
     - No change of the design. The interface specification (section 7.2)
       states the hazard and the remedy (copy the live table over TABLE0
       through the window first). Listed as a weakness of release 1.4.
     - Bench case of a core reset after a refused manual round, against the
       model.
   * - M3
     - high
     - The chain check wants each clock's chains to hold the floor or the
       ceiling of its flops over its chain count (713 and 714 on clk_core), so
       a used flop in a chain of 714 fails it. SCAN_EXCLUDE is locked and
       covers only tied clocks.
     - The latched copy joins a chain of 713 (chain 5) and the CTRL bit
       chain 13. The change writes its own chain report. No flop is left out
       of scan.
     - make eco2-check-floorplan (chain lengths) and make eco2-scan-shift
       (16 chains) on the change's layout.
   * - M4
     - high
     - Nothing of run 25's layout is committed, so a digest written from a
       rebuild proves only that rebuilds agree with each other.
     - Before the digest was committed, the rebuild of release 1.3's flow
       inputs gave run 25's final DEF and netlist byte for byte, the same
       spare list, every recorded figure of runs/signoff.csv, and the same
       clock and chain reports (runs/excerpts/release_1_3_anchor_1_4.txt).
     - make eco2-start-check before every change run; its failures on a
       changed clock routing layer and on one moved wire point
       (runs/excerpts/digest_bad_inputs_1_4.txt).
   * - M5
     - low
     - A test of a reset of the latched copy could never fail: the copy is
       read only when stage 7 ends, and every way there passes the start,
       which loads it.
     - The copy has an enable and no reset, like the other round settings,
       and that test is not written.
     - Equivalence of the change's netlist with the patched RTL, and the
       four-state reset check on the RTL and both netlists.
   * - N1
     - medium
     - Present since release 1.3. A SWAP that reaches the core in the cycle
       that ends stage 5, or in the cycle that leaves stage 6, sets
       SWAP_PENDING on the edge that enters stage 7. The refresh then starts
       with a swap pending, the swap can fall in a burst gap during it, and
       the refresh writes part of its entries into each table (a 12-write
       harness split 5 and 7).
     - No change of the design, because release 1.4 must equal release 1.3
       cycle for cycle with the bit at 0, apart from M1. The specifications
       state the case (block specification, section 7.4, and the interface
       specification, section 9), and software gives SWAP only while
       ROUND_BUSY is 0. Listed as a weakness of releases 1.3 and 1.4.
     - The reading's harness only. No test of the project covers it.
   * - N2
     - medium
     - The floorplan check read the change's final DEF as the placed
       design and counted the filler and decap cells: utilization 93.9%
       against at most 70%.
     - scripts/placed_view.py writes the final DEF without filler and decap
       cells, which the check reads (56.2%, as release 1.3's placed DEF).
     - make eco2-check-floorplan.
   * - N3
     - medium
     - The change had no test of its own yet: no tests patch, no cases of
       the manual mode, and the model check's command undefined.
     - The test patch, the manual-mode cases and their model check (section
       9 of the verification plan).
     - The change configuration's bench, mutants and faults.
   * - N4
     - low
     - The timing table of section 17.15 mixed two trial runs and left out
       the paths out of the two used flops.
     - The table is taken from the change's own path report.
     - make eco2-paths.
   * - N5
     - minor
     - The breakdown of the 44 touched nets summed to 39, and _0492_ was said
       to keep other loads.
     - 15 functional input nets and 11 tie nets; _0492_ and _0516_ each lose
       their one moved load.
     - The change's nets_changed.rpt.
   * - N6
     - minor
     - Section 18.9 sent a used flop's clock to the nearest leaf, while the
       script takes the leaf of the register the flop works with (9.8 um
       against 3.9 um for the CTRL bit).
     - Section 18.9 names the script's rule.
     - The change's clock report.
   * - N7
     - minor
     - The change's cell report left out the flops' clock pins.
     - The report lists clock pins too.
     - The change's eco_cells.rpt.
   * - N8
     - minor
     - Section 17.13 said that the chain check reads the change's chain
       report. It follows the chains in the DEF, and only the scan shift
       check reads the report, whose inversion column counts one a flop.
     - Section 17.13 corrected.
     - make eco2-scan-shift.

The reading also found the following correct. A CTRL write cannot meet the
edge at which a round latches the bit, because the slave holds one write at a
time, so a round takes the last CTRL write answered before its COMMAND write.
An AXI reset clears the bit and leaves the latched copy. Every input net of
the nine used gates is the one that section 17.11 names, the new read term is
0 outside a register read of CTRL, and both clock leaves are ungated with
every clock target kept. The reading did not run equivalence, the sign-off
command or the top-level bench.

9. Release 2.0 RTL review
=========================

The plan of release 2.0's RTL (one set of sources, the swap interlock fixed
and the 1.1 GHz grade of the block specification, section 19) was read by
two independent readings, with no runs. The following table lists N1 of
section 8, which release 2.0 fixes, then the readings' findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - medium
     - A SWAP that reaches the core in the cycle that ends stage 5, or in
       the cycle that leaves stage 6, sets SWAP_PENDING on the edge that
       enters stage 7 (releases 1.3 and 1.4). The refresh then starts with a
       swap pending, the swap can fall in a burst gap during it, and the
       refresh writes part of its entries into each table.
     - A SWAP in any cycle whose next stage is 7 is held to the end of the
       refresh, with MANUAL_SWAP at 0 and at 1, and sets SWAP_PENDING when
       stage 7 ends (block specification, section 7.4). No swap is pending
       while the refresh writes the spare table.
     - Round controller unit cases with the SWAP in the last cycle of stage
       5, in the cycle that leaves stage 6 and in the first cycle of stage 7,
       MANUAL_SWAP at 0 and 1. A bench assertion that LIVE_TABLE never
       changes between the first and the last table write of stage 7, run as
       an extra bench. Fault swap_race.
   * - P1
     - high
     - The bench compares each burst's latency with its case file and
       requires a window read of exactly 6 clk_axi cycles, and the model
       check compares the case files. A transmit or window stage added after
       the bench is locked fails every burst (latency 21 cycles where the
       model gives 20), with no way left to move the model.
     - RTL stages that move a cycle count that the bench checks are decided
       and land before the bench is locked, with the model and the case
       files, after the timing survey at the grade and a trial placement
       within 5% of the period at SS. The bench and its case files are locked
       after that, and no bench change loosens a check.
     - The bench and make model-check on the restaged RTL, and the lock
       check after landing.
   * - P2
     - medium
     - The latency margin was counted as 4 cycles from the bench's 20, but a
       swap that meets a burst's first word adds up to 2 cycles (22 at
       worst). Three transmit stages would then give 25 against the limit of
       24, and no run would show it.
     - The block specification (section 19.6) gives 2 spare cycles, and a
       test drives the worst case.
     - Bench run manual_ampm: four bursts whose first word is taken at the
       first edge that sees SWAP_PENDING, with the tx gate closed, at clk_dac
       phases 1 and 3, read 19 and 21 cycles, equal to the model. The model
       gives 21 at worst over the four phases, within the 22 kept.
   * - P3
     - medium
     - Retiring the patched copy removed release 1.4's two faults (MANUAL_SWAP
       read live, a SWAP suppressed in the last cycle of stage 7), while the
       N1 fix rewrites the same logic of train_ctrl.
     - Both stand in tests/faults as [[fault]] entries of the block's sign-off
       configuration (manual_live, swap_suppressed), rebased onto the RTL
       after the N1 fix, and each is seen caught once.
     - Sign-off faults check.
   * - P4
     - low
     - The unit comparisons depended on make bench-cases, which the one set
       of sources removes, so the units step of CI would fail.
     - The dependency is removed in a change of the tools folder alone
       (commit 8aa0438), because the bench reads tests/cases in the checkout.
     - The units step of CI.
   * - P5
     - medium
     - The rule that a path fails at the grade below 88 ps of slack holds for
       clk_core alone. clk_axi paths lose 176.6 ps, clk_dac paths 353.1 ps and
       the ports 48.3 to 208.1 ps, and the max delays of the clk_obs crossings
       and the reset inputs stayed at release 1.4's 1,000 ps.
     - The block specification (section 19.4) gives each group's loss, and the
       constraints of both modes bound those paths at one core period, 909 ps
       (commit 2b8f83a).
     - The timing survey record against that table, and the sign-off slack
       checks.
   * - P6
     - high
     - The sign-off runs every bench at the first clock's period, 0.909 ns.
       With a 1ns/1ps time scale the 454.5 ps half period rounds, so the
       clk_dac phase that the bench takes from absolute time drifts after
       about 455 core cycles and each burst's latency is judged against the
       wrong phase. clk_obs, timed from its own edge count, runs about 1,070
       ppm fast against clk_dac, so captures slip a sample.
     - Every bench and extra bench run passes at 0.909 ns on the RTL and at
       gate level before the lock, with the clocks in exact ratios and clk_obs
       at its planned offset.
     - Bench, gate-level and power runs at the grade's period.
   * - P7
     - high
     - A SWAP in the cycle after tx_table takes a swap (swap_done) keeps
       SWAP_PENDING at 1, because its set wins over the clear. swap_armed
       waits to see SWAP_PENDING at 0, so no swap is taken again, every later
       burst is held and a round waits in stage 6 until rst_core_n. Present
       since release 1.0. The model copied the RTL's priority and the round
       controller's unit drives swap_done as an input, so no test could show
       it.
     - The RTL gives the outcome of the block specification, section 7.4: the
       command has no effect and SWAP_PENDING falls. The model follows the
       specification. Erratum of release 1.4 and earlier, with the software
       rule to give SWAP only while SWAP_PENDING reads 0 (integration notes,
       section 10.2).
     - A comparison that holds train_ctrl and tx_table together, with the
       command in the swap_done cycle and in the cycles either side,
       leave_refresh in that cycle too, MANUAL_SWAP at 0 and 1, in and out of
       a round. Fault swap_hang with the old priority.
   * - minor
     - minor
     - tb/pending is the lock's own list and is not kept in the project.
     - None in the project. Its open items stand in signoff/pending.
     - The lock check.

Every fix and test of the table is committed. The checks that cover them
ran as follows (run records "Function checks and early constraint checks"
and "Runs 32 to 37", and the timing survey's record). make unit-check passed all 56 cases, and each of
the four interlock faults fails its unit on a patched copy. The bench and
its two extra benches passed every run at 0.909 ns on the RTL (coverage
check on 7ff6e2b), the swap bench judged 20 refreshes and failed on a copy
whose refresh takes a swap, and the bench passed on the synthesized and
final netlists of a trial layout (gatesim, 24 of 24). The latency with a
swap at the first word read 19 and 21 cycles at clk_dac phases 1 and 3,
equal to the model. The survey (P5) read the loss of every group as
section 19.4 of the block specification gives it, and the placement of
the merged RTL read +17.5 ps at SS with no RTL stage (P1), so the cycle
counts that the bench locks are those of release 1.4. The power check's
workload ran at 0.909 ns on the trial layout (65.5 mW), and the power of
the layout of release 2.0 belongs to its sign-off.

10. Release 2.0 layout
======================

The layout of release 2.0 at the 1.1 GHz grade, its sign-off and its
release were planned against the six cases of the following table, each with
the run or check that covers it. The results are those of the release run
(run record "Runs 38 to 45: release 2.0 laid out and signed off").

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A target that the layout misses after repeated attempts blocks the
       release, or a release is made that reads as signed off while a
       target is missed.
     - A miss stands in signoff/pending with its figure and cause while
       closure goes on. After three different, well-founded attempts the
       release is made from the best routed database at a named commit, its
       views are built there, the release bars are run, and the README
       states that it is not signed off and which targets it misses.
     - signoff/pending and the README of the release commit. Release 2.0 met every target in its release run (run 43), signoff/pending holds no row, and the three-attempt path was not needed.
   * - S2
     - high
     - The release commit does not hold its own record: runs/signoff.csv is
       committed after the run that wrote it together with a change of a
       stage's input, so a clean rebuild of the release commit builds
       another layout and its record check fails.
     - The candidate is a clean checkout with an empty build folder, whose
       make signoff with --record passes. The release commit adds only the
       record, the run records, the excerpts and the documents, none of
       them an input of any stage.
     - A clean make signoff of the release commit without --record, whose
       record check compares it with the committed file. Run 45 (clean checkout of 5d3a425, no --record) ended SIGNOFF PASS with the record check 18 of 18, on the same final DEF as run 43.
   * - S3
     - high
     - The last violations are repaired after the final DEF, GDS, netlist and
       SPEF are written, so the sign-off command, the own checks or the
       views read a layout that is not the repaired one.
     - The ECO on the routed database opens make final, before the final
       database, DEF, netlist and SPEF are written and the GDS is merged.
       make route leaves the routed database unrepaired.
     - The sign-off run on the final DEF and GDS. In run 43 the ECO found 117 hold endpoints under 15 ps on the routed database (hold +12.8 ps), inserted 1,556 hold buffers and resized 392 cells, and the sign-off command read hold +15.2 ps at FF on the final DEF. Run 41 found the port budgets of the ECO fixed at the tree stage (section 4 of the run record), which the ECO now reads again.
   * - S4
     - medium
     - The SRAM power rises to 4.4 and 2.2 mW at the grade, and the bump feed
       at the ramp SRAM, scaled by the clock, passes its 6.0 mV share while
       the total stays under 2%, so a level check would fail or the split
       would be judged on the wrong layout.
     - The grid was tried first (runs 39 and 40). M9 carries the frozen
       supply pins, and M8 and M9 are at the densest pitch that the spacing
       rule allows, so the split was derived again at the grade with the
       same 14 mV (block specification, section 19.10). make ir-levels
       holds every level to it and joins the own checks.
     - make ir-levels on the sign-off layout, with the power of the sign-off
       run. On run 43's layout every level is within the grade's split: VSS bump feed 6.48 of 6.8 mV, V4 level 1.39 of 1.5 mV after the SRAM grid's M5 pitch was halved. The split script first read the SRAMs at the 1.0 GHz power, which run 41 showed.
   * - S5
     - medium
     - The release bars count the design bench alone, so mutants that only
       the extra benches catch survive there, and the README gives only the
       sign-off run's figure.
     - Both figures are reported, and every survivor of either run is
       listed with its test or its reason (verification plan, section 10).
     - The mutants check of the sign-off run and of the release bars. Run
       43: 28 of 30 and 18 of 20. Release bars (run 44, SIGNOFF PASS): 28 of 30 and 16 of 20 by the design testbench alone. Survivors
       23, 30, 107 and 109 by reasoning, 101 and 102 caught only by the
       enable testbench.
   * - S6
     - medium
     - Hold repair adds thousands of buffers (7,030 in the trial route)
       that cost area, routing and power, and their cause is not known.
     - The hold buffers were classed by the pins they feed. Three quarters
       sat on scan links between leaf nets of the tree, so each chain is
       reordered by leaf net once the tree is built (block specification,
       section 10).
     - The run table before and after: 6,263 hold buffers on run 37's
       routed layout, 4,108 on run 38's and 4,188 on the released layout of
       run 43 (6,699 on release 1.4's). The tree stage's repair fell from
       4,288 to 2,173 buffers.

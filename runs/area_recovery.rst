.. ============================================================================
.. area_recovery.rst : synthesis runs of the release 1.1 area recovery
.. ============================================================================

==============================
Release 1.1 area recovery runs
==============================

1. Cause
========

Release 1.0 synthesized the fit feed and the solver side (solver_seq,
solver_rsqrt, refresh_seq) to 3,845.5 um2, 45% of the standard-cell area
outside the SRAM wrappers, against about 11,000 placed cells planned. The
breakdown by function (Okenite-DPD block specification, section 15.1) put
the difference in copies and stages rather than in arithmetic: 20 copies of
the slot index, 12 of the normalized sample, split products registered in
halves and summed a stage later, a cache of SRAM words in the solver, a
four-deep write queue, and double registers on the refresh operands.

2. Runs
=======

Every step was synthesized with the release 1.0 settings (slow corner, the
same script) and measured by ``scripts/area_breakdown.py``, and the testbench
passed bit for bit before each commit. The following table gives the four
units after each attempt, each from one synthesis of main at the end of the
attempt (the per-step figures are in the block specification, section 15.4).

===========================================  ========  ==========  ========  ==========  ===========
Run                                          fit_feed  solver_seq  divider   refresh     Four units
===========================================  ========  ==========  ========  ==========  ===========
Release 1.0 (9fd6584)                        2,026.9   1,369.0     233.9     215.6       3,845.5
Attempt 1, reviewed plan (F1 to S5)          1,829.5   855.9       246.4     154.1       3,085.9
Attempt 2, stage removed, widths (T2, W1-5)  1,794.1   798.0       208.7     138.1       2,939.0
Attempt 3, gain sums from the array          1,794.4   728.3       208.8     138.2       2,869.7
===========================================  ========  ==========  ========  ==========  ===========

The attempt 1 line adds the feed's last step to the solver side's, which
were measured in separate worktrees, and the attempt 2 line sums a synthesis
of main without W5 (2,980.4) and W5's measured gain. A unit that does not
change moves by up to 25 um2 between runs, because synthesis sizes the whole
block against its clock. The block went from 61,125 cells and 13,480.7 um2
to 56,138 cells and 12,506.5 um2, and from 12,265 to 10,112 flops.

Lines from the last synthesis (commit 7bc0968)::

    [FLOW-040] 56138 cells, 10112 of them registers, area 12506.5; the clock
    of 1000 ps is met with 1 ps to spare, by an estimate of the layout
    fit feed and solver side       20705    2869.7   3386     988.5

3. Timing of the merged stage
=============================

T2's removal put the tap sums and the rounding of the basis values in one
stage, and the synthesis estimate kept no margin there. It was judged on the
layout: placement with ideal clocks read -4.8 ps on t1_re_high to t3_low,
the worst path of the block, and after the tree's repair the route stage read
+20.1 ps at SS. The frozen RTL's layout reads +13.3 ps at the route stage and
the sign-off run's worst path is in a fit column (section 4 of
signoff_release_1_1.rst).

4. Result and what was left
===========================

The target, 2,500 um2, was missed by 370 um2 after three different attempts.
What remains is mostly the fit feed's twelve products at one a cycle (h y,
squares, weight and six tap products, 1,448 full-adder cells and 295.6 um2
against 1,730 and 353 um2 before), which the array cannot take over because it is busy on
every cycle of a pass, and the feed's operand, basis, half-product and
sample registers (1,899 flops). The solver side now holds 1,487 flops, of
which the boundary registers toward the array (sv_a, sv_b, sv_init, r0, r1)
are 368.

Not done: the solver state was not moved into u_eq words 102 to 127, because
the ports and register map leave those words unchanged by a round; the
three-product h y was dropped in review; a latch-based delay line for the
normalized sample was not considered, since every storage element is a scan
flop. Equivalence of the final netlist, coverage and mutants were run on the
frozen RTL only (release run), not after each step.

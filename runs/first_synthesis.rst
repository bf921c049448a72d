.. ============================================================================
.. first_synthesis.rst : sizing synthesis and the number of fit columns
.. ============================================================================

===============================================
Run 1: first synthesis and the fit column count
===============================================

The whole RTL was synthesized at the slow corner and placed at FIT_COLUMNS = 3
and 4 to count the cells of each unit, because the column count is the one
size parameter of the design and the plan sets it from the first synthesis to
the value whose placed cell count comes nearest 50,000.

1. Result
=========

The following table gives the placed cells (taps excluded) of the two runs on
the RTL of that time, and of the current RTL at three columns (run 3).

========================================  ==========  ==========  ==========
Unit                                      C = 3       C = 4       Current
========================================  ==========  ==========  ==========
Fit array (fit_array)                     n/a         18,326      13,584
Fit feed (fit_feed)                       n/a         16,740      13,656
Solver and refresh (solver_seq)           n/a         13,044      12,826
Whole design                              67,526      73,289      64,273
========================================  ==========  ==========  ==========

A column costs about 5,800 placed cells, so three columns place about 64,000,
four about 70,000 and five about 76,000. Every value lies above 50,000, and
three comes nearest. FIT_COLUMNS is therefore 3, set as the default of the top
level so that the RTL, the testbench and every netlist build the same design.
The training round takes 43,017 cycles at three columns in the testbench,
within the 50,000-cycle limit.

2. Cause of the overrun
=======================

The plan estimated 49,200 cells before buffering. The fit feed (about 13,700
placed against 8,000 planned) and the solver with the refresh (about 12,800
against 3,000) are the largest departures. The solver holds about 2,400 flops
for its row cache, column shifts and the sequenced Cholesky state, and the feed
carries the normalization multiplier, the segment weights and a delay line of
the observed samples for the three taps. The array's columns came out smaller
than planned (about 3,800 synthesized cells a column against 5,300). No logic
was added or removed to reach a size. The locked cell ceiling is 100,000, and
the sign-off size check allows 1.5 times that in the synthesized netlist.

3. Not done
===========

No attempt to shrink the feed or the solver was made in this run. Both are
candidates if the routed layout does not close at this size.

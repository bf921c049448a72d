.. ============================================================================
.. function_checks.rst : bench, mutants, coverage and early constraint runs
.. ============================================================================

=================================================
Function checks and early constraint checks
=================================================

These runs check the RTL and its testbench, and the constraints on the placed
design, with the sign-off command. They are the checks that CI repeats at every
landing, apart from coverage, which joins CI when the RTL is frozen.

1. Bench
========

The twelve runs of the testbench pass in Verilator through the sign-off bench
check (18 of 18 items) and in the four-state simulator. The workload run gives
the figures that the locked goals read.

=================================  ==========  ==========
Figure                             Limit       Measured
=================================  ==========  ==========
bench_core_cycles_per_sample       4.0         4.00
bench_training_cycles              50,000      43,017
bench_tx_latency_cycles            24          20
=================================  ==========  ==========

The round takes 43,017 cycles at three fit columns, against 35,847 on an
earlier RTL at four columns. The first-symbol latency is 17 to 20 cycles over
the four phases of the converter clock in the transmit unit's own runs, and 20
in the workload run.

2. Mutants
==========

The first mutant run caught 26 of 30 mutants over all modules and 14 of 20 in
control logic, which met the bars of 85% and 70% only just. Three survivors
were then caught by stronger checks in existing runs, and the second run
caught 27 of 30 (90%) and 16 of 20 (80%). The following table gives the
survivors of the first run and their outcome.

======  ===========================================  ===============================================
Number  Mutant                                       Outcome
======  ===========================================  ===============================================
1       refresh_seq, constant of a step compare      survives: it swaps the order of two products
                                                     into one exact sum, so every entry is equal
23      solver_rsqrt, pivot bit 10 stuck at 1        survives: it matters only below 2^10, and the
                                                     diagonal load keeps every pivot above 2^19
25      gate_enables, tx gate held open              caught by the enable testbench
27      fit_feed, rounding constant bit 5            caught by test=fail_zero, which now compares
                                                     the equation words of a code-8 round
91      solver_seq, overflow flag never set          caught by test=fail_zero, whose third round
                                                     overwrites the capture and ends with code 9
102     sram_128x64, idle read of the EQ SRAM        caught by the enable testbench
103     gate_enables, capture gate held open         caught by the enable testbench
104     align_corr, last-step compare stuck at 1     caught by test=full_scale, whose lag now falls
                                                     in the first search group
108     sram_128x64, window error outside its cycle  survives: win_err is read only with win_done
110     tx_symbol_in, phase counter not reset        survives: the slot phase keeps running through
                                                     a core reset and is right when it ends
======  ===========================================  ===============================================

A third run added the enable testbench as an extra bench (Okenite-DPD
verification plan, section 4.4), which judges the regional gate and SRAM
enables over the specified idle intervals. Mutants 25, 102 and 103 fail in
its runs, so the check caught 28 of 30 and 18 of 20. The figures of the
release run are in signoff_release.rst. Mutants 1, 23, 108 and 110 still
survive, for the reasons in the table, and change nothing that the ports,
the registers or the enables show.

3. Coverage
===========

The twelve runs cover 97.6% of the RTL's lines (2,524 of 2,586) and 95.9% of
its branches (1,167 of 1,217), against 90% for each, with no exclusion. Seven
points in constant functions or code that parameters switch off are not
counted. The points not reached are mostly saturation branches of the feed,
the solver and the refresh, the observation-reset exits of the gain, fit and
solve stages, the gain-floor exit (code 7), the clamping of NOMINAL_DELAY, and
the restart of a window read-modify-write when the hardware writes the same
word in between (coverage/uncovered.txt of the run lists all 62 lines).

4. Early constraint checks
==========================

``signoff run --early`` on the placed DEF reads both SDCs at every corner with
ideal clocks. The first run failed one exception: the false path to scan_out
in func.sdc matched no path, because scan_out is tied low until the chains are
stitched. The scan outputs are now the last flop of each chain ANDed with
scan_en, so in func mode they are held at 0 by the case analysis on scan_en
and need no exception. The second run passed:

::

    PASS  exceptions   3 of 3 items passed, 312 s
    PASS  constrained  19 of 19 items passed, 312 s
            note: timed by set_max_delay alone, with no port budget: rst_axi_n, rst_core_n, rst_dac_n, rst_obs_n
    PASS  sdc          23 of 23 items passed, 312 s
    figures: timed_endpoints=49931 exceptions=17 excepted_endpoints=430 max_delays_ns=1

5. Not run
==========

Gate-level simulation, equivalence of a routed netlist, crossings on a routed
netlist, slack with parasitics and the layout checks need the routed design and
belong to the whole sign-off run.

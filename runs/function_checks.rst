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

6. Release 2.0 at the 1.1 GHz grade
===================================

The merged sources were checked at the grade's period of 0.909 ns, which the
sign-off adds to every run from design.json's first clock. Each check ran in
a sign-off run of its own with its own output folder, and the results are
given in the following table.

=========  ========  ===========================================  ================================
Check      Commit    Result                                       Note
=========  ========  ===========================================  ================================
bench      df02b86   PASS, 18 of 18 items, 685 s                  twelve runs at 0.909 ns
coverage   7ff6e2b   PASS, 3 of 3 items, 774 s                    design, enable and swap benches
mutants    7ff6e2b   PASS, 28 of 30 and 18 of 20, 938 s           8 threads
gatesim    7ff6e2b   PASS, 24 of 24 items, 1,740 s                netlists of a trial layout
faults     3abc7e5   PASS, 6 of 6 items, 1,109 s                  four of them on units
=========  ========  ===========================================  ================================

Before the bench's clocks were placed from time 0 on a 1 fs grid, every run
failed at 0.909 ns on the clk_dac phase of the latency check:

::

    fail run/test=workload: BENCH FAIL    8512.6 ns: burst 0: latency 17 cycles, the model gives 19 at clk_dac phase 1

Coverage by the design bench alone is 98.2% of lines and 96.8% of branches.
The swap bench judged 20 refreshes in 11 of its 12 runs (fail_zero ends its
round before the refresh), and its first form failed the good RTL in
reset_axi,manual_ampm on a window write that rst_axi_n had cut from its AXI
snoop, so it now follows the refresh's own write order. It fails on a copy
whose round requests its swap at the refresh's launch
(excerpts/swap_bench_bad_input_2_0.txt).

The mutant check drew from the merged sources. Mutant 8, the positive
saturation of a refresh gain's imaginary half, is now caught by the run
reset_axi,manual_ampm. The survivors are mutants 23 and 30 of the draw over
all modules and 107 and 109 of the control draw, the same four whose
reasons the verification plan gives (section 9.2): no port or input reaches
them, by reasoning and not by proof. The design bench alone catches 28 of 30
and 16 of 20, and the enable bench catches the other two control mutants.

gatesim ran every run on the synthesized netlist and on the final netlist of
the trial layout that make final builds from the same RTL (the flow's own
figures of that layout are in the record of runs 32 to 37), from three
random starts and from all ones. The faults check planted each of the six
faults in a copy of the project. manual_live and peak_no_clear fail the
bench, and swap_suppressed, swap_race, swap_hang and peak_load_late fail
their unit comparisons with the texts that the configuration names.

The power check (``signoff run --only power`` on 7ff6e2b, 1,345 s) ran the
workload at +period_ns=0.909 on the trial layout's final netlist with its
extracted parasitics and passed, 6 of 6 items, at 65.5 mW against release
1.4's 59.48 mW at 1.0 GHz. The activity comes from a run without cell
delays, so glitch power is left out, and the SRAMs' power is Liberty's and
the specified figure, so the figure is an estimate of a trial layout.


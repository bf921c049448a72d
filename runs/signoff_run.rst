.. ============================================================================
.. signoff_run.rst : the whole sign-off runs
.. ============================================================================

=================================
Runs 9 and 10: whole sign-off
=================================

``make signoff`` was run on a clean checkout of commit cdf0f86. It rebuilt
every stage from synthesis to the GDS and the hand-off views, ran the
sign-off command in both modes at every corner, and then the project's own
checks. The run took 36 minutes on 8 cores.

1. Sign-off command
===================

The run ended SIGNOFF FAIL with 26 checks passed and three failed. These are
its closing lines:

::

    FAIL  structure    5 of 6 items passed, 71 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  ir           0 of 2 items passed, 1608 s
            fail drop/VDD: 4.9777 % (at most 2), 34.8 mV at u_tx_ramp/u_ramp/u_mem (66.283, 5.28)
            fail drop/VSS: 12.515 % (at most 2), 87.6 mV at u_tx_ramp/u_ramp/u_mem (66.283, 4.896)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for okenite_dpd: run once with --record, and commit it
    figures: ... power_mw=62.147 period_ns=1 setup_slack_ns=0.022763 hold_slack_ns=0.012201 ...
    SIGNOFF FAIL okenite_dpd (not signed off): 26 passed; failed: structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack (42 of 42 items: setup, hold, recovery, removal, gating and pulse width
in func and shift at SS, TT and FF), electrical, clocks, crossings, equiv,
rtl, gatesim (the twelve bench runs on the synthesized and the final netlist,
from three random starts and from all ones), coverage, mutants, routing, drc
and lvs all passed. The excerpt of every check's line is in
excerpts/signoff_first_whole.txt.

2. Fixes and open items
=======================

The unread inputs are the AXI4-Lite byte-address bits 1:0. Every register
and window location is a whole 32-bit word, and the interface ignores those
bits, so they are listed under [[allow]] with that reason. The record has no
row yet: the next whole run is made with --record and its runs/signoff.csv is
committed.

The static IR drop misses its limit on both rails, and stands in
signoff/pending. The drop map of the run shows two causes. Over the whole
block the drop never falls below about 12 mV (1.7%), even beside a feed
point, so the grid below M8 (M1 and M2 rails, M5 to M7 straps) carries most
of it, and the 2% limit cannot be met by the feed points alone. The VSS feed
points stand in rows at y = 55, 105 and 150 um, so the south band, which
holds the ramp SRAM and the capture row, lies 50 um from a VSS feed and
reaches 87.6 mV. The next step is a stronger lower grid (wider or denser M5
to M7 straps, via arrays on the rails), judged by the drop map, and a
balanced bump model with both rails in every row.

=============================  ============  ============
Figure                         VDD           VSS
=============================  ============  ============
Worst static drop              34.8 mV       87.6 mV
Share of 0.7 V                 4.98%         12.5%
Drop beside a feed point       about 12 mV   about 22 mV
Limit                          14 mV (2%)    14 mV (2%)
=============================  ============  ============

A trial run of the power and IR checks alone, on the same layout, fed the
block instead at a 4 x 4 bump array at 45 um with the two rails alternating,
each bump a 16 um pad meeting its M9 strap at five points. It read 4.67% on
VDD and 4.38% on VSS, still at u_ramp. The balanced feed removes the VSS
excess, and what remains is the floor of the lower grid, which confirms the
first cause. The committed configuration keeps the first feed points until
the grid is changed, so that the recorded figures and the configuration
agree.

3. Own checks
=============

Every own check passed on the final layout of this run, as the following
table shows.

==================================  =============  ==============================================
Check                               Result         Figures
==================================  =============  ==============================================
Floorplan, pins, macros, chains     30 of 30       52.3% at the floorplan, 16 chains
Scan shift, final netlist           35 of 35       16 chains shift through, polarity as expected
Four-state reset, RTL               13 of 13       every control output known after reset
Four-state reset, synthesized       13 of 13
Four-state reset, final netlist     13 of 13
SLVT share and utilization          3 of 3         7.1% SLVT, 55.1% utilization
Clock targets, SS and FF            14 of 14       264.9 ps and 51.4 ps at SS with the derate
==================================  =============  ==============================================

4. Recorded rerun
=================

After the unread address bits were allowed and the IR drop misses listed in
signoff/pending, the whole sign-off command was run again on the same layout
with --record, at commit d8ec7f9, which differs from cdf0f86 only in
documents and the sign-off configuration. It took 33 minutes and ended:

::

    OPEN  ir           0 of 2 items passed, 1663 s
    SIGNOFF OPEN okenite_dpd (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv, written by that run, and the excerpt of
every check's line is in excerpts/signoff_recorded.txt. The main figures are
given in the following table.

=============================  ==============
Figure                         Value
=============================  ==============
Setup slack, worst             +22.8 ps
Hold slack, worst              +12.2 ps
Power of the workload          62.1 mW
Cell area                      10,601 um2
Core area                      27,868 um2
Synthesized cells              61,117
Signal wire length             410,429 um
=============================  ==============

5. Not covered
==============

The SRAMs have typical-only timing views, so every path through them is an
estimate, and their power is only what the sign-off configuration gives them
(4 mW per 256x64 SRAM, 2 mW per smaller one). DRC ran the flow's KLayout deck
for ASAP7, the only one the kit has, and LVS traced metal and vias to the cell
pins without extracting devices.

.. ============================================================================
.. release_1_1_runs.rst : layout and sign-off runs before release 1.1
.. ============================================================================

===============================
Runs before release 1.1's build
===============================

1. Bump-aware floorplan (run 14)
================================

The SRAMs were placed against the chip's bump array (Okenite-DPD block
specification, section 11.3) and judged first on release 1.0's netlist in
its frozen outline: the floorplan check passed 30 of 30 and the route stage
met setup and hold. A whole sign-off run (run 14) then took the netlist of
the first two area attempts, with the outline following the synthesis at 52%
(core 175.446 x 146.880 um). The drop of the placed design was solved on the
frozen RTL in its frozen outline, with each master's mean power from release
1.0's sign-off run (make ir-placed). The figures are given in the following
table.

=====================================  ====================  ====================
Figure                                 Placed, frozen RTL    Sign-off, run 14
=====================================  ====================  ====================
Static drop VDD, worst pin             10.60 mV at u_ramp    10.7 mV (1.53%)
Static drop VSS, worst pin             10.69 mV at u_ramp    10.8 mV (1.55%)
Setup, func, SS                        -9.6 ps (ideal        +19.5 ps
                                       clocks, placement)
Hold, func, FF                         n/a                   +15.5 ps
Hold, shift, FF                        n/a                   -11.8 ps
Power, workload                        n/a                   59.6 mW
=====================================  ====================  ====================

The placed estimate of the drop equals the sign-off figure within 0.2 mV,
because the SRAMs carry most of the current and their power does not depend
on the placement. The drop is split by level in the block specification,
section 12.5.

Cause of the miss. The sign-off run failed slack on two items, hold in shift
at TT and FF::

    fail hold/shift/FF: -0.011845 ns (at least 0), scan_in[1] to
         u_fit_feed/power_cross[15]$_DFF_P_/SI; 1 of 20862 endpoints miss

The scan inputs are budgeted against the mean clk_core arrival, and chain 1
starts at a flop of the fit region clocked 27 ps later than the mean at FF.
The flow repairs hold with the functional constraints, which hold scan_in at
0, so that path was never repaired. In release 1.0 the chains began in
earlier regions. Fix. The post-tree repair times each scan input with
scan_en high against the shift budget and puts buffers beside the chain's
first flop until its hold is met with margin (flow/post_cts.tcl).

2. Release candidate (run 15)
=============================

make signoff SIGNOFF_FLAGS=--record on a clean checkout of commit e35ac5f,
with the outline frozen and the scan input repair to 15 ps at the post-tree
estimate, ended SIGNOFF OPEN in 30 minutes: 27 checks passed, every own check
passed, and the release's die goal stood open as listed. Its figures were
setup +20.7 ps (func, SS), hold +15.2 ps (func, FF) and the drop 10.7 and
10.9 mV. Shift hold at FF read +6.0 ps::

    pass hold/shift/FF 0.005988 ns (at least 0), scan_in[3] to
         u_fit_feed/ii_high[16]$_DFF_P_/SI

The scan inputs came out 11 to 27 ps below the post-tree estimate on the
extracted routes (scan_in[1] 24.8 to 13.5 ps, scan_in[3] 32.5 to 6.0 ps,
scan_in[5] 41.1 to 13.7 ps), and no later stage times them. Fix. The post-tree
target for the scan inputs is 45 ps, the flow's 15 ps and 30 ps for the
routes. The run's build was not released, and run 16 is the release build.

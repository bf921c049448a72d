.. ============================================================================
.. layout_runs.rst : scan, clock tree, routing and sign-off check runs
.. ============================================================================

====================================================
Runs 4 to 8: scan, clock tree, routing and slack
====================================================

These runs took the placed design through scan stitching, the clock tree,
routing, the final database and the GDS, and then through the sign-off
command's slack, electrical and clocks checks. Each section gives the cause,
the fix and the figures before and after.

1. Placement with stitched chains
=================================

Cause. The chains had to be stitched by location after global placement,
and the placement report quoted 11 tracks of global-route overflow near
u_tbl0. Fix. The stitch runs as the post-global-placement hook, and the
floorplan check traces the chains. The congestion log was read to its end:
the router prints its overflow after each of its iterations, and the final
congestion table (``Total ... 0 / 0 / 0``) shows none. The report now prints
that total.

======================================  =========  ==========
Figure                                  Before     After
======================================  =========  ==========
Scan chains                             none       16
Placed cells                            64,273     64,366
clk_core slack at SS, ideal clocks      +18.8 ps   +23.2 ps
Global route overflow, final            0          0
======================================  =========  ==========

The check was run once on a DEF with the SI pin of chain 7's first flop taken
off its net, and failed: "15 of 16 chains ..., chain 7 stops after 0 flops",
11,382 of 12,261 flops in a chain, 12 clk_core chains. On the DEF of the
earlier placement, which had no chains, it failed with 0 of 16.

2. First clock tree
===================

Cause. clk_dac (89 ps) and clk_axi (143 ps) arrived far ahead of clk_core
(257 to 266 ps), so paths between them and clk_core needed hold padding. Fix.
Series buffers at the roots of both trees, counted until each mean arrival is
within 15 ps of clk_core's.

======================================  =========  ==========
Figure                                  Before     After
======================================  =========  ==========
clk_dac mean arrival at SS              112 ps     263 ps
clk_axi mean arrival at SS              170 ps     269 ps
Hold buffers in the tree step           3,408      2,863
SS setup after repair                   +17.1 ps   +20.7 ps
======================================  =========  ==========

3. First routing
================

Cause. The first routed report showed fast-corner hold failing by 13.5 ps at
191 ends, and hold repair on the extracted routes was added after detailed
routing. The report was wrong: it extracted the routes but never read the
result into the timer (the timer warned that the placed wires had no
parasitics), so both corners were timed without wires. The router's own
extraction read +6.1 ps, under the 8 ps kept for sign-off's extraction at
three ends. Fix. The report now writes the extraction as a SPEF and reads it
for each corner. The repair after routing is kept for its margin, because hold
in a block reads 4 to 6 ps worse once it is timed inside the chip.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
FF hold, extracted                      +6.1 ps         +12.5 ps
SS setup, extracted                     +11.9 ps        +11.7 ps
Cells                                   68,857          70,332
Hold buffers after routing              0               1,475
Detailed route violations               0               0
======================================  ==============  ==============

4. First sign-off slack run
===========================

Cause. The sign-off slack and electrical checks on the first routed design
failed on two ports:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_rready, scan_in[15]
   fail hold/shift/FF: -0.008349 ns (at least 0), scan_in[15] to u_obs_rst/rst$_DFF_P_/SI

The flow's port buffering had passed over s_axi_rready, and timing repair had
removed the buffer of ``scan_in[15]``, whose path to the first flop of chain
15 was then too short for hold in shift. Every other check passed: func setup
+18.5 ps at SS, func hold +29.7 ps at SS and +12.2 ps at FF. Fix. After the
stitch every signal port but the clocks gets a buffer, kept from repair.

The next sign-off run passed all 42 slack items, shift hold included.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Ports with no buffer                    2               0
Slack items passed, sign-off            39 of 42        42 of 42
Func setup at SS, own report            +14.2 ps        +17.0 ps
Func hold at FF, own report             +11.1 ps        +11.2 ps
======================================  ==============  ==============

5. Slew on the scan nets
========================

Cause. That sign-off run then failed the slew limit at the slow corner, in
both modes:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst u_gate_tx/rebuffer802/A 0.3227 ns (at most 0.32)

The pins are the loads of one INVx1 in the scan_en tree, which drives 11
inverters. scan_en and scan_in are constants under case analysis in the
flow's constraints, the estimate leaves constant nets without wires, and
repair therefore never saw these nets. A first fix lifted the case analysis
for a slew repair after the tree, but without estimating the wires again, and
the same pins failed at 0.3246 ns. Fix. After the tree, the case analysis on
the scan ports is lifted, the wires are estimated again and slew is repaired
with a 10% margin (19 nets). Kept port buffers that drive an output port with
an edge over 200 ps are sized up to BUFx6f, since repair may not touch them:
the scan_out buffers stand by their chain's last flop, and one read 340 ps at
the east-edge port.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Pins over the slew limit, sign-off      12              0
Worst slew at SS, OpenROAD, final       0.340 ns        under 0.32 ns
Func setup at SS, own report            +21.7 ps        +13.4 ps
Func hold at FF, own report             +11.4 ps        +12.3 ps
======================================  ==============  ==============

The OpenROAD check reads the final DEF, the SPEF of the flow and each mode's
constraints, and reports no slew or capacitance violator at the slow corner.

6. Sign-off checks run
======================

The sign-off command's slack, electrical and clocks checks were run on the
final DEF (``--only slack,electrical,clocks``). The slack and electrical
results are given in the following table. Paths through the SRAMs are
estimates, because their timing views are typical only.

=====================================  ==========  ==========  ==========
Item                                   SS          TT          FF
=====================================  ==========  ==========  ==========
Setup, func                            +22.8 ps    +249.5 ps   +316.2 ps
Hold, func                             +34.0 ps    +19.4 ps    +12.2 ps
Setup, shift                           +643.2 ps   +760.6 ps   +825.2 ps
Hold, shift                            +34.0 ps    +19.4 ps    +12.2 ps
Slack items passed                     42 of 42
Electrical items passed                13 of 13
Clocks items passed                    28 of 28
=====================================  ==========  ==========  ==========

The clocks check reports a mean clock latency of 242.8 ps, a clock skew of
14.4 ps between registers joined by a path, a port skew of 5.4 ps and a
clock-pin slew of 28.7 ps at the typical corner.

7. What was not run
===================

These runs did not include the whole sign-off run with DRC, LVS, IR drop and
power, the scan shift simulation or equivalence of the routed netlist
(equivalence of the placed netlist with stitched chains passed). The whole
run is recorded in signoff_run.rst. Timing in
the shift mode is not repaired in the flow, which repairs with the func
constraints only. The SI paths are timed and repaired there as well, and
sign-off passes shift hold at every corner.

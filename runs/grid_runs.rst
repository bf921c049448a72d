.. ============================================================================
.. grid_runs.rst : power grid runs and their static drop
.. ============================================================================

=====================================
Runs 11 and 12: grid and static drop
=====================================

The recorded whole sign-off run (run 10) left the static IR drop open at
4.98% on VDD and 12.5% on VSS, worst at the ramp SRAM on the south edge.
These runs split that drop by grid level, fixed the feed model, and rebuilt
the grid to the budget of the block specification (Okenite-DPD block
specification, section 12). Each drop figure below comes from the sign-off
command's power and ir checks run alone (``--only power,ir`` with an own
output folder), and each split from ``make ir-levels`` on the same layout and
power, whose first solve equals the sign-off figure to 0.01 mV.

1. Run 11: the earlier grid on the frozen outline
=================================================

The layout was rebuilt from a clean build folder on the frozen outline with
the earlier grid. It is the layout of run 10 again (the same clock figures,
264.9 ps and 51.4 ps at SS), and the power and ir checks read 34.8 mV on
VDD and 87.6 mV on VSS as before:

::

    fail drop/VDD: 4.9777 % (at most 2), 34.8 mV at u_tx_ramp/u_ramp/u_mem (66.283, 5.28)
    fail drop/VSS: 12.515 % (at most 2), 87.6 mV at u_tx_ramp/u_ramp/u_mem (66.283, 4.896)

Cause. The split, given in section 3, shows three causes at the ramp SRAM.
The feed points of VSS stood 50 um from the south band, which alone gave
72 mV of VSS drop. The M8 and M9 straps (1.6 um at 21.6 um) spread a feed
point's current through a sheet of 5.4 ohm per square per layer, and a 16 um
bump pad met one strap of its net or none. The ramp SRAM's 5.9 mA left
through three 0.12 um M5 straps and one M6 strap, so V7 to M5 took 10.5 mV
and the SRAM pins 5.8 mV.

The same layout fed by the bump array of the integration notes (45 um,
rails alternating, 16 um pads) read 35.3 mV on VDD and 25.6 mV on VSS, so the
feed model alone does not close the drop. The drop maps of this run, on a
scale from 0 (blue) to the 14 mV limit (red), with pins over the limit in
white and feed points in black, are runs/images/drop_run11_nine_points_VDD.png,
drop_run11_nine_points_VSS.png, drop_run11_bumps_VDD.png and
drop_run11_bumps_VSS.png.

2. Run 12: the grid designed to the budget
==========================================

Fix. The M8 and M9 straps of each rail were brought to 5.4 um (1.6 um wide,
1.1 um spacing), so that every 16 um pad meets three straps of its net and
the top mesh acts as 1.35 ohm per square per layer. Each SRAM got its own M5
to M7 straps (M5 0.216 um and M6 0.288 um at 2.16 um, M7 0.544 um at 5.4 um),
joined to every M4 supply bar and to M8. The SRAM grid stops 1 um from each
macro, because at the 2 um placement halo the core straps stopped short of
the first row rail above four SRAMs (the grid builder's PDN-0257 warning on
u_cap_obs0, u_cap_obs1, u_cap_tx0, u_cap_tx1 and u_tbl0). The sign-off
configuration now reads the bump feed points from signoff/power_feed.toml.

::

    PASS  ir  drop/VDD: 1.631 % (at most 2), 11.4 mV at u_tx_ramp/u_ramp/u_mem (66.283, 5.28)
              drop/VSS: 1.293 % (at most 2), 9.05 mV at u_tx_ramp/u_ramp/u_mem (66.283, 4.896)

The layout was judged at global route before the drop was run. The global
route ended with 7 gcell edges on M6 one track over, all over the capture
SRAMs near (78 to 92, 16 um), where the SRAM grid's M6 straps take a third of
the tracks. All of them had free tracks, and detailed routing ended with no
violation. The sign-off command's slack, electrical, clocks, grid, macros,
routing, drc and lvs checks passed on this layout (42 of 42 slack items),
in a run of those checks alone. The layout figures are given in the
following table, with run 11's slack from the sign-off run of run 10 on the
same layout.

=======================================  ================  ================
Figure                                   Run 11            Run 12
=======================================  ================  ================
Global route overflow, final             0                 7 (M6)
Detailed route violations                0                 0
Setup slack, sign-off, worst             +22.8 ps          +25.4 ps
Hold slack, sign-off, worst              +12.2 ps          +7.4 ps
clk_core insertion at SS, 5% derate      264.9 ps          279.9 ps
clk_core skew at SS, 5% derate           51.4 ps           57.4 ps
Static drop, VDD                         34.8 mV (4.98%)   11.4 mV (1.63%)
Static drop, VSS                         87.6 mV (12.5%)   9.05 mV (1.29%)
=======================================  ================  ================

The worst hold is now an input path at FF in func (s_axi_araddr[13] to
u_cfg_axi/ar_addr[13], +7.4 ps), and the worst flop-to-flop hold is +8.6 ps
at FF. Both stay positive. The drop maps are
runs/images/drop_run12_VDD.png and drop_run12_VSS.png.

3. Drop by level
================

The split of the worst drop is given in the following table, at the ramp
SRAM, which holds the worst pin of every case (mV).

==========================================  ==========  ==========  ==========  ==========  ==========  ==========
Level                                       Run 11,     Run 11,     Run 11,     Run 11,     Run 12,     Run 12,
                                            nine, VDD   nine, VSS   bumps, VDD  bumps, VSS  VDD         VSS
==========================================  ==========  ==========  ==========  ==========  ==========  ==========
Bump feed, spreading through M9 and M8      16.71       71.88       17.14       9.90        5.60        3.71
M9, V8 and M8 under a fed strap             1.80        0.66        1.80        0.66        0.62        0.34
V7 to M5                                    10.53       9.59        10.53       9.59        3.35        3.17
V4 to V2 and the SRAM pins (M4 bars)        5.80        5.47        5.80        5.47        1.85        1.83
M2, V1 and M1 rails                         0.00        0.00        0.00        0.00        0.00        0.00
Worst drop                                  34.84       87.61       35.28       25.62       11.42       9.05
==========================================  ==========  ==========  ==========  ==========  ==========  ==========

The worst standard cell pin of run 12 is the clk_core root buffer, at
6.51 mV on VDD, of which 2.01 mV lie in its rails. The first grid design met
the limit on both rails, so no second design was needed. The margin is
2.6 mV on VDD.

4. Not covered
==============

The SRAMs have no power model beyond Liberty and the specified figure, so
the drop at them is an estimate. The sign-off command adds the specified
SRAM power to each SRAM's Liberty power, 43.4 mW in all where the
specification names 28 mW, and the grid was designed to the larger figure.
Current density is not judged by the sign-off command, and no own check of
it was run. The drop is static. No dynamic drop was analysed.

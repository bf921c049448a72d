.. ============================================================================
.. integration.rst : chip integration notes for okenite_dpd
.. ============================================================================

===================================
Okenite-DPD integration notes
===================================

1. Block
========

Okenite-DPD is handed to the chip as one flat hard block in ASAP7, with eight
SRAMs inside and its supply on M9 straps. Signals route on M1 to M7 inside
it. The ports and registers are specified in doc/interface.rst, and the
design, floorplan and clocking in doc/plan.rst.

2. Clocks
=========

The block needs the four clocks of the following table. clk_core, clk_dac and
clk_axi must come from one synthesizer, with every rising edge of clk_dac and
clk_axi on a rising edge of clk_core. The block times them as related clocks
and passes signals among them without synchronizers, so a phase offset or a
separate source for any of the three breaks it. clk_obs is asynchronous and
may come from the observation receiver.

=========  =======  ============================================  =====================
Clock      Period   Relation                                      Pin
=========  =======  ============================================  =====================
clk_core   1.0 ns   reference                                     south-west corner
clk_dac    4.0 ns   divided by 4, rising edges aligned            south-west corner
clk_axi    2.0 ns   divided by 2, rising edges aligned            south-west corner
clk_obs    4.0 ns   asynchronous                                  south edge, east half
=========  =======  ============================================  =====================

The synthesizer's three clocks enter within 10 um of the south-west corner, so
the synthesizer should sit beside that corner. Inside the block the clk_dac
and clk_axi trees are balanced to within 80 ps of clk_core at their crossing
registers. Setup uncertainty is 3% of each period and hold uncertainty 8 ps at
the pins. In scan shift every clock runs at 100 MHz.

3. Resets
=========

Each clock domain has its own asynchronous, active-low reset: rst_core_n,
rst_dac_n, rst_axi_n and rst_obs_n. Each must be held low for at least 32 ns
(8 clk_obs cycles) while its clock runs, so that every other domain sees it.
The resets may be asserted and released in any order, and the effect of each
alone is specified in doc/interface.rst, section 10. Assertion is
asynchronous, and release passes a two-flop synchronizer in its domain.

At power-up all four resets should be held low until every clock runs, and
then released. The block is ready for register accesses from the fourth
clk_axi edge after rst_axi_n rises. Window accesses need the core side out of
reset as well.

4. Port timing
==============

Each budget below is an external delay against the clock of the interface,
counted from the mean clock arrival at the block's registers of that clock,
with a BUFx2_ASAP7_75t_R driver and a 4 fF load at every port. The budgets are
given in the following table (times in ps).

=====================  ======  ======================  ==========  ====  ====
Interface              Edge    Ports                   Clock       Max   Min
=====================  ======  ======================  ==========  ====  ====
Framer                 west    sym_*                   clk_core    450   0
Converter              south   dac_*                   clk_dac     1600  -300
Observation            south   obs_*                   clk_obs     2000  0
Configuration          north   s_axi_*, irq            clk_axi     900   0
Scan, shift only       east    scan_*                  chain's     3000  0
=====================  ======  ======================  ==========  ====  ====

The converter holds its data 300 ps after its clock edge, and the block meets
that hold at the fast corner. The converter port lies on the west half of the
south edge and the observation port on its east half.

5. Scan
=======

The block has 16 scan chains, each inside one clock domain and shifted at
100 MHz with scan_en at 1. scan_en also drives the test enable of the four
regional clock gates, so every gate passes the clock in shift. In functional
use the chip must hold scan_en and scan_in at 0. The chains are stitched by
location after placement. The chain order, with the first and last flop and
the inversion count of each chain, is written by that step to
scan_chains.rpt among the flow's reports. The chains are given in the
following table.

=======  ========  ======  =====================================
Chains   Clock     Flops   Note
=======  ========  ======  =====================================
0 to 12  clk_core  879     chains 6 and 12 hold 880
13       clk_axi   303
14       clk_dac   37
15       clk_obs   492
=======  ========  ======  =====================================

Every SDFH flop inverts the shifted bit, so each chain's output is its input
inverted once a flop. scan_out is 0 while scan_en is 0.

6. Hand-off views
=================

``make views`` writes the hand-off views of the routed block. They are listed
in the following table.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        merged layout of the block
LEF        abstract with pins, obstructions and the M9 supply pins
Liberty    timing models at the slow and fast corners, each written in a
           session of its own corner, from constraints without the port
           driving cells
Netlist    final netlist, with scan chains and clock tree
SPEF       extracted parasitics of the final layout
SDC        constraints of the func and shift modes as timed on the routed tree
=========  =====================================================================

The clock figures at hand-off are given in the following table, for
clk_core at every flop and SRAM, measured through the regional gates on the
extracted layout (doc/plan.rst, section 8.5).

==============  ===========================  ===========================
Region          SS mean / skew, 5% (ps)      FF mean / skew, 5% (ps)
==============  ===========================  ===========================
ungated         240.8 / 43.4                 151.1 / 29.0
tx              242.1 / 47.1                 151.1 / 29.1
capture         245.0 / 48.2                 151.7 / 31.3
fit             248.5 / 47.6                 153.8 / 29.8
solve           247.0 / 50.7                 153.8 / 33.5
all clk_core    insertion 264.9, skew 51.4   insertion 167.1, skew 34.5
==============  ===========================  ===========================

7. Power and IR drop
====================

The supply pins are the M9 straps of the grid, at a pitch of 21.6 um. The
static IR drop inside the block must stay within 2% of the supply on each
rail. That drop adds to the chip's own drop up to the block's M9 straps, so
the chip budget must leave room for it. For analysis each 256x64 SRAM is
taken at 4 mW and each smaller SRAM at 2 mW, 28 mW in all. The block is
analysed fed at nine points a rail on its M9 straps, in the manner of bumps
above it (doc/plan.rst, section 12), and the figure is in the README.

8. Software start-up
====================

After reset the tables and the ramp profile hold whatever the SRAMs powered up
with, so software must load them before the first burst:

#. Read ID (0x4F4B4431) to check the block.
#. Write the 512 entries of TABLE0, the live table after reset. Before any
   training, entry {symbol, previous ring, next ring} holds the ideal point
   of its symbol (doc/plan.rst, section 4.1) or the system's stored table.
#. Write the 64 words of RAMP.
#. Set PA_TAIL, NOMINAL_DELAY to the system's loop delay, ENERGY_FLOOR to the
   system's observation level, and IRQ_ENABLE.
#. Set CTRL.TX_ENABLE to 1. The framer can then send bursts.
#. Write COMMAND.TRAIN_START while bursts run, since the capture triggers on
   the start of a burst.
#. On ROUND_DONE the trained table goes live in the next gap between bursts,
   and SWAP_DONE follows. On ROUND_ERROR, STATUS.LAST_CODE gives the cause and
   the live table is unchanged.

Every window access opens its own clock gate, so the loads work with the
block idle.

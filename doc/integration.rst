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
it. The ports and registers are specified in the Okenite-DPD ports and
register map, and the design, floorplan and clocking in the Okenite-DPD block
specification.

Release 2.2 (commit fc0eea3) is the released block, at the 1.1 GHz
grade (Okenite-DPD block specification, section 19). It is release 2.1 with
the RTL mended for the last erratum of section 10.2: a start word held with
no burst running goes ahead of a swap that becomes pending after its
handshake, so the burst leaves 17 to 20 cycles after its word. It was laid
out again from synthesis on the chip's floorplan, with release 1.2's outline
(179.874 x 150.660 um, 27,099.8 um2), ports, pins, pin order and SRAM places,
which the sign-off command holds it to. It was signed off in its release run
(run 51, SIGNOFF PASS), and its views are the hand-off views. The figures
below are release 2.2's, from run 51, unless another run is named. Release
2.2 has new base layers, so it needs a full mask set.

Release 2.1 (commit 78150bc) is release 2.0 with the RTL mended for four
errata of section 10.2. A pending swap is taken between back-to-back bursts,
LAST_CODE and ROUND_CYCLES read 0 while a round runs, a window write whose AW
and W handshakes were both taken is performed through rst_axi_n, and a
handshake that meets the fall of rst_axi_n or rst_core_n is taken whole. It
was signed off in run 48, and is rebuilt from its own commit, where its views
and figures stand.

Release 2.0 (commit 5d3a425) has release 1.4's function and register map
with the first two errata of section 10.2 fixed, at the same grade. It was
signed off in run 43, and is rebuilt from its own commit, where its views and
figures stand.

Release 1.4 (commit 6902e57) is release 1.3's layout at 1.0 GHz with a
metal-only change on eleven spare cells, which added CTRL.MANUAL_SWAP. Its
views and figures stand at its own commit. Releases 1.4, 2.0, 2.1 and 2.2
have the same ports, pins, pin order and register map, so the views of
release 2.2 replace those of any of them without a change of floorplan. Release 1.3 was a new
layout on the same die, release 1.1's views replaced those of release 1.0
(commit 40bf916, 186.678 x 157.140 um), and the ports, pins and their sides
are the same in every release.

2. Hand-off views
=================

2.1 Views
---------

Release 2.2's views are the hand-off views. make views writes them into
build/flow/views from the final layout, and make signoff builds them first,
so the build of the release run (run 51) holds them. Their sha256 sums are
recorded in the run record excerpts (views of release 2.2). Release 2.1's
views are built from its own commit 78150bc and release 2.0's from 5d3a425,
with the sums of run 48's and run 43's views in the excerpts (views of
release 2.1 and of release 2.0). Release 1.4's views are built from its own
commit 6902e57.
The views are listed in the following table. SS is the
ASAP7 slow library at 0.63 V and 100 C, and FF the fast library at 0.77 V
and 0 C.

=================================  ==================================================  ========  ======
File                               Content                                             Corner    Mode
=================================  ==================================================  ========  ======
``okenite_dpd.gds``                merged layout, top cell okenite_dpd                 n/a       n/a
``okenite_dpd.lef``                abstract: outline, signal pins, VDD and VSS pins    n/a       n/a
                                   on the M9 straps, obstructions on M1 to M9
``okenite_dpd.v``                  routed netlist with scan chains, clock tree and     n/a       n/a
                                   repair buffers, without fill, taps or supply pins
``okenite_dpd.spef``               extracted parasitics of every net, with coupling    SS, FF    n/a
``okenite_dpd.sdc``                constraints as timed on the routed tree             SS, FF    func
``okenite_dpd_shift.sdc``          constraints as timed on the routed tree             SS, FF    shift
``okenite_dpd_slow.lib``           timing model, library okenite_dpd_slow              SS        func
``okenite_dpd_fast.lib``           timing model, library okenite_dpd_fast              FF        func
``okenite_dpd_shift_slow.lib``     timing model, library okenite_dpd_shift_slow        SS        shift
``okenite_dpd_shift_fast.lib``     timing model, library okenite_dpd_shift_fast        FF        shift
``okenite_dpd_model.sdc``,         constraints that the models of each mode were       n/a       each
``okenite_dpd_shift_model.sdc``    written from
=================================  ==================================================  ========  ======

Every view is rebuilt when the routed database, its script or the
constraints of its mode change. Each cell of the four Liberty files is named
okenite_dpd, so the chip loads the pair of the mode that it times.

2.2 Constraints
---------------

Each mode's constraints are read with both corners loaded, after the
extracted parasitics, and written out again by the timer. Every port budget
then stands as a number against a reference register pin near the mean clock
arrival of its clock, and the written file needs no helper script. The
driving cells name no library, so each corner takes its own
BUFx2_ASAP7_75t_R. The reference pins name registers of this netlist, so the
SDC views serve only with the netlist and SPEF of the same build.

2.3 Timing models
-----------------

Each Liberty file is written in a session that loads only its own corner's
libraries. With both corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the top. The models are
written from the mode's constraints without the set_driving_cell lines,
because the model counts a port's driving cell into every arc. Each model
holds the following:

* for each clock pin, the minimum and maximum clock tree path (the insertion
  delay to the registers), the minimum pulse width and the minimum period,
* for each timed input, setup and hold against its interface clock pin,
* for each timed output, early and late clock-to-output tables against input
  transition and load,
* pin capacitances and the transition and capacitance limits of the pins.

The setup and hold arcs, the minimum periods and the minimum pulse widths
carry the block's own derates (5%, and 10% on the SRAMs), and each minimum
period also its clock's setup uncertainty. The clock tree paths and the
clock-to-output arcs are nominal, and no arc holds a port budget.

The functional models hold scan_en and scan_in at 0 by case analysis, so they
have no scan arcs, and scan_out is constant there. The chip's scan timing
needs scan_in setup and hold and scan_out clock-to-output against the chain
clocks, so the shift models are written as well, at the cost of two more
sessions.

2.4 Limits
----------

The known limits of the views are given in the following table.

==========================================  =====================================================
Limit                                       Consequence for the chip
==========================================  =====================================================
The SRAM timing rests on the platform's     Every path through an SRAM, in the models, the SPEF
typical-only views, used at SS and FF       timing and the block's own sign-off, is an estimate,
                                            covered only by a 10% derate on the SRAMs.
The models hold no register-to-register     The crossings between clk_core, clk_dac and clk_axi
path of the block                           and the clk_obs crossings are seen only in flat
                                            timing with the netlist and SPEF. The minimum
                                            period of each clock pin is the only trace of them.
Clock tree paths and clock-to-output arcs   The chip derates these delay arcs as its own cells
are nominal                                 and adds its own uncertainty. The check arcs already
                                            hold the block's derates and are not derated again.
The models leave out exceptions given with  A model can be tighter than the constraints. The
-to or -through                             shift models keep clock-to-output arcs on the
                                            functional outputs, which the shift constraints cut
                                            and the chip ignores in shift.
scan_en has no arc in any model             It is held by case analysis in both modes, so its
                                            buffer tree is untimed. The chip switches it with
                                            the shift clock stopped.
The reset inputs have setup arcs only       The release is synchronized inside the block and
                                            has no hold check (section 5).
One extraction set serves both corners      SS and FF differ in the cell libraries only, since
                                            ASAP7 has one RC set.
The SRAM cells in the GDS are empty         The platform has no layout for its SRAMs. The chip
                                            merges the real SRAM layouts under the cell names
                                            fakeram_256x64, fakeram7_128x64 and fakeram7_64x28.
The LEF obstructions are the block's own    M1 to M9 are partly open over the block. Routing
shapes, merged                              over it is not analysed for crosstalk, so the chip
                                            keeps its signals off the block on M1 to M7.
The models have no power data               Power is taken from the block's own analysis.
==========================================  =====================================================

No chip-level timing, extraction or LVS has been run with these views, and
the models have not been compared with flat timing of the netlist and SPEF.

3. Pins
=======

Pins lie on the edges of the following table, on M4 on the west and east
edges and on M5 on the north and south edges. The supply pins are the M9
straps (section 9). From release 1.3 every signal pin is placed from the
chip's floorplan DEF (flow/release_1_2_floorplan.def, release 1.2's pins),
so a new netlist moves no pin.

=================================================  ======  ===============================
Ports                                              Edge    Stretch
=================================================  ======  ===============================
sym_data, sym_valid, sym_ready                     west    below the table column
clk_core, clk_dac, clk_axi, rst_core_n,            south   first 10 um from the
rst_dac_n, rst_axi_n                                       south-west corner
dac_i, dac_q, dac_valid, dac_pa_en                 south   10 um to half the die width
obs_i, obs_q, obs_valid, clk_obs, rst_obs_n        south   east half
s_axi_*, irq                                       north   whole edge
scan_en, scan_in, scan_out                         east    whole edge
=================================================  ======  ===============================

The transmit synthesizer should sit beside the south-west corner, and the
converter and the observation receiver below the south edge.

4. Clocks
=========

The block needs the four clocks of the following table. Releases 2.0 to 2.2
run at the 1.1 GHz grade (Okenite-DPD block specification, section 19), and
release 1.4 at 1.0 GHz in the same ratios.

=========  ===========  ===========  ==================================  =====================
Clock      Period, 2.2  Period, 1.4  Relation                            Pin
=========  ===========  ===========  ==================================  =====================
clk_core   0.909 ns     1.0 ns       reference                           south-west corner
clk_dac    3.636 ns     4.0 ns       divided by 4, rising edges aligned  south-west corner
clk_axi    1.818 ns     2.0 ns       divided by 2, rising edges aligned  south-west corner
clk_obs    3.636 ns     4.0 ns       asynchronous                        south edge, east half
=========  ===========  ===========  ==================================  =====================

clk_core, clk_dac and clk_axi must come from one synthesizer, with every
rising edge of clk_dac and clk_axi on a rising edge of clk_core at the pins.
The block times them as related clocks and passes signals among them without
synchronizers, so a separate source for any of the three breaks it. Its
constraints take the three rising edges as coincident at the pins. An offset
at the pins shifts the setup and hold slack of every crossing path by that
offset, and the models do not show those paths, so the chip must time any
offset flat with the netlist and SPEF. Inside the block the clk_dac and
clk_axi trees are balanced to within 80 ps of clk_core at their crossing
registers. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

clk_obs may come from the observation receiver at any phase. Every path
between clk_obs and the other three clocks passes a two-flop synchronizer or
the observation FIFO, and is bounded to one core period.

In scan shift all four clock pins take the tester's 100 MHz clock from one
source, with rising edges aligned (section 7).

5. Resets
=========

Each clock domain has its own asynchronous, active-low reset: rst_core_n,
rst_dac_n, rst_axi_n and rst_obs_n. The chip must hold each reset low for at
least 32 ns (8 clk_obs cycles) with every clock running, so that every other
domain sees it. Assertion and release may come at any time and in any order.
Each input passes a two-flop synchronizer in its domain, and the domain's
registers take and leave their reset values at the third edge of its clock.
sym_ready (by rst_core_n) and the three AXI readies (by rst_axi_n) fall one
edge earlier, after the second edge, so a handshake at the first or second
edge is taken whole and none follows. All outputs reach their reset values
only with their clock running. Every SRAM keeps its contents through every
reset.

The effect of each reset asserted alone, and what the chip must do about it,
are given in the following table. The whole behaviour is specified in the
Okenite-DPD ports and register map, section 10.

=============  ====================================================  =================================================
Reset          Seen at the ports                                     The chip must
=============  ====================================================  =================================================
rst_core_n     sym_ready low from the second clk_core edge.          wait for STATUS.CORE_IN_RESET at 0 before window
               dac_valid and dac_pa_en fall. Window accesses are     accesses and commands. The first framer word is
               answered SLVERR while the core is in reset, and       taken at the fourth clk_core edge after release
               register accesses are served. A round ends with       (TX_ENABLE at 1).
               code 3, and LIVE_TABLE returns to 0.
rst_dac_n      dac_i and dac_q at 0, dac_valid and dac_pa_en low.    restart the framer with a word that carries the
               A burst in progress is aborted, and sym_ready is      start flag. The converter outputs leave reset at
               low while the core sees the converter in reset.       the third clk_dac edge after release.
rst_axi_n      The three AXI readies low from the second clk_axi     drop any outstanding AXI response, and write the
               edge. bvalid, rvalid and irq fall at the third.       settings again (section 10, steps 4 and 5). The
               Every register returns to its reset value,            first handshake is at the fourth clk_axi edge
               TX_ENABLE included. A window write whose AW and W     after release, and a write waits while such a
               handshakes were taken is performed, with no           window write is still in progress. A table or
               response.                                             ramp write whose response was not seen may
                                                                     have been performed.
rst_obs_n      The observation FIFO is flushed. A round in           start a new round if needed. Samples are taken
               progress ends with code 4. Bursts continue.           from the sixth clk_obs edge after release.
=============  ====================================================  =================================================

At power-up the chip holds all four resets low until every clock runs, for
at least 32 ns after that, and then releases them in any order. The block is
ready for register accesses from the fourth clk_axi edge after rst_axi_n
rises, and for window accesses once the core side is out of reset as well.
Software then loads the tables as in section 10. In scan shift all four
resets are held high.

6. Port timing
==============

Each budget is an external delay against the clock of the interface, counted
from the mean clock arrival at the block's registers of that clock, with a
BUFx2_ASAP7_75t_R driver and a 4 fF load at every port. The budgets are given
in the following table (times in ps). Releases 2.0 to 2.2 keep each
budget's share of its clock's period (Okenite-DPD block specification,
section 19.2).

=====================  ======  ======================  ==========  =========  =========  ====
Interface              Edge    Ports                   Clock       Max, 2.2   Max, 1.4   Min
=====================  ======  ======================  ==========  =========  =========  ====
Framer                 west    sym_*                   clk_core    410        450        0
Converter              south   dac_*                   clk_dac     1455       1600       -300
Observation            south   obs_*                   clk_obs     1818       2000       0
Configuration          north   s_axi_*, irq            clk_axi     819        900        0
Scan, shift only       east    scan_in, scan_out       chain's     3000       3000       0
=====================  ======  ======================  ==========  =========  =========  ====

The converter holds its data 300 ps after its clock edge, and the block meets
that hold at the fast corner. The reset inputs are bounded to one core
period from the pin (909 ps in releases 2.0 to 2.2), with no hold check,
because each input reaches only the first flop of its synchronizer.

7. Scan
=======

The block has 16 scan chains, each inside one clock domain. In shift the
chip drives scan_en at 1, all four clocks at 100 MHz from one source and the
four resets high, as the shift constraints and the scan shift simulation do.
scan_en also drives the test enable of the four regional clock gates, so every
gate passes the clock in shift. In functional use the chip must hold scan_en
and scan_in at 0. scan_in and scan_out are timed against the chain's own
clock with the budgets of section 6, and the shift models give their arcs.
scan_en has no timing arc, so the chip switches it with the shift clock
stopped.

The chains are stitched by location after placement, and from release 2.0
each chain is reordered by leaf net of the clock tree once the tree is built,
with its first and last flop kept. The first and last flop and the inversion
count of each chain are written by the stitch to scan_chains.rpt among the
flow's reports, and the order is the netlist's. The chains are given in the
following table.

=======  ========  ======  =====================================================
Chains   Clock     Flops   Note
=======  ========  ======  =====================================================
0 to 12  clk_core  713     chains 1, 2, 4, 5, 7, 8, 10, 11 and 12 hold 714
13       clk_axi   305
14       clk_dac   37
15       clk_obs   492
=======  ========  ======  =====================================================

These are release 2.2's chains, from run 51. The spare flops are in no chain
(section 11).

Every SDFH flop inverts the shifted bit, so each chain's output is its input
inverted once a flop. The longest chain takes 7.14 us to load. scan_out is 0
while scan_en is 0.

8. Clock figures at hand-off
============================

The clock figures of clk_core by region are given in the following table,
from the routed database and extracted parasitics of release 2.2's release
run (make clock-targets in run 51). Each figure carries the 5% early and late
derates of the constraints. The trunk is the late arrival at the regional
gate's clock pin, and the leaves are the earliest and latest arrival at the
flop and SRAM clock pins of the region.
The func and shift modes give the same figures at both corners (ps).

==============  ============  =======  ==============  =====  =======  ==============  =====
Region          Gate          Trunk    Leaves, SS      Skew   Trunk    Leaves, FF      Skew
                              SS                       SS     FF                       FF
==============  ============  =======  ==============  =====  =======  ==============  =====
ungated         none          n/a      223.0 to 267.3  44.3   n/a      136.9 to 165.4  28.5
tx              u_gate_tx     133.3    219.6 to 267.5  47.9   85.4     137.1 to 167.2  30.0
capture         u_gate_cap    129.9    220.2 to 265.7  45.4   83.0     137.3 to 166.4  29.1
fit             u_gate_fit    109.3    219.6 to 270.1  50.5   71.3     136.0 to 171.2  35.2
solve           u_gate_solve  129.1    219.6 to 264.1  44.6   82.4     136.9 to 163.1  26.2
all clk_core                           219.5 to 270.1  50.6            136.0 to 171.2  35.2
==============  ============  =======  ==============  =====  =======  ==============  =====

The nominal trunk delay from the clk_core port to the gates is 104.1 ps (fit)
to 126.9 ps (tx) at SS and 67.9 ps to 81.3 ps at FF. The capture region
holds the capture SRAMs and the delay search, and the solve region the
solver, its equation SRAM and the refresh. The enable check of each
regional gate is given in the following table as its slack in func mode with
the 5% derates (ps), against the budget of 612 ps of the block
specification, section 19.3. Each enable is launched by its register in
gate_enables (gate_open_tx and so on). In shift the setup slack is 8,818 ps
larger, because of the 10 ns period, and the hold slack is the same.

==============  =======  ======  =======  ======
Gate            Setup    Hold    Setup    Hold
                SS       SS      FF       FF
==============  =======  ======  =======  ======
u_gate_tx       533.9    271.1   696.6    142.3
u_gate_cap      596.6    203.7   724.4    110.5
u_gate_fit      589.1    216.6   719.5    118.0
u_gate_solve    482.5    309.0   672.6    158.3
==============  =======  ======  =======  ======

The crossing registers of clk_dac and clk_axi are compared with their
clk_core registers in the following table (ps). Arrivals are the nominal late
clock arrivals, given as the mean with the range in parentheses. A pair's
difference is taken over every timed register pair in both directions, and
with the derates it is the larger of either register's late arrival less the
other's early arrival. Both modes give the same pairs and figures.

=======  ======  =====  ======================  ======================  =======  ========
Clock    Corner  Pairs  clk_core registers      Clock registers         Worst    Worst
                                                                        pair     pair, 5%
=======  ======  =====  ======================  ======================  =======  ========
clk_dac  SS      39     249.9 (248.4 to 251.6)  252.2 (251.3 to 252.8)  4.1      43.2
clk_dac  FF      39     156.2 (153.4 to 157.3)  143.8 (143.1 to 144.5)  14.0     31.8
clk_axi  SS      289    252.6 (246.4 to 254.5)  244.9 (243.6 to 246.1)  10.1     43.8
clk_axi  FF      289    155.4 (153.4 to 157.5)  147.1 (146.2 to 148.3)  10.8     30.6
=======  ======  =====  ======================  ======================  =======  ========

9. Supply and IR drop
=====================

The block is fed from the chip's flip-chip bumps above it, through the pad
layer and V9 onto its M9 straps, which are its supply pins (1.6 um wide, each
rail repeated every 5.4 um). The static IR drop that the block is signed off
with, 2% of the supply at most on each rail, holds for the feed given in the
following table, which the chip must provide.

=====================  ==========================================================
Item                   Requirement
=====================  ==========================================================
Supply at the bumps    0.7 V, with the package's and bumps' own drop in the
                       chip's budget, not in the block's 2%
Bump array             square, 45 um pitch in x and y, over the whole block and
                       on beyond its edges
Pattern                VDD and VSS alternate along every row and column, so each
                       rail has a bump every 63.6 um on the diagonals
Registration           a VDD bump centred on the block's origin (lower-left die
                       corner), so the block sits at a multiple of 45 um
Pad                    16 um square, joined through V9 to every M9 strap of its
                       net that runs under it
Edge bumps             a bump whose pad lies partly over the block feeds the
                       straps under that part
=====================  ==========================================================

A block of about 2.4 W/mm2 in a nine-layer stack is fed by an area array of
bumps above it rather than from its edges, and the top two layers carry the
supply. A 45 um array is a fine-pitch copper-pillar pitch. On the die
(179.874 x 150.660 um) the full bump columns and rows stand at 45, 90 and 135
um, and the SRAMs that draw most are placed against those pads, so the chip's
array must keep this registration. Both rails are treated alike,
and the edges are covered as the chip's array covers them, by the bumps that
fall on them. The analysis feeds each bump at five points along each of the
three M9 straps of its net under the pad (signoff/power_feed.toml, written
from the final layout by make power-feed). Feeding every M9 strap would hide
the drop between bumps, and one point a bump would overstate it, because a
pad meets its straps over its whole width.

The supply figures of release 2.2 are given in the following table, from the
sign-off power check of the release run (run 51) on the workload test at
0.909 ns, at TT. For the analysis each 256x64 SRAM carries 4.4 mW and each
smaller SRAM 2.2 mW on top of its own Liberty power, the 1.0 GHz figures of
the specification scaled by the clock.

==================================================  ===================
Item                                                Release 2.2
==================================================  ===================
Workload power, whole block                         65.6 mW
SRAMs (Liberty and specified)                       47.6 mW
Leakage                                             1.1 mW
Current of each rail at 0.7 V                       93.7 mA
Power density over the die                          2.42 W/mm2
Current a bump, at the average density              14.0 mA
Worst static drop, VDD and VSS                      10.3 mV (1.48%),
                                                    11.5 mV (1.64%)
==================================================  ===================

Both worst pins lie at the ramp SRAM on the south edge. The worst drop of
each rail is split by grid level in the following table (make ir-levels in
run 51, with the instance power of its sign-off power check), against
the split of the 14 mV budget at the grade (Okenite-DPD block specification,
section 19.10). The chip's package and bumps are outside these figures.

==========================================  ======  ======  ======
Level (mV)                                  VDD     VSS     Budget
==========================================  ======  ======  ======
Bump feed, spreading through M9 and M8      5.39    6.15    6.8
M9, V8 and M8 under a fed strap             0.59    0.35    0.7
V7 to M5                                    3.86    3.57    4.2
V4 to V2 and the SRAM pins (M4 bars)        0.49    1.39    1.5
M2, V1 and M1 rails                         0.00    0.00    0.8
Worst drop                                  10.33   11.46   14.0
==========================================  ======  ======  ======

The drop is an estimate, because the SRAMs' power is Liberty's plus the
specified figure.

10. Software
============

10.1 Start-up
-------------

After reset the tables and the ramp profile hold whatever the SRAMs powered up
with, so software must load them before the first burst:

#. Read ID (0x4F4B4431) to check the block.
#. Write the 512 entries of TABLE0, the live table after reset. Before any
   training, entry {symbol, previous ring, next ring} holds the ideal point
   of its symbol (Okenite-DPD block specification, section 4.1) or the
   system's stored table.
#. Write the 64 words of RAMP.
#. Set PA_TAIL, NOMINAL_DELAY to the system's loop delay, ENERGY_FLOOR to the
   system's observation level, and IRQ_ENABLE. From release 1.2, a first
   round with ENERGY_FLOOR at its reset value gives the system's peak metric
   in RESULT_PEAK, and ENERGY_FLOOR is then set to about a tenth of it.
#. Set CTRL.TX_ENABLE to 1. The framer can then send bursts.
#. Write COMMAND.TRAIN_START while bursts run, since the capture triggers on
   the start of a burst.
#. On ROUND_DONE the trained table goes live in the next gap between bursts,
   and SWAP_DONE follows. On ROUND_ERROR, STATUS.LAST_CODE gives the cause and
   the live table is unchanged.

From release 1.4, software that checks a round's results before its table is
transmitted sets CTRL.MANUAL_SWAP to 1 (CTRL = 0x3 with TX_ENABLE) before
TRAIN_START. A round takes the bit at its start. On ROUND_DONE the trained
table then waits in the spare table. Software reads RESULT_GAIN,
RESULT_EXPONENT and RESULT_PEAK and, to approve the table, writes
COMMAND.SWAP while STATUS.ROUND_BUSY and STATUS.SWAP_PENDING are 0 (section
10.2), since a SWAP given during a round would approve that round's table
unseen. A refused table can stay where it is
and is overwritten by the next round. A core reset returns LIVE_TABLE to 0, so
a refused table that waits in TABLE0 goes live after a core reset unless
software first copies the live table (TABLE1) over it through the window.

Every window access opens its own clock gate, so the loads work with the
block idle.

10.2 Errata of releases 1.0 to 2.1
----------------------------------

The errata of release 2.1 and earlier are given in the following table, each
with the rule that avoids it. Release 2.0 fixes the first two and gives the
outcomes that the Okenite-DPD ports and register map (section 9) and the
block specification (section 7.4) state. Release 2.1 mends the next four
and gives the outcomes of the ports and register map, sections 3.2, 7.3, 7.6
and 10, and of the block specification, sections 4.2, 7.1 and 9. Release 2.2
mends the last and gives the outcome of the ports and register map, sections
3.2, 3.4 and 9. The rules are needed only where a chip may carry an earlier
release.

==================  ========  ========================================  ==============================
Erratum             Releases  Failing case                              Software rule
==================  ========  ========================================  ==============================
Interlock hang      1.0 to    A SWAP command that reaches the core in   Give SWAP only while
                    1.4       the cycle after a swap, while             STATUS.SWAP_PENDING reads 0.
                              SWAP_PENDING still reads 1, keeps
                              SWAP_PENDING at 1. No swap is taken
                              again, every later burst is held, and a
                              round waits in stage 6, until
                              rst_core_n.
Swap during the     1.3, 1.4  A SWAP command that reaches the core in   Give SWAP only while
refresh (N1)                  the cycle that ends stage 5, or in the    STATUS.ROUND_BUSY reads 0.
                              cycle that leaves stage 6, sets
                              SWAP_PENDING as the refresh starts. The
                              swap can then fall in a burst gap during
                              the refresh, which writes part of its
                              entries into each table.
Swap held off by    1.0 to    A pending swap is made only once no word  When STATUS.SWAP_PENDING reads
back-to-back        2.0       is held and the transmit path, PA tail    1, leave a gap between bursts
bursts                        included, has drained. With bursts back   in which no word is held until
                              to back, SWAP_PENDING stays at 1 while    it reads 0.
                              the traffic lasts, the trained table
                              does not go live, and a second round
                              waits in stage 6.
Round results kept  1.0 to    LAST_CODE and ROUND_CYCLES keep the       Ignore LAST_CODE and
                    2.0       previous round's values while a round     ROUND_CYCLES while
                              runs, and LAST_CODE can still read the    STATUS.ROUND_BUSY reads 1, and
                              previous code for up to two clk_axi       read them only after
                              cycles after ROUND_BUSY falls.            ROUND_DONE or ROUND_ERROR.
Window write lost   1.0 to    rst_axi_n drops a window write whose AW   After rst_axi_n, write again
at rst_axi_n        2.0       and W handshakes were both taken while    every table or ramp word whose
                              it waits for the read channel's window    write response was not seen.
                              access, and the write is never
                              performed.
Handshake at a      1.0 to    The raw rst_axi_n and rst_core_n clear    None in software. The chip
reset's fall        2.0       the ready flops at once. A handshake      must assert rst_axi_n and
                              that meets the fall can reach the core    rst_core_n only while no AXI
                              with mixed address or data bits, or       or framer transfer is offered.
                              raise a false FORMAT or RESERVED event.
Latency of a burst  2.1       A swap that becomes pending while an      None needed for the 24-cycle
whose start word              idle burst's start word waits for its tx  limit, which holds. Where 22
met a swap                    gate and converter phase holds that       cycles are needed, give SWAP
                              word. The burst reads the new table and   only while the framer has no
                              its first symbol leaves 23 or 24 cycles   start word waiting, and hold
                              after the word's handshake, not at most   its next start word until
                              22.                                       SWAP_PENDING reads 0.
==================  ========  ========================================  ==============================

Software that gives SWAP only while both bits read 0 avoids the first two
errata on every release, in the automatic and the manual mode.

11. Spare cells
===============

Release 2.2 holds 902 spare cells and 295 tie cells in 47 clusters for
metal-only changes, on its own base layers, by the plan of releases 1.3 and
1.4 (Okenite-DPD block specification, section 18). A general cluster (32,
named spare_gNN) holds 16 spares and a control cluster (15, near the
configuration registers, the AXI slave, the round controller and the state
machines, named spare_cNN) holds 26. Every spare input, the flops' clock pins
too, is tied to a TIELOx1_ASAP7_75t_R of its cluster (named sparetie_*, at
most 8 inputs a tie net), every output is open, and every spare and tie cell
is fixed and dont_touch. A spare flop is out of the scan chains and of the
clock tree until a change connects it. No spare is used in release 2.2. The
spares by master are given in the following table.

====================  =====  ==================================
Master                Count  Per cluster (general, control)
====================  =====  ==================================
SDFHx1_ASAP7_75t_L    62     1, 2
NAND2x1_ASAP7_75t_R   124    2, 4
NOR2x1_ASAP7_75t_R    124    2, 4
AND2x2_ASAP7_75t_R    47     1, 1
OR2x2_ASAP7_75t_R     62     1, 2
AO21x1_ASAP7_75t_R    62     1, 2
OAI21x1_ASAP7_75t_R   47     1, 1
OA21x2_ASAP7_75t_R    47     1, 1
AOI21x1_ASAP7_75t_R   47     1, 1
AO22x1_ASAP7_75t_R    47     1, 1
AOI22x1_ASAP7_75t_R   47     1, 1
XOR2x1_ASAP7_75t_R    47     1, 1
INVx1_ASAP7_75t_R     47     1, 1
BUFx2_ASAP7_75t_R     47     1, 1
AND4x1_ASAP7_75t_R    30     0, 2
NOR3x1_ASAP7_75t_R    15     0, 1
====================  =====  ==================================

Every placed functional cell has a spare flop within 23.6 um. A change that
uses a spare clears dont_touch on it and on its cluster's tie nets, moves its
inputs from the tie net to the change's nets, connects a flop's clock to the
leaf net of the register it works with, keeps the spare's name, and routes
the changed nets incrementally (block specification, section 18.9). The
eleven spares that release 1.4 used on release 1.3's layout hold functions
that releases 2.0 to 2.2 have in their RTL.

The following table lists every spare and tie cell with its master, place
(lower-left corner, um) and orientation, from the final layout of release
2.2 (run 51). It is generated by scripts/check_spares.py (make spare-list).

.. csv-table::
   :file: spare_cells.csv
   :header-rows: 1
   :widths: 24 24 12 12 14 14

12. Register map
================

The registers are specified in the Okenite-DPD ports and register map, section
7, and the SRAM windows in its section 8. The following table repeats the
register map as releases 1.4, 2.0, 2.1 and 2.2 have it.

======  ===============  ======  ============  ==========================================
Offset  Name             Access  Reset         Content
======  ===============  ======  ============  ==========================================
0x0000  ID               RO      0x4F4B4431    identification
0x0004  CTRL             RW      0x00000000    [0] TX_ENABLE, [1] MANUAL_SWAP (release
                                               1.4)
0x0008  COMMAND          WO      reads 0       [0] TRAIN_START, [1] SWAP
0x000C  STATUS           RO      see the map   levels of the block's state
0x0010  EVENTS           W1C     0x00000000    [7:0] events
0x0014  IRQ_ENABLE       RW      0x00000000    [7:0] one bit per event
0x0018  NOMINAL_DELAY    RW      32            [9:0] centre lag, samples
0x001C  CAPTURE_SKIP     RW      64            [9:0] samples skipped after the trigger
0x0020  CAPTURE_TIMEOUT  RW      0x00100000    [23:0] clk_core cycles
0x0024  ENERGY_FLOOR     RW      4096          [31:0] delay search metric floor
0x0028  GAIN_FLOOR       RW      0x00100000    [31:0] gain floor, Q28
0x002C  PIVOT_FLOOR      RW      0x00010000    [31:0] pivot floor, solver units
0x0030  PA_TAIL          RW      4             [5:0] sample slots
0x0040  RESULT_DELAY     RO      0             [9:0] lag of the last round
0x0044  RESULT_GAIN      RO      0             {Q[15:0], I[15:0]} gain of the last round
0x0048  RESULT_EXPONENT  RO      0             [5:0] block exponent of the last round
0x004C  ROUND_CYCLES     RO      0             [31:0] clk_core cycles of the last round
0x0050  RESULT_PEAK      RO      0             [29:0] peak metric M of the last round
                                               (release 1.2)
======  ===============  ======  ============  ==========================================

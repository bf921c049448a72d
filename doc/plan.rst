.. ============================================================================
.. plan.rst : block specification, floorplan and clocking
.. ============================================================================

=================================
Okenite-DPD block specification
=================================

1. Design
=========

Okenite-DPD is the return transmitter of a compact satellite terminal SoC, and
each terminal has one. It is a 32APSK burst modulator with adaptive
symbol-level predistortion. Symbols from the framer are mapped through a
512-entry predistortion table, interpolated by four with a root-raised-cosine
filter and ramped, and the block delivers one complex 16-bit sample every four
core cycles (275 MS/s at 1.1 GHz, up to 68.75 Mbaud) to the converter.

The table is trained in the background while bursts continue on the live
table. A training round captures 1,024 transmitted and 1,024 observed samples,
finds the loop delay by correlation, fits a 12-term memory polynomial on the
fit array, solves the normal equations by Cholesky on the same array, and
evaluates the model over all 512 entries into the spare table. The spare table
is swapped in at the next gap between bursts. Software configures the block
and starts rounds over AXI4-Lite.

The block is implemented as one flat level, ``okenite_dpd``, in ASAP7 with
eight SRAMs. About 50,000 placed cells were planned. The number of fit
columns, ``FIT_COLUMNS`` (C), was set to 3 from the first synthesis (section
15). This specification describes release 2.2. Release 2.0 took the function
of release 1.4, with the two faults of its swap interlock fixed (section
7.4), to a faster speed grade, clk_core at 1.1 GHz, on new base layers
(section 19). Release 2.1 mends four faults of release 2.0: a pending swap is
taken between back-to-back bursts (section 4.2), the round results are
cleared at a round's start (section 7.1), and a handshake that meets a
reset's fall is taken whole, with a window write kept through rst_axi_n
(section 9). Release 2.2 mends one fault of release 2.1: a swap that became
pending while an idle burst's start word waited for its gate and converter
phase held that word, and the burst's first symbol left 23 or 24 cycles after
its handshake (section 4.2). The layout figures below are those of the
release that each names.

Release 2.2 (commit fc0eea3) is the released block, laid out again from
synthesis and signed off in run 51. Release 2.1 (commit 78150bc) and release
2.0 (commit 5d3a425) were laid out and signed off at the grade, and each is
rebuilt from its own commit. Release 1.4 (commit 6902e57) is the released
block at 1.0 GHz and is rebuilt from its own commit. It added CTRL.MANUAL_SWAP as a metal-only change
on the spare cells of release 1.3 (section 17.9). Release 1.3 (commit
750b1c4) was a new layout from synthesis on release 1.1's outline and pins,
with the register RESULT_PEAK of release 1.2 in the RTL and spare cells over
the core (section 18). Release 1.1 (commit ccc3242) recovered area in the fit
feed and the solver and was laid out again in a smaller outline, and release
1.2 (commit ac77be2) added RESULT_PEAK as a change on its routed database
(section 17). The ports, registers and windows are specified in
the Okenite-DPD ports and register map, the chip-level requirements in the
Okenite-DPD integration notes, and the test plan in the Okenite-DPD
verification plan.

2. Units and clock regions
==========================

The units are listed in the following table. Four clk_core regions sit behind
the four regional clock gates of section 8, and the ungated units take
clk_core directly.

=================  ====================================  ==========  =============================================
Unit               Modules                               Clock       Function
=================  ====================================  ==========  =============================================
Symbol input       tx_symbol_in                          clk_core    framer port, burst framing, successor
                                                                     look-ahead, symbol issue, sample slot phase
Mapper, table      tx_mapper, tx_table                   clk_tx      ring of each symbol, 9-bit index, live and
                                                                     spare select, refresh writes
Interpolator       tx_rrc                                clk_tx      32 taps, 4 samples a symbol, 4 multipliers
Ramp               tx_ramp                               clk_tx      ramp gain, PA enable, crossing registers
Converter port     dac_port                              clk_dac     output registers of dac_*
Observation port   obs_port, cdc_async_fifo              clk_obs,    input registers, 16-entry FIFO, read side
                                                         clk_core    always draining
Capture            cap_ctrl                              clk_cap     trigger, capture writes, read ports
Delay search       align_corr                            clk_cap     correlation on four 8-bit complex lanes
Fit feed           fit_feed                              clk_fit     normalization, segment weights, basis values,
                                                                     operand selection
Fit array          fit_array, fit_column x C             clk_fit     C complex MAC columns, 44-bit accumulators
Solver, refresh    solver_seq, solver_rsqrt,             clk_solve   gain arithmetic, equation SRAM, Cholesky,
                   refresh_seq                                       substitutions, ring gains, table entries
Training control   train_ctrl                            clk_core    round sequence, codes, gate requests, swap
                                                                     interlock
Configuration      cfg_axi, cfg_regs                     clk_axi     AXI4-Lite slave, registers, interrupt
Core window        core_window, gate_enables             clk_core    window accesses, gate enable registers
Infrastructure     clock_gate, reset_sync, sync_2ff,     all         clock gates, synchronizers, SRAM wrappers
                   sram_256x64, sram_128x64, sram_64x28
=================  ====================================  ==========  =============================================

3. Memories
===========

The eight SRAMs are ASAP7 platform macros with registered outputs, each
behind a wrapper, and are listed in the following table. The macros have a
typical timing view only (218 ps clock to output), so every figure that
depends on their timing is an estimate.

==============================  ================  =================================  ==========
Instances                       Macro             Contents                           Region
==============================  ================  =================================  ==========
u_tbl0, u_tbl1                  fakeram_256x64    live and spare table, 512 entries  tx
u_cap_tx0, u_cap_tx1            fakeram_256x64    1,024 transmitted samples          capture
u_cap_obs0, u_cap_obs1          fakeram_256x64    1,024 observed samples             capture
u_eq                            fakeram7_128x64   normal equations, factor,          solve
                                                  coefficients
u_ramp                          fakeram7_64x28    ramp profile, 64 words             tx
==============================  ================  =================================  ==========

Each wrapper has a hardware port, which always has priority and never waits,
and a window port for AXI accesses, which uses the cycles in which the
hardware port is idle. The macros have no write mask, so a window write reads
the 64-bit word, merges the selected bytes and writes it back in a later idle
cycle. Each macro is clocked from its region's gated tree and balanced with
that region's flops. The layouts of the words are given with the windows in
the Okenite-DPD ports and register map.

The kit's simulation model of fakeram_256x64 ORs each write into the stored
word, which breaks the read-modify-write, and the kit ships empty stubs for
the two smaller macros. Plain-write models of all three, with a registered
read of one cycle, stand in tb/models/ for simulation.

4. Transmit path
================

The transmit path is a fixed pipeline. tx_symbol_in takes the framer words on
the ungated clk_core and issues one symbol every 16 cycles. tx_mapper forms
the table index, tx_table reads the predistorted point from the live table,
tx_rrc interpolates and tx_ramp applies the ramp and holds the crossing
registers, all four on clk_tx. dac_port drives every converter output from its
own registers on clk_dac. The framer protocol, the issue rules and the
converter port are specified in the Okenite-DPD ports and register map. The bit-exact reference is
model/tx_model.py, and model/rrc_taps.py generates the taps.

4.1 Mapping and table index
---------------------------

Symbols 0 to 3 belong to ring 0, 4 to 15 to ring 1 and 16 to 31 to ring 2.
The table index is {symbol[4:0], previous ring[1:0], next ring[1:0]}, where
ring code 3 marks a burst edge, so the first symbol of a burst has previous
ring 3 and the last has next ring 3. An entry is {Q[15:0], I[15:0]}, two's
complement. The ideal points, which the refresh and the model use, are given
in the following table, with I and Q the rounded values of R cos and R sin of
the phase (half away from zero).

======  =======  ===========  ==============================
Ring    Radius   Symbols      Phase of symbol s
======  =======  ===========  ==============================
0       2,277    0 to 3       pi/4 + s pi/2
1       6,467    4 to 15      pi/12 + (s - 4) pi/6
2       12,000   16 to 31     pi/16 + (s - 16) pi/8
======  =======  ===========  ==============================

4.2 Live and spare tables
-------------------------

live_table selects the table that bursts read and is 0 after a core reset.
The refresh writes the other table through its hardware port, registered once
more in tx_table. A burst reads the table from I0 + 2 to IL + 2, two edges
after each issue. tx_symbol_in holds a pending swap (swap_hold) from the cycle
after a burst's last issue edge, or in a cycle with no burst and no start
word held, until the tables have swapped, and no first issue is made while
the hold is set. A start word taken while no burst runs goes ahead of a swap
that becomes pending at its handshake edge or later, and so does a first
issue in the cycle that first sees the swap pending. The hold then starts
after that burst's last symbol. A swap toggles
live_table at a tx clock edge at which a swap is pending and tx_idle is high,
that is while the hold is set or with nothing held and the transmit path
empty. The swap edge is IL + 2 at the earliest, whose read still takes the
table from before the edge, so every burst reads one table from its first
symbol to its last. The hold does not wait for the rest of the pipeline or
for the PA tail, so a swap pending by IL + 252 costs a chained burst nothing
(Okenite-DPD ports and register map, section 3.2). The tx gate is open
through the zero tail, and in a gap with the gate closed the round
controller's request opens it.

4.3 Interpolator
----------------

The interpolator has 32 taps and four samples per symbol. Output sample 4j + b
of a burst (branch b = 0 to 3) is

    y(4j + b) = sat16((sum over t = 0..7 of h[b + 4t] p(j - t) + 2^14) >> 15)

where p(j) is the table point of symbol j, zero before the burst and after its
last symbol, and >> is an arithmetic shift. I and Q are filtered alike. The
burst's first sample is j = 0, b = 0, which carries the first symbol through
tap 0.

Four multipliers serve the 16 products of a sample. In each of the four cycles
of a sample one tap pair (taps b + 8c and b + 8c + 4, c = 0 to 3) multiplies
the I and Q points. The delay line rotates by two places a cycle, so the
multipliers always read the same two places. Each 16 x 16 product takes two
register stages, split on the point's byte boundary, followed by a pair sum
and a 35-bit accumulator.

The taps are root-raised-cosine with roll-off 0.20, symmetric about 15.5
samples and scaled so that the largest tap is 32,767. They are listed in the
following table.

+-----+--------+-----+--------+-----+--------+-----+--------+
| Tap | Value  | Tap | Value  | Tap | Value  | Tap | Value  |
+=====+========+=====+========+=====+========+=====+========+
|   0 |    524 |   8 |   -264 |  16 |  32767 |  24 |   2726 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   1 |   -616 |   9 |  -4315 |  17 |  25547 |  25 |   3289 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   2 |  -1668 |  10 |  -6715 |  18 |  14046 |  26 |   1777 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   3 |  -1718 |  11 |  -4745 |  19 |   2685 |  27 |   -371 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   4 |   -371 |  12 |   2685 |  20 |  -4745 |  28 |  -1718 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   5 |   1777 |  13 |  14046 |  21 |  -6715 |  29 |  -1668 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   6 |   3289 |  14 |  25547 |  22 |  -4315 |  30 |   -616 |
+-----+--------+-----+--------+-----+--------+-----+--------+
|   7 |   2726 |  15 |  32767 |  23 |   -264 |  31 |    524 |
+-----+--------+-----+--------+-----+--------+-----+--------+

The largest sum of tap magnitudes over one branch is 57,973 (branches 1 and
2). The largest rail value of the ideal constellation is 11,769, so its worst
symbol sequence peaks at 20,822 and never saturates. Any table whose entries
stay within 18,521 on both rails never saturates either.

4.4 Ramp
--------

Word k of the ramp profile holds an up gain and a down gain, unsigned, where
8,192 is unity. A burst of N symbols has L = 4(N - 1) + 64 samples, and its
ramp-down starts with the first sample of the last symbol, sample 4(N - 1).
The gain of burst sample n is given in the following table. It is applied as
sat16((y g + 4096) >> 13) on each rail.

=============================  ================================
Sample                         Gain
=============================  ================================
n < 4(N - 1) and n < 64        up gain of word n
64 <= n < 4(N - 1)             up gain of word 63
n >= 4(N - 1)                  down gain of word n - 4(N - 1)
=============================  ================================

4.5 Converter crossing and latency
----------------------------------

The crossing registers in tx_ramp are clk_core flops that load one cycle
before a clk_dac edge and hold for four cycles, so the crossing is a
one-cycle path of one core period. dac_port toggles a flop at every clk_dac edge, and
tx_symbol_in compares it with its value one cycle earlier to find the sample
slot phase with no synchronizer. The capture tap is taken at the crossing
registers.

The latency limit of 24 core cycles (Okenite-DPD ports and register map) is met by the
pipeline of the following table, counted from the handshake edge E of the
burst's first word. I0 is the first issue edge.

==============  ===============  ==========================================
Edge            Unit             Step
==============  ===============  ==========================================
E               tx_symbol_in     handshake, tx gate request
E+1             tx_symbol_in     word queued, tx gate enable register set
I0 = E+2..E+5   tx_symbol_in     first symbol issued on the edge after a
                                 clk_dac edge
I0+1            tx_mapper        table index
I0+2            tx_table         table SRAM address
I0+3            tx_rrc           point into the delay line
I0+4, I0+5      tx_rrc           multiplier stages
I0+6            tx_rrc           pair sums
I0+7..I0+10     tx_rrc           accumulation of four tap pairs
I0+10           tx_ramp          ramp SRAM address
I0+11           tx_rrc, tx_ramp  rounded sample, gain register
I0+12, I0+13    tx_ramp          gain multiplier stages
I0+14           tx_ramp          crossing register
I0+15           dac_port         dac_valid rises
==============  ===============  ==========================================

The tx gate costs no cycle, because its clock runs from E+2, the earliest
issue edge. The wait for the converter phase is 0 to 3 cycles, so the latency
is 17 to 20 cycles. A swap that was pending at the edge before the first
word's handshake is made first, and the first issue edge then waits for the
slot after it. A swap that becomes pending at the handshake edge or later is
made after the burst (section 4.2) and costs it nothing. With the word taken
at the first edge that sees SWAP_PENDING, the model gives 20, 19, 18 and 21
cycles at clk_dac phases 0 to 3, and the bench checks phases 1 and 3 against
it (run manual_ampm). Run swap_idle_word takes the word from 12 edges before
to 12 edges after the SWAP command's address handshake, with that handshake
at both converter phases that a clk_axi edge can have, and checks every
burst's table and latency against the model, whose worst case with a swap
first is 21 cycles. The bound of 22 cycles is kept for the margin.

5. Capture and delay search
===========================

5.1 Observation FIFO
--------------------

Observed samples are registered at the pins on clk_obs and cross to clk_core
through a FIFO of 16 entries of 28 bits. The write pointer crosses in Gray
code through a two-flop synchronizer. The read side runs on the ungated
clk_core and takes one entry a cycle whenever the FIFO is not empty, so it
needs no full flag and the first captured sample is never stale. A sample
leaves the read side about eight core cycles after its clk_obs edge.

The FIFO is reset as one unit. A reset of either side raises a flush request,
held until the other side has answered through its synchronizers, and a side
leaves its flush only after the other side has left the flush that it asked
for. The two pointers therefore meet at zero however short the reset was.
Samples that arrive during a flush are dropped.

5.2 Trigger and capture
-----------------------

The capture is armed when the round enters its capture stage and the capture
gate is open, at most 4 cycles after the start command reaches clk_core. The
trigger is the first sample slot that coincides with, or follows, the first
sample of a burst that reaches the tap after arming. Slots are counted from
the trigger slot. The transmitted capture takes the 1,024 consecutive slots
CAPTURE_SKIP to CAPTURE_SKIP + 1,023, whatever they hold, so the zeros of a
gap are captured as samples. The observed capture takes the first 1,024
samples popped from the FIFO in the cycle of slot CAPTURE_SKIP or later.

The capture is complete 2 cycles after the later of the last transmitted slot
and the 1,024th observed sample. With observed samples at the converter rate
this is 4 (CAPTURE_SKIP + 1,023) + 2 cycles after the trigger, or 4,350 at the
default CAPTURE_SKIP of 64. Observed samples are stored sign-extended to 16
bits.

5.3 Loop delay seen by the capture
----------------------------------

Let D be the number of cycles from the tap of a transmitted slot to the pop of
its echo, which sums the tap-to-converter latency, the loop outside the block
and the observation port and FIFO. Observed sample m + d then holds the echo
of transmitted sample m, with d = floor(D / 4). The FIFO crossing adds 1 to 3
cycles that depend on the phase of clk_obs, so the first observed sample, and
the lag, are predictable to within one sample.

5.4 Delay search
----------------

The search follows the maximum-likelihood delay estimate of the reference
thesis on predistortion for massive MIMO transmitters (section 5.1.2 and
appendix A). It works on 8-bit lane values. A transmitted component gives
bits 15:8, and an observed component bits 13:6 of its 14-bit value (its top
eight bits), both read as two's complement. With NOMINAL_DELAY clamped to 16
to 480 at the start of the round, the 32 lags searched are
d = NOMINAL_DELAY - 16 + j for j = 0 to 31, and for each lag

    c(d) = sum over n = 0..511 of conj(x8[n]) y8[n + d]

    M(d) = floor(Re c(d) / 1024)^2 + floor(Im c(d) / 1024)^2

The real and imaginary parts of c(d) are exact 26-bit sums, and M(d) is below
2^29. The peak is the lag with the largest metric, the lowest lag among
equals. The round ends with code 6 when M(peak) < ENERGY_FLOOR, else with code
5 when the peak is at j = 0 or j = 31. RESULT_DELAY takes the peak lag in all
three outcomes. A silent capture gives M = 0 at every lag and so ends with
code 6 for any nonzero floor.

The end-lag test catches a delay a few samples outside the range, where the
main lobe still reaches the end lag. A delay further outside gives a peak at
the sidelobe level. In a unit simulation with a 32APSK burst and an
observation about 7 dB below full scale, the in-range peak was about 600,000
and the peak with the delay 68 samples outside the range 24,250.
ENERGY_FLOOR should therefore be set to about a tenth of the peak expected at
the system's observation level.

Four lanes each accumulate one lag over 512 samples, so the 32 lags take eight
groups of four. Each cycle the lanes share one transmitted sample and take
four consecutive observed samples, so one word of each capture is read every
two cycles. A group takes 516 cycles (3 priming, 512 accumulating, 1 spare),
and the metrics are computed while the next group accumulates. The search
takes 4,141 cycles and its stage 4,143.

6. Gain pass, fit, solver and refresh
=====================================

The fit array holds C complex multiply-accumulate columns. Each forms
conj(a) b from two 16-bit complex operands and adds it to a 44-bit
accumulator. The same columns carry the gain pass, the normal equations, the
solver's products and the refresh, so the block has no second multiplier
bank. The model is the piecewise-linear predistorter of the reference thesis
on predistortion for massive MIMO transmitters (section 5.2.1), with three
segments of the squared magnitude and three symbol-spaced taps, 12 terms in
all. The triangular segment weights are a piecewise-linear approximation of
the kind described in the reference thesis on efficient baseband design for
high-throughput transmitters (section 2.3.1), and a table entry that depends
on the symbol and its neighbours is a compensator with memory of one symbol
each way, as in its section 3.3.4. The bit-exact reference is
model/fit_model.py and model/train_model.py runs a whole round from the
captured samples.

6.1 Number formats
------------------

Every quantity that crosses a step boundary is given in the following table.
rnd(v, s) is floor((v + 2^(s-1)) / 2^s) for s > 0 and v for s = 0. sat16
clamps to -32768..32767, and sat_sym to -32767..32767, so that every solver
operand can be negated.

============================  ========================  ==========================================
Quantity                      Format                    Range or rule
============================  ========================  ==========================================
x, y (captured pair)          signed 16 (y from 14)     observed samples sign-extended
h (normalization gain)        signed Q11, complex       components -32767..32767
g (RESULT_GAIN)               signed Q14, complex       components -32767..32767
yn (normalized y)             signed 16, complex        sat16(rnd(h y, 11))
P (power)                     unsigned 32               yn_re^2 + yn_im^2
level                         unsigned 18               min(P >> 12, 140625)
w (segment weight)            unsigned Q12, 15 bits     0 to 26215
basis value                   signed 16, complex        sat16 per component
accumulator                   signed 44                 never wraps (bound 1024 x 2^31)
stored R and p                signed 32                 -2^30 .. 2^30 - 1, block exponent e
e (RESULT_EXPONENT)           unsigned 6                0 to 16
U' entry                      signed 16, complex        sat_sym per component
reciprocal (M, t)             unsigned 15, unsigned 4   1/sqrt(d) = M 2^(t - 30)
coefficient a                 signed Q12, complex       sat_sym per component
ring gain G                   signed Q13, complex       sat_sym per component
table entry                   signed 16, complex        sat16 per component
============================  ========================  ==========================================

6.2 Gain pass
-------------

The gain pass runs at the lag d of the delay search over all 1,024
transmitted samples. Pair n is (x[n], y[n + d]) and counts as zero in every
sum when n + d > 1023. Three columns form the sums below, and the feed
records the peak of ``|y[n + d]|^2`` over the pairs.

::

    c  = sum conj(x[n]) y[n + d]
    Ex = sum |x[n]|^2
    Ey = sum |y[n + d]|^2

The divider forms ``div(N, D, F) = sign(N) min(32767, floor(|N| 2^F / D))``,
with magnitude 32,767 when D = 0. The gain from transmitted to observed signal
is g = (div(Re c, Ex, 14), div(Im c, Ex, 14)), and the least-squares gain that
maps y onto x is h = (div(Re c, Ey, 11), -div(Im c, Ey, 11)).

The round ends with code 7 unless Ex and Ey are nonzero, neither component of
h is at +-32767 and ``|g|^2 = g_re^2 + g_im^2`` (Q28) is at least GAIN_FLOOR.
The pass takes 1,154 cycles at C = 3 (1,155 in release 1.0). The divisions
read corr and Ex where columns 0 and 1 of the array still hold them, and
start once the unload of the sums has ended.

6.3 Block exponent
------------------

The exponent is fixed before the first fit pass. The peak is carried into the
normalized domain as pk = min(32767, ceil(peak / 2^12)),
``hs = min(32767, ceil(|h|^2 / 2^16))`` and level_peak = floor(pk hs / 2^6).
steps is the number of the values 54687, 70866, 93749 and 126108 that
level_peak exceeds. These are the levels where the largest segment weight at
the peak reaches 2, 2 sqrt(2), 4 and 4 sqrt(2), so (largest weight)^2 / 4 is
at most 2^steps. The exponent is e = max(0, bitlength(Ex) + steps - 30).

The exponent bounds every entry. A basis value is at most ``|yn|`` times the
largest weight over 2, and ``sum |yn|^2 = |h|^2 Ey = |c|^2 / Ey <= Ex`` by the
Cauchy-Schwarz inequality, so R_ii <= Ex 2^steps < 2^(30+e). The same
inequality gives ``|R_ij| <= sqrt(R_ii R_jj)`` and ``|p_i| <= sqrt(R_ii Ex)``. A
capture that the gain pass has measured therefore never overflows, even at
full scale. Code 9 is reached only when the capture changes after the gain
pass, which software can do by writing the capture windows once the capture
is complete (their write lock ends there).

6.4 Normalization, segments and basis
-------------------------------------

The observed samples are normalized by h before any power is formed, so the
thresholds are fixed numbers. In the normalized domain the outer ring's power
scaled by the measured gain is G = 12000^2, and the thresholds
alpha_k = k^2 G / 9 become, in level units (P >> 12), the values of the
following table.

=====  ===========  ==================================
k      A_k          K_k = round(2^28 / (A_k+1 - A_k))
=====  ===========  ==================================
0      0            68724
1      3906         22906
2      15625        13744
3      35156        last threshold
=====  ===========  ==================================

For each pair, yn = sat16(rnd(h y[n + d], 11)) per component, ``P = |yn|^2`` and
level = min(P >> 12, 140625), four times the outer ring's power. The segment
is s = 0 below 3906, 1 below 15625 and 2 above, and
w = floor(((level - A_s) K_s + 2^15) / 2^16). The segment functions are
L_s = 1 - w and L_s+1 = w (Q12), the others zero. Above A_3 the last segment
is extrapolated, so w exceeds 1 and L_2 goes negative.

Tap m (-1, 0, +1) of pair n takes the weights of yn[n + 4m]. A neighbour
outside 0 to 1023, or whose observed sample lies outside the capture, counts
as power zero. Basis index i = 4 (m + 1) + k carries
phi_i[n] = yn[n] L_k(P[n + 4m]) / 2. With the segment s and weight w of tap
m, the high value (index 4 (m + 1) + s + 1) is sat16(rnd(yn w, 13)), the low
value (index 4 (m + 1) + s) is sat16(rnd(yn 2^12 - yn w, 13)), and the other
two values of the tap are zero, so the feed forms six basis values a sample.

6.5 Normal equations
--------------------

The equations form the augmented upper triangle of 13 operands, the 12 basis
values and x[n] as operand 12. Entry (i, j), 0 <= i <= 11 and i <= j <= 12, is
sum over n of conj(v_i[n]) v_j[n]. Entries with j <= 11 are R and those with
j = 12 are p. They are numbered row by row as
w(i, j) = 13 i - i (i - 1) / 2 + (j - i), from 0 to 89.

In pass k (0 to ceil(90/C) - 1) column c accumulates entry k C + c, and entries
90 and above are dropped. Every pass lasts 1,024 cycles, and passes run back
to back while the sums of the previous pass leave one column a cycle. Each
component is stored as rnd(acc, e), clamped to -2^30 .. 2^30 - 1, and a clamp
ends the round with code 9.

6.6 Equilibration and diagonal load
-----------------------------------

The segment functions of a tap sum to 1, so the four columns of every tap sum
to yn / 2 and R has rank 10. A fixed diagonal load makes the factorization
definite, and all 12 terms stay. Before the load, R is equilibrated by powers
of two, so that the load and the 16-bit solver entries are relative to each
column's own energy:

* s_i = min(8, floor((30 - bitlength(max(0, Re R_ii))) / 2)) for i < 12,
* s_12 = min(8, max(0, floor((30 - bitlength(Ex >> e)) / 2))),
* R'_ij = sat32(R_ij 2^(s_i + s_j)) per component, with R'_ii + lambda as the
  pivot preload.

The load is lambda = 2^20. Unless the shift limit applies, every R'_ii lies in
[2^28, 2^30), so the load is 2^-10 to 2^-8 of the diagonal. Each U' component
carries at most 1.5 LSB of error, and ``sum_k |U'_ki| <= sqrt(11) 2^15``, so a
pivot is off by at most 2 x 2.12 x sqrt(11) x 2^15 + 11 x 4.5, about 4.6e5.
Quantization of R' adds at most 0.5 x 2^16. The load of 1.05e6 exceeds the
sum by a factor of about two, so no pivot of a valid capture falls below
lambda / 2, and PIVOT_FLOOR must stay below the load.

6.7 Cholesky factorization and substitutions
--------------------------------------------

The solver factors R' + lambda I = U'^H U' in place over the augmented
triangle, so the p column becomes z = U'^-H p' with no separate forward
substitution. For row i = 0 to 11 it forms
``d_i = R'_ii + lambda - sum over k < i of |U'_ki|^2``. If d_i <= PIVOT_FLOOR the
solver stops with code 8, with the rows before i written and the rest left
as R. Otherwise t = floor((32 - bitlength(d_i)) / 2), S = isqrt(d_i 4^t) and
M = min(32767, floor(2^30 / S)), the diagonal word becomes {t, M}, and for
j = i + 1 to 12, U'_ij = scale(R'_ij - sum over k < i of conj(U'_ki) U'_kj, M, t).
scale(v, M, t) is sat_sym(rnd(sat_sym(v') M, 14)) per component, with
v' = v 2^(t - 16) for t >= 16 and v' = rnd(v, 16 - t) otherwise.

Back substitution then runs for i = 11 down to 0, with r = min(s_0 .. s_12).
It forms acc = U'_i,12 2^(12 + r - s_12) - sum over k > i of
rnd(U'_ik, s_k - r) a_k and the Q12 coefficient
a_i = scale(acc, M_i, t_i + s_i - r), written to word 90 + i. Column 0 runs
the dot products and column 1 the scaling products. Each product reads both
of its words from u_eq, the first held in the read preparation and the second
taken from the port, and a slot without a read ahead of each row's
coefficient reads lets the previous coefficient reach the SRAM. The solver
takes 2,064 cycles for every C (1,802 in release 1.0, with a cache of the
column above the row).

6.8 Refresh
-----------

A table entry depends only on its symbol and three ring codes, so the refresh
evaluates the model at the ideal points. Ring codes 0, 1 and 2 have the powers
2277^2, 6467^2 and 12000^2, and code 3 has power zero. Through section 6.4
these give the segments and weights of the following table.

=====  ========  ======
Code   Segment   Weight
=====  ========  ======
0      0         1327
1      1         2203
2      2         4096
3      0         0
=====  ========  ======

The ring gain for symbol ring r, previous code p and next code q is, per
component,

    G(r, p, q) = sat_sym(rnd(sum over (m, c) in {(-1, p), (0, r), (+1, q)} of
    a(s_c, m) (4096 - w_c) + a(s_c + 1, m) w_c, 12))

in Q13, where a(k, m) is coefficient 4 (m + 1) + k. Each entry is
sat16(rnd(point(symbol) G(ring(symbol), p, q), 13)) per component of the
complex product. The 48 gains are formed two at a time on columns 0 and 1,
and the entries of each ring follow one word a cycle. The refresh waits for
the tx gate, writes the 256 words of the spare table and takes 750 cycles for
every C (775 in release 1.0).

6.9 Fixed-point accuracy
------------------------

The reference model was run on 400 random symbols through the interpolator
and an amplifier ``y = x (1 - k |x|^2 / 12000^2)``, rotated by 0.7 rad, scaled by
0.4 and delayed. The following table gives the trained entries of the three
rings with both neighbours on the outer ring, divided by the ideal radius.
The outer ring is expanded against the inner one by about 1 / (1 - k), as the
amplifier requires.

==================  ==========  ==========  ==========  ===============
Amplifier           Ring 0      Ring 1      Ring 2      Ring 2 / ring 0
==================  ==========  ==========  ==========  ===============
k = 0.1, delay 40   0.914       0.934       1.022       1.119
k = 0.2, delay 30   0.807       0.844       1.076       1.333
k = 0.05, noise     0.952       0.964       1.003       1.054
==================  ==========  ==========  ==========  ===============

In these runs the residual ``|Phi a - x| / |x|`` of the fixed-point coefficients
was within 1% of the floating-point least-squares solution without noise and
10% above it with noise, and the entries differed from those of
floating-point coefficients by 12 to 18 LSB.

7. Training round
=================

7.1 Stages
----------

A round is started by COMMAND.TRAIN_START while no round runs. At the start it
latches NOMINAL_DELAY (clamped), CAPTURE_SKIP, CAPTURE_TIMEOUT, the three
floors and CTRL.MANUAL_SWAP, and clears the round results. Each stage
requests the gates of the regions it uses and starts its unit once they have
been open for a full cycle. The stages are listed in the following table, numbered as
STATUS.STAGE shows them.

=====  =============  =====================  ============================================
No.    Stage          Gates requested        Ends
=====  =============  =====================  ============================================
0      idle           tx while a swap is     start command, to stage 1
                      pending
1      capture        capture                capture complete, to stage 2, or code 2
2      delay search   capture                result, to stage 3, or code 6 or 5
3      gain pass      capture, fit, solve    done, to stage 4, or code 7
4      fit            capture, fit, solve    done, to stage 5, or code 9
5      solve          fit, solve             done, to stage 6 with a swap pending and to
                                             stage 7 otherwise, or code 8
6      swap wait      tx                     swap done, to stage 7
7      refresh        fit, solve, tx         done, code 1 and a swap request unless
                                             MANUAL_SWAP was latched at 1
=====  =============  =====================  ============================================

7.2 Round codes
---------------

A round ends with one of the codes in the following table. Only code 1
requests a swap, and only when the round latched MANUAL_SWAP at 0. Code 1 sets the ROUND_DONE event and codes 2 to 9 set
ROUND_ERROR.

====  ======================  ==================================================
Code  Cause                   Where the round stops
====  ======================  ==================================================
0     none                    no round has ended since the last reset
1     done                    end of the refresh
2     capture time-out        stage 1, when ROUND_CYCLES reaches
                              max(CAPTURE_TIMEOUT, 1)
3     core reset              anywhere, recorded on the clk_axi side
4     observation reset       see section 7.3
5     peak at an end lag      end of stage 2
6     peak below the floor    end of stage 2
7     gain below the floor    end of stage 3
8     pivot at or below the   end of stage 5
      floor
9     exponent overflow       end of stage 4
====  ======================  ==================================================

The time-out counts from the start command, so it includes the waits for the
gate and for the trigger burst. A capture that completes in the cycle the
time-out is reached counts as complete.

7.3 Aborts
----------

An observation reset during a round ends it with code 4. In stages 1, 2 and 6,
and in stages 3, 4, 5 and 7 before the stage's start pulse, the round ends at
once. Once a gain, fit, solve or refresh stage has started, it runs to its
done pulse and the round then ends with code 4, because the fit array has no
abort input and stopping its clock mid-stage would leave it in an unknown
state. No later stage starts and no swap is requested. An observation reset
reported together with a stage failure gives code 4.

A core reset returns the round to idle and clears the round results on the
core side, and the configuration side records code 3. The capture SRAMs keep
their contents, so a capture cut short leaves a mix of old and new samples.

7.4 Swap interlock
------------------

SWAP_PENDING is set by a round that ends with code 1 with MANUAL_SWAP latched
at 0, and by a SWAP command, and cleared one cycle after the tables are
swapped in a burst gap. A SWAP command that reaches the core while
SWAP_PENDING is 1 adds nothing, also in the cycle after the swap, in which
SWAP_PENDING still reads 1, so the tables are swapped once and SWAP_PENDING
falls. A command one cycle later requests a new swap.

No swap is taken while a refresh writes the spare table. A refresh does not
start while a swap is pending, and the round waits in stage 6 instead. A SWAP
command that reaches the core in any cycle whose next stage is 7 (the cycle
that ends stage 5 or stage 6 towards the refresh, and every cycle of stage 7)
is held, with MANUAL_SWAP at 0 and at 1, and sets SWAP_PENDING when stage 7
ends, whatever its outcome. The table that the refresh has just written is
then swapped in at the first burst gap after stage 7. Since no swap is
pending during stage 7, the round's own request at its end never meets a
swap. The spare table of a refresh is latched at its start.

Releases 1.0 to 1.4 differ in two cases. A SWAP command in the cycle that ends
stage 5 or stage 6 set SWAP_PENDING on the edge that enters stage 7 (releases
1.3 and 1.4), so the swap could fall in a burst gap during the refresh, which
then wrote part of its entries into each table. A SWAP command in the cycle
after a swap kept SWAP_PENDING at 1, because the set took priority over the
clear, and the table's swap arming waits to see SWAP_PENDING at 0, so no swap
was taken again until rst_core_n (releases 1.0 to 1.4). Software avoids both
by giving SWAP only while SWAP_PENDING and ROUND_BUSY read 0. Releases 1.3 and
earlier also lost a SWAP command in the last cycle of stage 7 unless the
round's own code 1 request covered it.

The latched MANUAL_SWAP is loaded with the other round settings
by the start command, with an enable and no reset. It is read only in the
last cycle of stage 7, and every way into stage 7 passes the start that loads
it, so a reset value could never be seen. A round that latched 1 and ends with
code 1 leaves the refreshed table spare for software to approve by SWAP. The
tx gate request that comes with code 1 is kept in both modes, which opens the
tx gate for one cycle that no swap uses in the manual mode. Keeping it
changes no gate and costs no spare cell.

7.5 Round budget
----------------

The round must end within 50,000 core cycles. The stage lengths are given in
the following table. Capture is counted from the trigger slot at the default
CAPTURE_SKIP, plus 4 cycles of arming, and the wait for the trigger burst
comes on top. The gain pass, fit, solver and refresh figures of C = 3 are
measured on the release 1.1 RTL from each stage's start to its done pulse,
plus one cycle for the hand-off, and those of C = 4 and 5 follow from the
same overheads. The hand-offs are an allowance.

=======================  ===========================  ========  ========  ========
Stage                    Cycles                       C = 3     C = 4     C = 5
=======================  ===========================  ========  ========  ========
Capture                  4 (64 + 1,023) + 2 + 4       4,354     4,354     4,354
Delay search             8 x 516 + 15                 4,143     4,143     4,143
Gain pass                1,024 + overhead             1,154     1,155     1,156
Fit                      ceil(90/C) x 1,024 + about   30,754    23,585    18,468
                         34
Solve                    (12 - i)(2i + 2) a row and   2,064     2,064     2,064
                         back substitution
Refresh                                               750       750       750
Hand-offs, gate waits    allowance                    16        16        16
Total                                                 43,235    36,067    30,951
=======================  ===========================  ========  ========  ========

At C = 3 the round leaves 6,765 cycles, 13.5% of the limit, for the wait for
the trigger burst (6,999 in release 1.0). The solve and refresh together grew
by 237 cycles with the area recovery of section 15, within the 1,000 allowed.
The testbench's workload measures 43,251 cycles from the start command to the
round's end, trigger wait included.

8. Clocks and regional gates
============================

8.1 Clocks
----------

The clocks are listed in the following table with release 1.4's periods, at
1.0 GHz. Release 2.0 keeps their ratios and relations at the 1.1 GHz grade,
whose periods are derived in section 19. clk_core, clk_dac and clk_axi come
from the transmit synthesizer, and their rising edges coincide (every clk_dac
and clk_axi edge is a clk_core edge). Signals among these three are timed as
one-cycle paths of one core period and pass without synchronizers. clk_obs
comes from the observation receiver and is asynchronous to all of them.

=========  ======  ==================  ==================  ======================================
Clock      Period  Relation            Pin                 Sinks
=========  ======  ==================  ==================  ======================================
clk_core   1.0 ns  reference           south-west corner   processing, all eight SRAMs, FIFO read
                                                           side
clk_dac    4.0 ns  1:4, edges aligned  south-west corner   converter port registers
clk_axi    2.0 ns  1:2, edges aligned  south-west corner   AXI4-Lite slave, registers, interrupt
clk_obs    4.0 ns  asynchronous        south, east half    observation input registers, FIFO
                                                           write side
=========  ======  ==================  ==================  ======================================

8.2 Regions and gates
---------------------

At least 85% of the clk_core flops must sit behind four regional gates. Each
gate is a wrapped ASAP7 ICG whose test enable is tied to scan_en, so every
gate passes the clock in scan shift. The regions are listed in the following
table, with the sink counts and sink centroids of the first placement.

==========  ============  ==========  ======  ====================
Region      Gate          Net         Sinks   Centroid (um)
==========  ============  ==========  ======  ====================
tx          u_gate_tx     clk_tx      1,246   28.4, 47.6
capture     u_gate_cap    clk_cap     1,452   85.8, 43.8
fit         u_gate_fit    clk_fit     5,075   118.9, 112.1
solve       u_gate_solve  clk_solve   3,043   85.4, 96.6
==========  ============  ==========  ======  ====================

The gated sinks number 10,816, eight of them SRAM clock pins, against 12,260
scan flops in all four clock domains. At least 88% of the clk_core flops are
therefore gated, since the flops of clk_dac, clk_axi and clk_obs count in the
total. Among the clk_core flops alone the share is 94.6% (section 8.5). The
ungated clk_core sinks are the symbol input, training control, core window,
gate enable registers, FIFO read side and synchronizers.

Each gate's enable comes straight from a register in gate_enables that loads
the OR of its region's requests at every clk_core edge, so a request raised at
edge n opens the gate from edge n + 2. A unit starts only after it has seen
the enable at 1 while its own request was already high, which gives one cycle
of margin. While the core reset is asserted every enable is held at 1, so
every region sees clock edges in reset. The requests are given in the
following table.

===============  ============  ===============================================================
Request          Region        High while
===============  ============  ===============================================================
tx_gate_req      tx            a framer word is held, or a burst is in the transmit pipeline,
                               or the converter is in reset
train_tx_req     tx            a swap is pending, and during the refresh
train_cap_req    capture       the round stage reads or writes the capture SRAMs
train_fit_req    fit           the round stage uses the fit array
train_solve_req  solve         the round stage uses the solver or the equation SRAM
win_gate_req     tx, capture,  a window access to an SRAM of that region is in progress
                 solve
===============  ============  ===============================================================

8.3 Trunk and latency budget
----------------------------

The clk_core trunk runs from the south-west pin on M6 and M7, at double width
and spacing, to a hub near the die centre, and from there to the four gates,
which are placed at the sink centroids of their regions. The ungated sinks
take a branch from the hub that is padded to the latency of the gated leaves,
so every clk_core flop and SRAM lies within one skew budget. The trunk and the
regional roots use SLVT buffers, and each regional tree is sized from its sink
count. The nearer regions get delay to match the fit region, whose centroid
is farthest from the pin.

The insertion delay limit is 350 ps and the skew limit 80 ps at every flop
and SRAM, measured through the gates. The nominal budget at SS is the trunk to
the gate input (150 ps), the gate (35 ps) and the regional tree (130 ps), so
150 + 35 + 130 = 315 ps, with 55 ps of skew. The 5% sign-off derate turns these
into about 330 ps and 60 ps, which leaves about 20 ps of latency and 20 ps of
skew. The clk_dac and clk_axi trees are padded to within 80 ps of clk_core at
their crossing registers.

An enable register sits beside its gate on the ungated branch, so it launches
at leaf latency (315 ps) against the gate's early clock (150 ps). At release
1.4's 1.0 GHz the setup budget of the enable is
1,000 + 150 - 315 - 30 - 50 - 55 = 700 ps, after the setup uncertainty, the
register's clock to output and the gate's setup, and the hold check passes
by about 200 ps. Both are checked at SS and FF. Section 19 gives the budget
at the grade.

8.4 Built trunk and trees
-------------------------

clk_core enters at the south-west pin. Before the tree is built, each regional
gate (``u_gate_*/u_icg``) is moved to the centroid of the sinks on its GCLK
net, and its enable register, with the inverter between them, is moved beside
it. The tree builder then builds one balanced tree from the pin, with the four
gates as sinks of the trunk, a regional tree below each gate and an ungated
branch for the gate-enable registers, training control, core window, FIFO read
side, synchronizers and symbol input. Clock wires are estimated on M5. The
tree is held to 40 ps of skew, because without a bound the tree builder spends
skew on setup timing. The SRAM clock pins stay on their regions' trees (section
8.5), so no macro tree is built.

After the tree, the nets from the pin to the four gates are found by walking
back from each gate's CLK pin. Their buffers are swapped to SLVT, and the nets
get the ``clock_trunk`` rule (double width and spacing) and are held to M6
and M7 by the router. The trunk of release 1.1 is given in the following
table (lower-left corners in die coordinates).

=============================  ====================  ==============  ============================
Cell                           Master                Position (um)   Drives
=============================  ====================  ==============  ============================
``clkbuf_0_clk_core``          BUFx16f_ASAP7_75t_SL  7.7, 2.2        hub
``clkbuf_leaf_0_clk_core``     BUFx16f_ASAP7_75t_SL  64.0, 81.5      u_gate_fit, three buffers
``clkbuf_leaf_1_clk_core``     BUFx8_ASAP7_75t_SL    29.5, 76.4      u_gate_tx, ungated branch
``clkbuf_leaf_2_clk_core``     BUFx8_ASAP7_75t_SL    65.9, 58.6      u_gate_cap
``clkbuf_leaf_3_clk_core``     BUFx8_ASAP7_75t_SL    78.0, 89.9      u_gate_solve, ungated branch
=============================  ====================  ==============  ============================

The gates and their enable registers are placed as follows after
legalization (release 1.1).

=================  ======  ==================  ==================
Gate               Sinks   Gate (um)           Enable register
=================  ======  ==================  ==================
``u_gate_tx``      1,246   26.5, 71.6          26.1, 68.3
``u_gate_cap``     1,452   67.0, 41.9          67.7, 42.7
``u_gate_fit``     4,409   124.7, 98.0         122.8, 101.0
``u_gate_solve``   1,556   83.6, 101.3         76.2, 102.9
=================  ======  ==================  ==================

clk_dac and clk_axi have shallow trees of their own, which arrived 100 to
170 ps before clk_core and cost hold buffers on every crossing. Buffers in
series at each root (BUFx4, LVT, kept from later repair) bring the mean
register arrival within 15 ps of clk_core's at the slow corner. In release
1.1 seven stand on clk_dac (97 to 267 ps against 260 ps) and four on clk_axi
(161 to 262 ps).
clk_obs has its own tree and is not padded.

The tree step then reads the functional constraints again with the tree
marked as built, so every port budget moves onto the mean clock arrival,
repairs setup and hold at the slow and fast corners together (hold margin
15 ps) and legalizes.

8.5 Measured latency and skew
-----------------------------

Latency is measured on the routed database with its extracted parasitics, one
corner a session, at every flop and SRAM clock pin, by
``flow/report_clocks.tcl``. The derated figures apply the constraints' 5%
early and late derates. The figures come from the release 1.1 run (run 16,
commit ccc3242). The figures at the slow corner are given in the following
table (ps).

==========  ======  =====  =====  =====  =====  ==========  ==========  =========
Region      Sinks   Min    Max    Mean   Skew   Early, 5%   Late, 5%    Skew, 5%
==========  ======  =====  =====  =====  =====  ==========  ==========  =========
ungated     622     232.8  253.8  250.3  21.0   221.2       266.4       45.3
tx          1,246   231.5  253.9  248.7  22.4   219.9       266.6       46.6
capture     1,452   232.3  254.4  249.2  22.1   220.7       267.1       46.4
fit         4,409   229.2  257.2  251.6  28.0   217.8       270.1       52.3
solve       1,556   230.8  252.9  249.3  22.1   219.3       265.6       46.3
clk_axi     306     234.4  246.3  244.8  11.9   222.7       258.6       36.0
clk_dac     37      244.6  253.0  252.1  8.4    232.4       265.6       33.2
clk_obs     492     93.9   104.5  103.6  10.6   89.2        109.8       20.6
==========  ======  =====  =====  =====  =====  ==========  ==========  =========

The figures at the fast corner are given in the following table (ps).

==========  ======  =====  =====  =====  =====  ==========  ==========  =========
Region      Sinks   Min    Max    Mean   Skew   Early, 5%   Late, 5%    Skew, 5%
==========  ======  =====  =====  =====  =====  ==========  ==========  =========
ungated     622     143.6  158.1  154.3  14.5   136.4       166.1       29.6
tx          1,246   143.5  158.7  154.2  15.2   136.3       166.6       30.3
capture     1,452   145.2  158.5  154.9  13.3   138.0       166.4       28.5
fit         4,409   143.2  164.3  158.4  21.1   136.0       172.5       36.5
solve       1,556   143.9  159.2  155.6  15.3   136.7       167.2       30.5
clk_axi     306     142.1  149.7  148.0  7.5    135.0       157.1       22.1
clk_dac     37      140.1  144.9  144.0  4.8    133.1       152.2       19.1
clk_obs     492     53.1   59.5   58.6   6.5    50.4        62.5        12.1
==========  ======  =====  =====  =====  =====  ==========  ==========  =========

Over every clk_core flop and SRAM, the derated insertion delay and skew meet
the specification's limits at both corners, as the following table shows.
The crossing figures are the worst register pair with the derates.

=======================================  ===========  ===========  ======
Figure                                   SS           FF           Limit
=======================================  ===========  ===========  ======
clk_core insertion, late, 5% derate      270.1 ps     172.5 ps     350 ps
clk_core skew, late less early, 5%       52.3 ps      36.5 ps      80 ps
Trunk to gate CLK pins, nominal          102 to 129   67 to 83
SRAM clock pins, nominal                 250 to 254   155 to 159
clk_dac against clk_core at crossings    43.4 ps      31.4 ps      80 ps
clk_axi against clk_core at crossings    43.5 ps      27.7 ps      80 ps
clk_core flops behind the four gates     93.3%        93.3%        85%
=======================================  ===========  ===========  ======

A crossing figure is the larger of either register's late arrival less the
other's early arrival, over every timed register pair between clk_core and
clk_dac (39 pairs) or clk_axi (282 pairs), in both directions. Without the
derates the largest difference is 4.1 ps (clk_dac) and 10.3 ps (clk_axi) at
SS. The flop share counts 8,655 of 9,277 clk_core flops, SRAMs not counted.
The figures by region are given in the Okenite-DPD integration notes, section
8. Release 1.0 read 279.9 ps and 57.4 ps at SS (run 13).

The latest clk_core clock pin at SS is traced stage by stage by make
clock-trace (section 8.6).

8.6 Insertion delay
-------------------

Release 1.0's insertion delay grew by 15 ps at SS (264.9 to 279.9 ps) when
the grid of section 12 replaced the earlier one. The cause was traced on the
release 1.1 layout by building the same netlist and floorplan twice, once
with the grid of section 12 and once with M8 and M9 at release 1.0's earlier
21.6 um pitch, and by walking the latest clk_core clock path of each (make
clock-trace). The two gave 270.1 and 268.3 ps at SS and 172.5 and 170.5 ps at
FF, and the same pair of builds on release 1.0's netlist gave 268.0 and 271.2
ps. The M8 and M9 straps therefore do not hold the insertion delay. The trees
that the tree builder makes from slightly different placements differ by up
to 15 ps, and the growth in release 1.0 was one such difference.

The latest clk_core clock pin of release 1.1 at SS is given stage by stage in
the following table (ps, with the 5% late derate). The first wire includes
the driving cell that the constraints put on the port.

==========================  ====================  ======  ======  ======
Stage                       Cell                  Cell    Wire    Fanout
==========================  ====================  ======  ======  ======
clk_core port                                     0.0     24.6    1
Root at the south-west pin  BUFx16f_ASAP7_75t_SL  26.6    17.4    1
Hub                         BUFx16f_ASAP7_75t_SL  29.9    8.6     4
Fit region gate             ICGx2_ASAP7_75t_L     25.9    0.1     1
Region root                 BUFx16f_ASAP7_75t_SL  28.8    12.2    7
Region branch               BUFx16f_ASAP7_75t_L   43.4    6.3     13
Leaf                        BUFx16f_ASAP7_75t_L   41.8    4.6     64
Total, 270.1 ps                                   196.3   73.8
==========================  ====================  ======  ======  ======

Seven stages hold the insertion delay, three quarters of it in cells. The
two levels of the fit region's tree below its root take 85 ps, because a
leaf drives up to 64 flops. The path from the port through the fit gate
takes 133 ps, 51 ps of it in wires, mostly the port's driver and the trunk's
run of about 136 um from the root at the pin to the hub near the die's
centre. The limit of 350 ps leaves 80 ps.

9. Resets
=========

Each clock domain has its own active-low reset (rst_core_n, rst_dac_n,
rst_axi_n, rst_obs_n). Each is synchronized into its domain by two plain
flops with no asynchronous clear, so its assertion and its release both pass
two flops, and no synchronous-reset flop sees its reset change mid-cycle. The
domain's registers take or leave their reset values at the third edge of its
clock after the input changes. Most flops use this synchronous reset, because
no ASAP7 scan flop has an asynchronous one.

The raw inputs reach only the synchronizers. The ready flops (sym_ready in
clk_core, and s_axi_awready, s_axi_wready and s_axi_arready in clk_axi) are
non-scan flops beside their pins with an asynchronous clear from their
domain's synchronized reset. It rises after the second edge, so a port takes
no transfer from then on, one edge before the domain's flops take their
reset, and the ready flops rise again at the third edge after the release. A
handshake that meets the fall of a reset input is taken whole or not at all,
because only the synchronizer's first flop samples the raw input, and every
flop that a handshake loads sees the ready change a whole cycle before it
samples it. A window write whose AW and W handshakes are both taken is owed
to the core: cfg_axi keeps it through its reset, sends it once the window
path is free and drops its response.

The domains see one another's resets through two-flop synchronizers. A reset
must be held low for at least 8 clk_obs cycles (32 ns), so that every other
domain sees it. The effect of each reset alone is specified in
the Okenite-DPD ports and register map.

10. Modes
=========

The block has a functional mode (func) and a scan shift mode (shift). In
shift every clock runs at 100 MHz, scan_en is 1 and the gates pass the clock.
Scan flops are swapped in directly after the floorplan, and the 16 chains are
stitched by location after global placement. Each chain stays inside one
clock domain, so no lockup latch is needed. The longest chain holds 714 flops
(880 in release 1.0), so one load takes 7.14 us. In func the chip holds
scan_en and scan_in low.

Scan flops are stitched by location after global placement. The flops of
each clock domain are ordered along a serpentine over bands of 10.8 um (west
to east in even bands, back in odd ones) and cut into equal runs, so each
chain stays inside one domain and holds neighbouring flops. A chain never ends
on the first flop of a synchronizer (``*/meta*``): such a flop is moved ahead
of the last plain flop of its chain. The four asynchronous-clear ready flops
(DFFASRHQNx1) are not scan flops and take no part. ``scan_in[i]`` drives the
first SI of chain i through a buffer, and ``scan_out[i]`` is the last QN of
chain i ANDed with scan_en (an AND2 gate, then a buffer), so it is 0 whenever
scan_en is 0.

From release 2.0 each chain is reordered once the tree is built, before the
tree stage's repair. It keeps its flops and its first and last flop, and its
flops of one leaf net of the tree follow each other, in the order in which the
chain first reaches each leaf and in the stitch's order within a leaf. A link
inside a leaf shares its whole clock path but the last wire, so the derates
cancel on it, while a link between leaves keeps those of the last two
levels, about 7 ps at FF, and needs a hold buffer in three cases of four at
the 15 ps kept. The reorder cut the links between leaves from 4,178 to 422 of
10,095 and the hold buffers of the routed layout from 6,263 to 4,108 (run
record "Runs 38 to 45: release 2.0 laid out and signed off", section 1).

Every signal port except the four clocks then has one buffer next to it,
which later repair may not remove. Port buffering passes over ports under case
analysis, and in the first routed run repair had removed the buffers of
s_axi_rready and ``scan_in[15]`` (runs/ records the sign-off run that found it). scan_en gets its buffer there,
and placement repair builds the tree behind it. Its slews are repaired after
the clock tree with its case analysis lifted (the same record).

The chains of release 1.1 are listed in the following table. SDFH has only
QN, so each flop inverts the shifted bit once, and a chain's inversion count
equals its length. Repair adds buffers and inverter pairs on the scan nets,
which keep the parity. The table is written to
``build/flow/reports/scan_chains.rpt``, with the first and last flop of each
chain, for the scan shift simulation. Release 1.2 adds one flop to chain 6,
which then holds 714 (section 17.5).

=======  ========  ======  ==========  ==============================================
Chain    Clock     Flops   Inversions  First flop
=======  ========  ======  ==========  ==============================================
0        clk_core  713     713         ``u_align_corr/acc_im[0][20]``
1        clk_core  714     714         ``u_fit_feed/line_yn[0][15]``
2        clk_core  713     713         ``u_tx_rrc/odd_q_product[22]``
3        clk_core  714     714         ``u_fit_feed/ii_high[16]``
4        clk_core  713     713         ``u_align_corr/square_im[8]``
5        clk_core  714     714         ``u_fit_feed/select_b[0][2]``
6        clk_core  713     713         ``u_tx_rrc/line_i[7][6]``
7        clk_core  714     714         ``u_solver/norm_gain[12]``
8        clk_core  713     713         ``u_fit_feed/feed_b[63]``
9        clk_core  714     714         ``u_solver/u_refresh/result_symbol[2]``
10       clk_core  713     713         ``u_fit_array/g_column[2].u_column/prod_re[4]``
11       clk_core  714     714         ``u_fit_array/res1_re[30]``
12       clk_core  714     714         ``u_fit_array/g_column[1].u_column/rr_high[6]``
13       clk_axi   303     303         ``u_obs_rst_in_axi/meta``
14       clk_dac   37      37          ``u_dac_rst/meta``
15       clk_obs   492     492         ``u_obs_fifo/u_wr_ack_sync/meta``
=======  ========  ======  ==========  ==============================================

The 10,108 scan flops of release 1.1 split into 9,276 on clk_core, 303 on
clk_axi, 37 on clk_dac and 492 on clk_obs (release 1.0: 12,261, with 11,429
on clk_core). The chain count of each domain is a flow setting
(``SCAN_CHAINS``). The floorplan check traces every chain through the DEF,
from ``scan_in[i]`` through buffers, inverters and SI pins to the scan_en gate
and ``scan_out[i]``. It fails unless there are 16 chains, each in one clock,
with balanced lengths per domain (the domain's flop count divided by its chain
count, rounded either way), every scan flop in exactly one chain, an even
number of inverters between flops, and no chain ending on a synchronizer's
first stage. The same chain checks pass on the final DEF.

11. Floorplan
=============

11.1 Core size
--------------

The outline is frozen for release 1.1. It was sized on the synthesis of the
RTL frozen after the area recovery of section 15, at 52% utilization and
1.2:1 (width to height), and stands in the floorplan settings as fixed
numbers (CORE_WIDTH_UM, CORE_HEIGHT_UM), so that a later synthesis changes
the utilization and never the die. Each flop was counted at the size of its
scan twin, because the scan swap follows the floorplan directly. The height
was rounded up to whole pairs of rows (0.54 um) and the width to whole sites
(0.054 um). The derivation is given in the following table, with release
1.0's figures beside it.

===================================  ====================  ====================
Item                                 Release 1.1           Release 1.0
===================================  ====================  ====================
Synthesized cells                    56,138                61,125
Synthesized area                     12,506.5 um2          13,480.7 um2
Flops swapped to their scan twins    10,108                12,261
Standard cells at scan size          8,696.3 um2           9,827.4 um2
SRAMs, 6 x 702.2 + 361.2 + 87.8 um2  4,662.4 um2           4,662.4 um2
Core area at 52%                     25,690 um2            27,865 um2
Core height, up to whole row pairs   146.340 um (271)      152.820 um (283)
Core width, up to whole sites        175.554 um            182.358 um
Core margin on every side            2.16 um               2.16 um
Die                                  179.874 x 150.660 um  186.678 x 157.140 um
Die area                             27,099.8 um2          29,334.6 um2
===================================  ====================  ====================

The die area is held by the specification's goal of at most 29,335 um2.
Release 1.1 also set itself a goal of at most 26,600 um2, the die that the
area target of section 15.3 (2,500 um2 for the fit feed and the solver side)
would give. The recovery reached 2,869.7 um2 in three attempts (section
15.4), so the die is 27,099.8 um2, 1.9% above that goal, which stayed open in
releases 1.1 to 1.4. That goal belonged to release 1.1's outline and is not a
target of release 2.0 (section 19).

11.2 Region map
---------------

The region map follows the data flow. Symbols enter at the west and leave at
the south-west, observed samples enter at the south-east, and the fit array
and solver, about two thirds of the logic, take the band north of the capture
row and east of the table column.

::

    north: s_axi_*, irq
    +---------+----------------------------------------------+
    | u_tbl1  |  configuration strip (clk_axi)               |
    | (MY)    +------------------------------------+---------+
    |         |  fit feed, fit array, solver,      |  u_eq   |
    | u_tbl0  |  refresh                           |  (R0)   |  east: scan_*
    | (MY)    |                                    |         |
    +---------+--------+---------------------------+---------+
    | sym_*   |  tx    | u_ramp  u_cap_tx0/1   u_cap_obs0/1  |
    | tx      |        |         alignment, capture          |
    |         |        |  observation port and FIFO strip    |
    +---------+--------+-------------------------------------+
    SW: clocks, resets   south: dac_* (west), obs_*, clk_obs (east)

11.3 SRAM placement
-------------------

Every SRAM has its pins on one vertical M4 edge, so it is placed R0 (pins
west) or MY (pins east) with the pin edge toward its logic, never rotated.
The placement script finds the SRAMs by master and instance name and computes
their positions from the core outline and from the chip's bump array
(integration notes, section 9). The bumps stand every 45 um from the die
origin, VDD on the origin and the rails alternating in rows and columns, each
with a 16 um pad. A column or row of bumps counts as full where its pads lie
wholly on the die, so that they meet whole M9 straps. On the release 1.1 die
the full columns and rows stand at 45, 90 and 135 um. The SRAMs that draw
most are placed against those pads:

* the capture row's top lies under the first full bump row, so its pads of
  both rails (VDD at 45 and 135 um, VSS at 90 um) lie on the four SRAMs, and
  the half pads of the south edge feed the opposite rail from below. The
  east capture SRAM is centred on the last full column,
* u_eq is centred on the last full column, halfway between its pads of the
  second and third full rows, which belong to opposite rails,
* u_ramp, which draws 4.2 mW from 88 um2, stands on the south edge centred
  between two half pads of opposite rails, the last such place west of the
  capture row.

x is on the site grid, and y on a 2.16 um grid from the core origin, which is
both 8 rows and 45 M4 tracks, so every pin lies on a track. The positions of
release 1.1 are given in the following table (lower-left corner, die
coordinates).

==============  =================  ======  ==================  ===============================
Instance        Macro              Orient  Lower left (um)     Rule
==============  =================  ======  ==================  ===============================
u_tbl1          fakeram_256x64     MY      2.160, 105.840      west and north edges
u_tbl0          fakeram_256x64     MY      2.160, 58.320       below u_tbl1, 4 um gap
u_cap_tx0       fakeram_256x64     MY      36.450, 12.960      capture row, tx pair
u_cap_tx1       fakeram_256x64     R0      71.172, 12.960      capture row, tx pair
u_cap_obs0      fakeram_256x64     MY      91.908, 12.960      capture row, observation pair
u_cap_obs1      fakeram_256x64     R0      126.630, 12.960     centred on the 135 um column
u_eq            fakeram7_128x64    R0      126.630, 101.520    135 um column, rows 90 and 135
u_ramp          fakeram7_64x28     R0      15.174, 2.160       south edge, between 0 and 45 um
==============  =================  ======  ==================  ===============================

The capture row stands on a strip of 10.8 um along the south edge, which
holds the observation port and FIFO, with the observation logic also east of
the row. Each pair faces its own channel, and the two pairs stand back to
back, 4 um apart (two halos). The table column faces the open tx and fit
area, so its buffers need no channel. In release 1.0 the capture row stood
flush with the east edge and u_eq on the east edge, both under bump pads cut
by the die's edge.

11.4 Halos and channels
-----------------------

Every SRAM has a 2 um halo, and rows are cut 2 um around it. A row piece
shorter than about 14 um beside a macro gets no tap, so each capture channel
keeps 14 um of rows between the two halos, 18 um in all. A fakeram input needs
about five hold buffers at every corner. A pair has 2 x 74 inputs (64 data, 8
address, write and chip enable), so 740 BUFx2 cells of 0.0729 um2 take 54 um2
of the 588 um2 of rows in its channel (9%). The rest holds the pair's read and
write registers (128 flops, 47 um2) and the capture multiplexers.

11.5 Pins
---------

Pins are placed by the pin placer within the edge stretches of the following
table, on M4 on the west and east edges and M5 on the north and south edges.

=================================================  ======  =============================
Ports                                              Edge    Stretch
=================================================  ======  =============================
sym_data, sym_valid, sym_ready                     west    below the table column
clk_core, clk_dac, clk_axi, rst_core_n,            south   first 10 um from the
rst_dac_n, rst_axi_n                                       south-west corner
dac_i, dac_q, dac_valid, dac_pa_en                 south   10 um to half the die width
obs_i, obs_q, obs_valid, clk_obs, rst_obs_n        south   east half
s_axi_*, irq                                       north   whole edge
scan_en, scan_in, scan_out                         east    whole edge
=================================================  ======  =============================

11.6 Regions
------------

No region guides are set. The placer treats every region as a fence,
suggested ones too, and a region around the fit array stopped global
placement at 137% utilization inside it. The regions therefore follow from
the SRAM and pin positions, and the clock trunk takes its lengths from the
placed sink centroids of section 8.2.

11.7 Routing
------------

Signals route on M2 to M7 (clock nets from M4), and the grid holds M8 and
M9. Global routing ends with no overflow. Its first pass leaves 1,328 tracks
of overflow on 1,031 edges, which its own iterations clear. The tightest area
is beside the west edge of u_cap_tx0 (84.4, 18.2 um) at 93% of what detailed
routing can fill. The placement estimate also ends at 0 on every layer. The
11 tracks near u_tbl0 quoted from it earlier were one of the router's
intermediate iterations, and the summary now reports the final total.

Detailed routing starts with 5,922 violations (mostly M2 spacing) and is
clean after its sixth iteration. Hold is then repaired on the extracted routes
with 8 ps in hand: the router read +7.7 ps, added 1,300 buffers and routed the
changed nets again, clean after three iterations. The figures are given in
the following table.

===================================  ===================================================
Figure                               Value
===================================  ===================================================
Global route overflow, final         0
Detailed route violations            0
Antenna violations                   0
Signal wire length                   410,429 um
Vias                                 678,446
Wire by layer, M2 to M7 (um)         63,211; 130,088; 85,753; 64,918; 46,733; 19,723
===================================  ===================================================

11.8 Timing and size by stage
-----------------------------

Timing is the func mode, with propagated clocks. After the tree the
parasitics are placement estimates. After routing they are extracted and read
as a SPEF for each corner. The figures of release 1.0's first full layout
are given in the following table (ps). Release 1.1's route stage read +13.3
ps of setup at SS and +15.7 ps of hold at FF with a 15 ps hold margin, and
its sign-off figures are in section 8.5 and the run records.

==============================  ==============  ==============
Figure                          After the tree  After routing
==============================  ==============  ==============
Setup WNS / TNS, SS             +18.7 / 0       +13.4 / 0
Hold WNS / TNS, SS              +27.1 / 0       +34.3 / 0
Setup WNS / TNS, FF             +334.0 / 0      +314.1 / 0
Hold WNS / TNS, FF              +10.0 / 0       +12.3 / 0
Cells (no taps or fill)         67,890          70,252
Utilization                     54.5%           55.1%
SLVT share                      8.7%            7.1%
Hold buffers added              2,900           2,437
==============================  ==============  ==============

Placement had 64,366 cells at 53.1% and +23.2 ps on clk_core at SS with ideal
clocks. The hold buffers after routing are those of global routing (1,137)
and of the repair on extracted routes (1,300). Most hold buffers sit before
SRAM inputs, which need about 50 ps of hold at every corner.

12. Power grid and IR drop
==========================

12.1 Current
------------

Static IR drop is limited to 2% of the 0.7 V supply on each rail, 14 mV. The
drop is analysed at the power of the workload run on the final netlist, with
each 256x64 SRAM carrying 4 mW and each smaller SRAM 2 mW on top of its own
Liberty power, because the sign-off command adds the specified figure to the
macro's Liberty power. The SRAMs therefore carry 43.3 mW in the analysis
rather than the 28 mW that the specification names, and the grid is designed
to the larger figure. These are the figures of 1.0 GHz, and the 1.1 GHz grade
takes 4.4 and 2.2 mW (section 19). The current of each rail is given in the following
table (workload run of release 1.1, run 16, with release 1.0's in the last
column).

==========================  ========  ==========  ============  ===============  ============
Load                        Power     Current     Area          Density          Release 1.0
                            (mW)      (mA)        (um2)         (W/mm2)          (mW)
==========================  ========  ==========  ============  ===============  ============
Logic                       16.2      23.2        22,437        0.72             18.5
SRAMs, Liberty              15.3      21.9                                       15.4
SRAMs, specified            28.0      40.0                                       28.0
SRAMs, all                  43.3      61.9        4,662         9.3              43.4
One 256x64 SRAM             6.1       8.8         702           8.7              6.1
Ramp SRAM (64x28)           4.2       5.9         88            47               4.2
Block                       59.5      85.1        27,100        2.2              61.9
==========================  ========  ==========  ============  ===============  ============

Nearly three quarters of the current is drawn by the SRAMs, and the ramp SRAM
draws 5.9 mA from 14.6 x 6.0 um at the south edge. The worst drop is
therefore at the SRAMs, and the smaller logic of release 1.1 changes the
current little.

12.2 Feed
---------

The block is fed from a bump array above it at a pitch of 45 um, both rails
alternating in rows and columns, with 16 um pads on the M9 straps
(Okenite-DPD integration notes, section 9). Each rail has one bump per
4,050 um2 of die, so a bump carries 12.7 mA at the average density of
release 1.1 and more over the SRAM rows. The SRAMs that draw most are placed
against the pads (section 11.3).

12.3 Drop budget
----------------

The 14 mV are shared out between the grid levels as given in the following
table. Each level is sized to its share in section 12.4. The budget was set
for release 1.0 from its current and holds for release 1.1, whose current
and bump pitch are the same and whose SRAMs stand against the pads. The
1.1 GHz grade splits it again, with the same total (section 19.10). The drop
of the placed design was solved before the outline was frozen (make
ir-placed, each cell at its master's mean power of release 1.0), and every
level was within its share, so the grid was kept.

==========================================  ========  =====================================
Level                                       Budget    Set by
==========================================  ========  =====================================
Bump feed, spreading through M9 and M8      6.0 mV    bump pitch, pad, M8 and M9 straps
M9, V8 and M8 under a fed strap             1.0 mV    V8 arrays, M8 straps
V7 to M5                                    4.0 mV    M5 to M7 straps, V5 to V7 arrays
V4 to V2 and the SRAM pins (M4 bars)        2.0 mV    V4 arrays on the SRAM bars
M2, V1 and M1 rails                         1.0 mV    rail length between via stacks
==========================================  ========  =====================================

12.4 Grid
---------

The grid runs from M1 rails to M9 straps. Signals stop at M7, and the M9
straps are the block's supply pins. The core grid is given in the following
table. VDD and VSS straps come in pairs, one spacing apart, repeated at the
pitch.

=====  ==========  ===========  =============  ===========  ============
Layer  Direction   Width (um)   Spacing (um)   Pitch (um)   Offset (um)
=====  ==========  ===========  =============  ===========  ============
M1     horizontal  0.018        rails          0.54         0
M2     horizontal  0.018        rails          0.54         0
M5     vertical    0.120        0.072          5.40         0.300
M6     horizontal  0.288        0.096          5.40         0.513
M7     vertical    0.544        0.544          10.80        1.000
M8     horizontal  1.600        1.100          5.40         1.000
M9     vertical    1.600        1.100          5.40         1.000
=====  ==========  ===========  =============  ===========  ============

Each SRAM and 1 um around it get a grid of their own, given in the following
table, in place of the core's M5 to M7 straps. Release 2.0 halves the M5
pitch from 2.16 to 1.08 um (section 19.10).

=====  ==========  ===========  =============  ===========  ============
Layer  Direction   Width (um)   Spacing (um)   Pitch (um)   Offset (um)
=====  ==========  ===========  =============  ===========  ============
M5     vertical    0.216        0.324          1.08         0.300
M6     horizontal  0.288        0.792          2.16         0.300
M7     vertical    0.544        2.156          5.40         0.600
=====  ==========  ===========  =============  ===========  ============

The core layers are joined M1-M2, M2-M5, M5-M6, M6-M7, M7-M8 and M8-M9, and
the SRAM grid M4-M5, M5-M6, M6-M7 and M7-M8. The cuts between M6 and M7 are
spread to a pitch of 0.34 x 0.08 um and those between M8 and M9 to 0.114 um,
because the default via arrays break the via spacing rules. The SRAM grid
stops 1 um from the macro, half its placement halo, so that the core straps
still reach the first row rail beside it. The sizes follow from the budget
as below. Sheet resistances are the kit's (0.401 ohm per square on M7 to M9,
0.38 on M6, 0.463 on M5) and vias 8.2 ohm (V6, V7) to 11.8 ohm (V4, V5) a cut.

* Bump feed. A rail's M8 and M9 straps at width w and pitch p act as a sheet
  of 0.401 p / w ohm per square. Fed from a pad of equivalent radius
  r1 = 9.0 um into a cell of r2 = sqrt(4,050 / pi) = 35.9 um, the sheet drops
  I Rs / (2 pi) (ln(r2 / r1) - 1/2) = 12.2 mA x Rs x 0.141. With the earlier
  1.6 um straps at 21.6 um (Rs = 5.4, or 2.9 with M5 to M7 alongside) this
  is 5.0 mV at the average density, and the SRAM rows draw four times it. At
  5.4 um (Rs = 1.35, 1.1 with M5 to M7) it is 1.9 mV, which leaves room for
  the SRAM rows within 6 mV. The pitch also puts three straps of each net
  under every 16 um pad, where at 21.6 um a pad met one strap or none.
  M8 and M9 carry only the grid, and the 1.1 um spacing keeps to the rule for
  straps wider than 1 um.
* M9, V8 and M8. Each M8 and M9 strap crossing of a rail carries 0.114 um
  pitched V8 arrays (196 cuts) for 29 um2 of die, about 0.1 mA.
* V7 to M5 over logic. An M7 strap between M8 crossings 5.4 um apart carries
  2.3e-5 A/um over 0.74 ohm/um, 0.1 mV, and M6 and M5 segments 0.2 mV each.
  Over the SRAMs the core straps left the ramp SRAM three 0.12 um M5 straps
  and one M6 strap, about 2 mA through each M5 strap and V5 array. The SRAM
  grid meets every SRAM bar every 2.16 um on M5 (7 straps a rail over the
  ramp SRAM), gathers M5 every 2.16 um on M6, and takes M6 to M8 on M7 every
  5.4 um, so the ramp SRAM's 5.9 mA leave through 21 V5, 9 V6 and 3 V7 arrays
  of each rail.
* SRAM pins. Each crossing of an SRAM M5 strap with a 0.096 um M4 bar gets a
  V4 array. The ramp SRAM has 9 bars a rail, so 63 arrays carry 0.1 mA each.
* Rails. Each rail reaches M5 every 5.4 um through a V2-V3-V4 stack (46 ohm),
  which serves 1.5 um2 of logic, about 3 uA or 0.14 mV, and a rail segment
  between stacks drops i R L^2 / 8 = 0.1 mV.

12.5 Measured split
-------------------

The worst drop of each rail was solved again with the level's resistance
made ideal, from the top down (make ir-levels, with the instance power of the
sign-off run's power check), so that each level's share is the fall of the
drop at the worst pin. The first solve of each case equals the sign-off
command's figure. The split is given in the following table for release 1.1
(run 16), for release 1.0 (run 12) and for the earlier grid of release 1.0's
first layout with its nine feed points a rail (run 11), all at the ramp SRAM,
which holds the worst pin of every case (mV). The drop maps of run 16 are
runs/images/drop_run16_VDD.png and drop_run16_VSS.png.

==========================================  =============  =============  =============  =============  =============  =============
Level                                       Run 11, VDD    Run 11, VSS    Run 12, VDD    Run 12, VSS    Run 16, VDD    Run 16, VSS
==========================================  =============  =============  =============  =============  =============  =============
Bump feed, spreading through M9 and M8      16.71          71.88          5.60           3.71           4.98           5.56
M9, V8 and M8 under a fed strap             1.80           0.66           0.62           0.34           0.52           0.31
V7 to M5                                    10.53          9.59           3.35           3.17           3.36           3.18
V4 to V2 and the SRAM pins (M4 bars)        5.80           5.47           1.85           1.83           1.85           1.84
M2, V1 and M1 rails                         0.00           0.00           0.00           0.00           0.00           0.00
Worst drop                                  34.84 (4.98%)  87.61 (12.5%)  11.42 (1.63%)  9.05 (1.29%)   10.72 (1.53%)  10.89 (1.56%)
==========================================  =============  =============  =============  =============  =============  =============

Every level is within its budget at the worst pin. In release 1.1 the ramp
SRAM stands between the half pads of VDD at the origin and VSS at 45 um on
the south edge, so the two rails' feed shares moved toward each other (4.98
and 5.56 mV against 5.60 and 3.71 mV). The worst standard cell pin drops 5.09
mV on VDD (2.56 mV bump feed, 0.82 mV V7 to M5, 0.52 mV stacks, 1.16 mV
rails) at a buffer of the clk_core tree, and 6.66 mV on VSS at the clk_axi
root buffer in the south-west corner. A clock buffer's own current on its
rail segment exceeds the 0.1 mV estimated for average logic, so the rails
exceed their share there while the total stays at half the limit. The
earlier grid with the bump feed read 35.28 mV on VDD and 25.62 mV on VSS, so
the feed alone would not have closed the drop.

13. Threshold voltages
======================

SLVT cells may make up at most 35% of the cells. Synthesis reads the LVT, RVT
and SLVT libraries with LVT first, and the flops are held to LVT, which the
scan swap keeps. SLVT is meant for the clock trunk, the regional roots and the
paths that need it. The first placement had 30.2% LVT, 60.6% RVT and 9.2% SLVT
cells.

14. Timing plan and constraints
===============================

14.1 Clocks and variation
-------------------------

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The clocks
of the functional mode at release 1.4's 1.0 GHz are given in the following
table (times in ps). The constraints of release 2.0 hold the 1.1 GHz grade,
derived in section 19, and its budgets and bounds follow the rules of this
section.

========  ======  ===========  ==========  ==============================
Clock     Period  Setup unc.   Hold unc.   Relation
========  ======  ===========  ==========  ==============================
clk_core  1000    30           8           reference
clk_axi   2000    60           8           1:2, timed with clk_core
clk_dac   4000    120          8           1:4, timed with clk_core
clk_obs   4000    120          8           asynchronous, bounded paths
========  ======  ===========  ==========  ==============================

The uncertainty of the capturing clock applies between two clocks, so a
clk_core to clk_dac transfer has 1000 - 120 ps. The gates' enable checks are
inferred from the library and timed like any other setup and hold check. Every
cell and net delay is derated by 5% early and late. The SRAMs have a typical
view only, so their delays are derated by 10%.

From release 1.1 the flow repairs hold to 15 ps at every stage, after the
tree, on the global routes and on the extracted routes. The chip times the
block flat, and hold inside a block reads 4 to 6 ps worse there than in the
block alone. Release 1.0 repaired to 10 ps (8 ps on the extracted routes) and
held +7.4 ps at its AXI address inputs, which left too little for the chip.

14.2 Port budgets
-----------------

Each port budget is an external delay against the clock of its interface,
counted from the mean clock arrival at that clock's registers. Every port is
driven by BUFx2_ASAP7_75t_R and loaded with 4 fF. Release 1.4's budgets at
1.0 GHz are given in the following table, with the time left inside the block
(period less the budget and the setup uncertainty). Each budget is a share of
its clock's period, which the grade keeps (section 19).

=====================  =============  ==========  ====  ====  ======
Interface              Ports          Clock       Max   Min   Inside
=====================  =============  ==========  ====  ====  ======
Framer, west           sym_*          clk_core    450   0     520
Converter, south       dac_*          clk_dac     1600  -300  2280
Observation, south     obs_*          clk_obs     2000  0     1880
Configuration, north   s_axi_*, irq   clk_axi     900   0     1040
Scan, shift only       scan_*         chain's     3000  0     6700
=====================  =============  ==========  ====  ====  ======

The converter holds its data 300 ps after its clock edge, so every dac_* path
must take at least 308 ps from the mean clk_dac arrival to the pin at the fast
corner, which hold repair pads. Before the tree is built the budgets count
from the ideal edge. Once it is built the constraints are read again with a
reference pin nearest the mean arrival at every corner.

14.3 Crossings and resets
-------------------------

Every path between clk_obs and the three synthesizer clocks is a crossing, and
no other crossing exists. These paths are bounded at one core period with
clock latency ignored, in both directions, and their hold
checks are removed. The four bits of the Gray pointer then reach their
synchronizer within one sampling window, a quarter of the write period, and
a FIFO word, which is read only after its pointer has passed two clk_core
flops, is stable when it is read. The crossings are listed in the following
table.

=====================================  ==============  ===========  ================
Signal                                 From            To           Scheme
=====================================  ==============  ===========  ================
FIFO write pointer, Gray code          clk_obs         clk_core     two-flop sync
FIFO words                             clk_obs         clk_core     qualified
Write-side flush request               clk_obs         clk_core     two-flop sync
Read-side flush request, acknowledge   clk_core        clk_obs      two-flop sync
Write-side acknowledge                 clk_obs         clk_core     two-flop sync
Observation reset view                 clk_obs         clk_axi      two-flop sync
=====================================  ==============  ===========  ================

The reset inputs are asynchronous and reach only their synchronizers. Their
paths are bounded at one core period and their hold checks removed, because a
synchronizer samples both the assertion and the release through two flops.
The ready flops' asynchronous clears come from the synchronized resets, and
are timed as recovery and removal within their clock.

14.4 Modes and exceptions
-------------------------

The differences between the modes are listed in the following table.

=======================  ====================================  ====================================
Item                     func                                  shift
=======================  ====================================  ====================================
Clocks                   as in sections 14.1 and 19            all four at 10000 ps, rising at 0
Setup, hold uncertainty  3% of the period, 8 ps                300 ps, 8 ps
scan_en                  0 by case analysis                    1 by case analysis
Regional gates           follow their enable registers         pass the clock
Functional port budgets  as in section 14.2                    none, paths cut
Scan port budgets        scan_in held at 0, scan_out constant  3000 ps against the chain's clock
                         by the case analysis on scan_en
clk_obs crossings        one core period, no hold              one core period, no hold
Resets                   one core period, no hold              one core period, no hold
=======================  ====================================  ====================================

In shift the tester holds the functional inputs still and ignores the
functional outputs, so every path through them is cut. The shift constraints
find the clock of each chain by tracing from its scan_in and scan_out ports to
its first and last flops and back to a clock port. Every exception is listed
in the following table, and each has its reason beside it in the constraints.

====  =====================================================  ===========  ======================================
No.   Exception                                              Modes        Reason
====  =====================================================  ===========  ======================================
1     case analysis 0 on scan_en                             func         scan shift off
2     case analysis 1 on scan_en                             shift        scan shift on, gates pass the clock
3     case analysis 0 on scan_in                             func         held low by the chip
4     none on scan_out, held at 0 by the case analysis on    func         ANDed with scan_en
      scan_en
5     false paths from and to the functional ports           shift        held and ignored by the tester
6     max delay of one core period between clk_obs and the   func, shift  crossing bound
      others
7     hold false path between clk_obs and the others         func, shift  no hold between asynchronous clocks
8     max delay of one core period from the reset inputs     func, shift  asynchronous inputs
9     hold false path from the reset inputs                  func, shift  both edges sampled by synchronizers
====  =====================================================  ===========  ======================================

14.5 Binding paths
------------------

Long paths are cut in the RTL. Every 16 x 16 multiplier takes two stages,
every 44-bit accumulator add one cycle, SRAM outputs are registered in the
reading unit before any arithmetic, and every port is registered at the pin.
The paths known to bind are given in the following table.

==============================  ==============================================================
Path                            Plan
==============================  ==============================================================
Capture SRAM to fit             SRAM output register, feed pipeline, two-stage multiplier,
accumulator                     then the accumulator loop local to its column
Fit feed weights                up to 27 logic levels at placement, +33.9 ps worst slack
Gate enable to ICG              enable register beside the gate, setup budget of sections 8.3
                                and 19
sym_* port                      input and output registers beside the west pins
clk_core to clk_dac, clk_axi    one-cycle paths of one core period, trees within 80 ps
clk_obs to clk_core             Gray pointer through two flops, words qualified, bound of one
                                core period
Ready outputs                   asynchronous-clear flops beside the pins
==============================  ==============================================================

At the first placement, with ideal clocks and the 5% derates, the worst
clk_core setup slack was +33.9 ps. The worst paths stay inside one unit
(delay search, fit feed and fit columns) and run through 22 to 27 logic
levels. That slack is all that remains for the tree's skew and for routing.
In release 1.1 the fit feed's T3 stage sums the two halves of each tap
product and rounds in one cycle (section 15.4), and its sign-off slack is
+32.3 ps at SS, while the interpolator's products bind at +26.1 ps.

15. Size and the number of fit columns
======================================

The first synthesis counted the placed cells of each unit, given in the
following table at C = 3 against the plan's estimate at C = 4.

==============================================  ===========  ======================
Unit                                            Placed       Estimate
==============================================  ===========  ======================
Transmit path                                   7,405        8,000
Capture and FIFO                                4,252        1,500
Delay search                                    6,052        4,000
Fit feed                                        13,673       8,000
Fit array, 3 columns                            13,557       21,200 at 4 columns
Solver and refresh                              12,855       3,000
Configuration                                   1,533        2,500
Control, gates, synchronizers, scan_en tree     1,813        1,000
Ports, ties and buffers at the top              3,012        not estimated
Total                                           64,152       49,200 before buffering
==============================================  ===========  ======================

A column costs about 5,800 placed cells, so 4 columns would place about 70,000
cells and 5 about 76,000. C is set to the value that places nearest 50,000
cells, which is 3, the smallest in range. The round budget of section 7.5
holds at C = 3. The fit feed and the solver are the largest departures from
the estimate, and the block is 28% above the planned size. After the area
recovery of release 1.1 the fit feed places 12,796 cells and the solver with
the refresh 8,463, and the block places 58,973 cells before the tree and
repair (sections 15.1 to 15.4).

15.1 Fit feed and solver side
-----------------------------

Release 1.0 synthesizes the fit feed and the solver side (solver_seq,
solver_rsqrt, refresh_seq) to 25,844 cells and 3,845.5 um2, of which 5,539
flops take 1,616.1 um2. That is 45% of the standard-cell area outside the SRAM
wrappers and more than the three fit columns (1,856.5 um2). The figures come
from the synthesis of commit 9fd6584, as printed by ``scripts/area_breakdown.py``
from the synthesis reports, and are given in the following table.

============  ========  ==========  ======  =========  ====================
Unit          Cells     Area (um2)  Flops   Flop area  Plan (placed cells)
============  ========  ==========  ======  =========  ====================
fit_feed      13,571    2,026.9     2,565   748.9      8,000
solver_seq    9,053     1,369.0     2,340   682.4      3,000 with the two
solver_rsqrt  1,735     233.9       258     75.2       below
refresh_seq   1,485     215.6       376     109.7
Total         25,844    3,845.5     5,539   1,616.1    11,000
============  ========  ==========  ======  =========  ====================

The fit feed's flops are grouped by purpose in the following table. The feed
produces one slot every cycle through 24 stages. Its multipliers are split in
a low and a high half, each registered, and summed in the next stage.

=========================================  =====  =============================================
Group                                      Flops  What the plan assumed, and the difference
=========================================  =====  =============================================
Normalized sample yn, 12 copies            384    yn waits for its own weight (4 stages), for the
                                                  +1 tap (4 slots) and for the tap products (3)
Slot index, 20 copies                      200    one counter; the pipeline never stalls, so a
                                                  single counter at the tail gives the same index
Transmitted sample, 5 copies               160    the sample is read 11 slots behind the observed
                                                  one and still waits 4 stages at the tail
h y partial products and result            274    4 real products, each split in two halves
Power partial products and power           130    2 squares, each split as a full product
Segment, offset and weight                 77     a 17 x 17 product whose factor is one of three
                                                  constants
Weight and segment delay line              153    needed: three taps 4 slots apart
Tap products (T1)                          300    6 products yn x weight, split in halves
Tap sums (T2)                              232    a stage that only adds the two halves
Basis values (T3)                          198    needed
Array operands and flags                   196    needed (registered at the region boundary)
Sequence, selection, gain peak, flags      229    needed
=========================================  =====  =============================================

The feed holds 13 full products at 16 x 16 bits or less, built as 26 half
products (h y: 4 x (16 x 9 + 16 x 8), squares: 2 x (16 x 9 + 16 x 8), weight:
17 x 9 + 17 x 8, taps: 6 x (16 x 9 + 16 x 8)), and 1,730 full-adder cells
(353 um2). Every split product adds a 34-bit or 32-bit adder and 17 flops over
a single product. The model's formats (section 6.1) need none of the operands
wider: the h y sum is rounded from 34 bits to 23, and the basis values are
saturated to 16 bits from 32.

The solver side's flops are grouped in the following table.

=========================================  =====  =============================================
Group                                      Flops  What the plan assumed, and the difference
=========================================  =====  =============================================
Column cache, 11 x 32 bits                 352    none: the cached words (column i of U' and the
                                                  coefficients) are already in u_eq
Write queue, 4 x 71 bits, and port         436    one pending write: every element leaves a free
                                                  port cycle
Gain pass sums and results                 434    the four sums once; gain and norm are held
                                                  twice, and two 44-bit squares are kept where a
                                                  compare bit and 16 bits are used
Divider operands                           90     the divider loads its own registers at start
Read preparation                           331    five shifted copies of one SRAM word (load,
                                                  lift, drop, entry, cache), of which one is used
Array results at the boundary              170    needed
Reduction shifter                          107    53-bit values of which 33 bits and two
                                                  overflow bits are used
Lane outputs to the array                  202    needed
Shifts, preload, row scale, sequence       218    needed
Refresh sequence and operands              376    its operands are registered twice, in
                                                  refresh_seq and again in sv_a and sv_b
Divider and square root                    258    needed, 59-bit divisor for 44-bit operands
=========================================  =====  =============================================

The solver side has no multiplier, as planned: every product goes through the
array. Its logic is mostly multiplexers (1,562 AO32 cells in solver_seq), of
which the cache's 11-to-1 word select, the queue's 4-to-1 select and the five
shifters of the read preparation are the largest.

15.2 Other departures
---------------------

The next departures from the estimate are given in the following table, with
the cause read from the RTL. They are not changed in release 1.1.

=================  ======  ========  =================================================
Unit               Placed  Estimate  Cause and what would remove it
=================  ======  ========  =================================================
Capture and FIFO   4,252   1,500     the observation FIFO holds 16 x 28 bits (448
                                     flops), where 8 entries cover the crossing, and the
                                     capture keeps even and odd words of both streams
                                     (128 flops) to write 64-bit words
Delay search       6,052   4,000     the window of 96 flops and 8 x 2 x 52-bit sums and
                                     accumulators (344 flops) of the 8 lags in flight
SRAM wrappers      270 to  none      each wrapper repeats the window logic (64-bit word,
                   365               phase, error) in 68 flops; a shared window would
                   cells             serve all eight, since one window access runs at a
                                     time
=================  ======  ========  =================================================

15.3 Area recovery
------------------

Release 1.1 recovers area in the fit feed and the solver side without
changing what is seen at the ports: the testbench passes bit for bit, the
block still outputs a sample every 4.0 core cycles, the first symbol still
takes 20 cycles, and the register map and round codes stay. FIT_COLUMNS stays
3. The target is 2,500 um2 for the four units together at synthesis, with the
release 1.0 synthesis settings. The changes are given in the following table
with their expected gains, estimated from the flop counts above at 0.29 um2 a
flop and from the size of the removed logic.

====  ======================================================  ==========  ============
Item  Change                                                  Flops       Est. (um2)
====  ======================================================  ==========  ============
F1    One slot counter at the line centre for the early and   -190        -55
      late masks, the pass turn and the first and last flags
F2    The transmitted sample is read 15 slots behind the      -128        -37
      observed one and goes from F1 to the operand select
F4    Single-stage squares and weight (one operand of 9       -56         -30
      bits or less, or a constant); T1 and h y stay split
S1    Column cache removed: each operation reads its second   -352        -140
      operand from u_eq
S2    Write queue of one entry, written in a free cycle       -290        -100
S3    Gain results held once, the squares reduced to the      -190        -65
      used bits, the divider loaded from the sums
S4    One shifted copy of the returned word in the read       -160        -60
      preparation
S5    Refresh operands registered once                        -134        -45
====  ======================================================  ==========  ============

The review of this plan (Okenite-DPD design review, section 4) dropped F3
(three-product h y), which needs 17-bit sums and saves about 9 flops, and
limited F4 to products that cannot bind, since the half products of T1, h y
and the fit columns are the block's worst setup paths at +25 to +28 ps. The
items sum to about 530 um2, so the table alone leaves about 3,300 um2 and
misses the target by about 800 um2. The largest remaining parts are the
feed's twelve products at one a cycle, which the array cannot take over
because it is busy on every cycle of a pass, and the solver's sequencing
multiplexers. Further steps are taken in the order of their measured gain
and recorded in section 15.4.

The solver's cycle count grows with S1. In row i the element operations read
two words instead of one, so it takes (12 - i)(2i + 2) cycles against
(12 - i)(i + 2), 286 more over the 12 rows. The cache fill is dropped (66
cycles fewer), the back substitution reads each coefficient back (66 more),
and one slot without a read lets the previous row's coefficient reach the
SRAM first (11 more). The solve stage is expected to grow from 1,802 to
about 2,099 cycles and the refresh to shorten by about 25, well within the
1,000 cycles that the two stages together may grow. The round budget of section 7.5
is derived again from the measured figures.

Solver state may use only u_eq words 102 to 127, since words 0 to 101 are
compared with the model after every round and after each cut round. The
changes above need no state there: the cached words are read where they
already stand (words 0 to 89 for U' and 90 to 101 for the coefficients).

15.4 Attempts and measured gains
--------------------------------

The recovery was made in three attempts, each a different kind of change,
and each step was measured by a synthesis with the release 1.0 settings. The
gains of the three attempts are given in the following table, each from
the synthesis before and after the step, for the unit that changed. A
synthesis resizes the whole block against its clock, so a unit that did not
change moves by up to 25 um2 between runs, and the gains do not add up
exactly to the last line.

====  ===========================================================  ============  ==========  =====
Step  Change                                                       Unit          Area (um2)  Flops
====  ===========================================================  ============  ==========  =====
      Release 1.0                                                                3,845.5     5,539
F1    One slot counter at the line centre                          fit_feed      -70.5       -182
F2    Transmitted sample read 15 slots behind, taken from F1       fit_feed      -47.6       -128
F5    Squares in byte halves, weight as one constant product       fit_feed      -79.3       -88
S1    Column cache removed, both operands read from u_eq           solver_seq    -220.3      -383
S2    One write entry, written in the next free slot               solver_seq    -143.2      -290
S3    Gain results held once, divider operands selected at start   solver_seq    -88.3       -220
S4    One shifted copy of the first operand                        solver_seq    -66.9       -130
S5    Refresh operands registered once                             solver side   -48.7       -134
T2    Basis sums folded into T3, T2 removed, read 14 slots behind  fit_feed      -64.4       -268
W1    Reduction register cut from 53 to 34 bits a component        solver_seq    -11.4       -38
W2    Square-root trial bit decoded from the step count            solver_rsqrt  -21.3       -32
W3    Divider subtractor of 45 bits against a fixed divisor        solver_rsqrt  -16.9       -13
W4    Refresh read pipeline carries the step, not the operands     refresh_seq   -16.0       -48
W5    Each dot product's preload sent as a product with zero       solver_seq    -38.5       -68
      Attempts 1 and 2, one synthesis of main, W5 aside                          2,980.4     3,585
A3    Gain sums read from the array, obs_energy held               solver_seq    -60.8       -131
      Frozen RTL, commit 7bc0968                                                 2,869.7     3,386
====  ===========================================================  ============  ==========  =====

Attempt 1 (F1 to S5) is the reviewed plan of section 15.3. Attempt 2 (T2 and
W1 to W5) removes a pipeline stage and narrows or moves registers that the
first attempt left. T2 was judged on the layout, since its synthesis
estimate had no margin: at placement with ideal clocks the T3 sums read
-4.8 ps, and after the tree's repair and routing the block met +20.1 ps at
SS. The solve stage measured 2,063 cycles and the refresh 749 (start pulse
to done pulse at the solver's ports, one cycle less than the figures of
section 7.5 count).

Attempt 3 keeps the gain pass sums where the array already holds them. The
review of the proposal (Okenite-DPD design review, section 5) showed that
u_eq words 102 to 127 cannot hold them, since a round leaves those words
unchanged for software. Column 0 of the array still shows corr on r0 from the
fifth cycle after the pass ends, and column 1 shows Ex on r1_re, until the
gain square uses them. The divisions read them there and start once the
unload has ended, which costs no cycle at C = 3, and only obs_energy keeps a
register. solver_seq went from 789.1 to 728.3 um2 and from 1,211 to 1,080
flops, and the gain pass keeps its 1,153 cycles at the solver's ports.

The four units reached 2,869.7 um2 in the synthesis of the frozen RTL
(commit 7bc0968), 975.8 um2 (25%) below release 1.0 and 369.7 um2 above the
target, which three different attempts have missed. The RTL is frozen at
that netlist. What remains is mostly the feed's twelve products at one a
cycle (1,448 full-adder cells, 295.6 um2) and its 1,899 operand, basis,
half-product and sample flops, and the solver's boundary registers toward
the array (368 flops).

16. Changes from the plan
=========================

The design departs from the architecture plan in the points below. Each was
made to fix a fault found in review or in the units' own simulations, or
follows from the first synthesis and placement.

* A fixed diagonal load is added to R before the Cholesky, because the
  segment functions of a tap sum to 1 and R has rank 10 (section 6.6).
* R is equilibrated by powers of two in the solver, so that the load and the
  16-bit solver entries are relative to each column's energy.
* The symbol input and sym_ready are clocked ungated, and a first word is
  held until the tx gate is open, because a word taken with the gate closed
  was lost. The tx gate stays open from the refresh's start until the swap.
* The AXI readies are cleared by the synchronized rst_axi_n only, and a core
  reset is synchronized into clk_axi, where core window accesses are answered
  SLVERR. A core reset had left the interconnect waiting for ever.
* Synchronous-reset flops take a reset whose assertion also passes two flops,
  because a raw reset reached their D inputs anywhere in the cycle.
* The gain pass runs over all 1,024 samples, not 512, and records the peak
  power, and the exponent also counts the largest segment weight at that
  peak, because a quiet start of the capture made the exponent too small. The
  gain pass takes 1,155 cycles after a delay search of 4,143, against 4,608
  planned for both.
* An underrun ends the burst with ring code 3 and a ramp-down, and later
  words are discarded until a burst start. The same holds after a converter
  reset aborts a burst.
* The observed lane value is bits 13:6 of the 14-bit sample, its top eight
  bits, so that the delay search uses the observation's whole range.
* The core window handshake between clk_axi and clk_core is a level request
  and acknowledge, not a toggle, so that rst_axi_n alone cannot make a
  spurious request.
* Events reach clk_axi as pulses held for two core cycles, because a single
  core cycle can fall between two clk_axi edges.
* The hardware port of an SRAM never waits. Window accesses use its idle
  cycles, where the plan let a table read wait one cycle for a window write.
* The block placed 64,152 cells at C = 3 in its first synthesis (58,973 in
  release 1.1), against about 50,000 planned, and C is 3, not 4. The round
  then took 43,001 cycles plus the trigger wait (43,235 in release 1.1).
* Release 1.0's core was 182.358 um x 152.820 um, against 163 um x 136 um,
  because its cells took 9,827 um2 at scan size against 6,800 um2
  estimated. Release 1.1's is 175.554 um x 146.340 um for 8,696 um2
  (section 11.1).
* The grid repeats each rail's M8 and M9 straps at 5.4 um, not 21.6 um, and
  every SRAM has its own M5 to M7 straps, because the plan's grid dropped
  34.8 mV on VDD and 87.6 mV on VSS at the ramp SRAM (section 12).
* No region guides are used, because the placer treats every region as a
  fence.
* The clk_core chains hold 879 or 880 flops each, against about 600 planned,
  because the design has more flops than planned and the other three clocks
  take three of the 16 chains.
* The tree builder places the trunk's buffers itself, and the trunk is marked,
  ruled and held to M6 and M7 after the tree is built. The stock tree with the
  gates moved to their sink centroids and a 40 ps skew bound meets the targets
  with margin. The trunk reaches the gates at 91 to 122 ps nominal at SS
  (plan: 150 ps), and the whole tree arrives at 225 to 252 ps (plan: 315 ps).
  The tree builder moved the capture, fit and solve gates up to 12 um from
  their centroids, and their enable registers stand 2 to 22 um from them,
  not beside them.
* The SRAM clock pins were not taken off before the tree was built, since
  this tree builder put them on their regions' trees without it.
* Code 9 cannot be reached by any capture that the gain pass measured, since
  the exponent bound holds for it. It is still reached when software
  overwrites the capture after the gain pass, and the testbench does so.
* Release 1.1 recovers 975.8 um2 of the fit feed and the solver side
  (section 15.4). The feed keeps one slot counter instead of 20 index
  copies, reads the transmitted sample 14 slots behind the observed one and
  has no T2 stage. The solver reads both operands of a product from u_eq
  instead of a column cache, writes through one entry instead of four, and
  takes the gain pass sums from the array. The solve takes 2,064 cycles and
  the refresh 750, against 1,802 and 775.
* The release 1.1 outline is 179.874 x 150.660 um, frozen on that netlist,
  and the SRAMs that draw most are placed against the chip's bump array
  (section 11.3).
* From release 1.1 hold is repaired to 15 ps, and the post-tree repair also
  times each scan input in shift, where its budget is the mean clock
  arrival, because a chain whose first flop is clocked late missed shift
  hold at FF by 11.8 ps.

17. Engineering change orders
=============================

17.1 Release 1.2: RESULT_PEAK
-----------------------------

Release 1.2 adds the read-only register RESULT_PEAK at 0x0050, which holds the
peak metric M of the last round's delay search (section 5.4) in bits 29:0
(interface specification, sections 7.1 and 7.6). Software sets ENERGY_FLOOR
from it. Release 1.1's outline, pins and placement are in the chip's
floorplan, so the register is added as a change order on release 1.1's routed
database. Release 1.1's RTL, constraints and scripts stay as they are, and
make rebuilds its database, which is compared with a committed digest of the
release's layout before the change runs. The RTL and test changes are patches
in eco/ that make applies to a copy under build/eco. The files of this
section named under eco/ are those of commit ac77be2. From release 1.3 the
patches are in the sources and the change's scripts are no longer built.

Release 1.1 has no spare cells. The change therefore places new cells in the
free sites, after their fill is taken out, and changes base layers. It moves
and removes no cell of release 1.1.

17.2 Held value
---------------

The delay search keeps its best metric in best_metric (30 bits, u_align_corr,
on the gated capture clock). It rises during the search and was cleared
whenever the search state is idle, which is two cycles after the search ends,
because the capture gate stays open through the gain pass and the fit. Two
ways of holding the peak were costed on release 1.1's netlist, as the
following table shows.

=============================  ===================  ======================
Cost                           30-bit copy          best_metric held, flag
=============================  ===================  ======================
New flops (clock sinks, scan)  31                   1
Gates at the flops             30                   3
Gates of the read path         about 64             about 64
New clk_core paths             30 (search to copy)  1 (flag)
Cells in all, before hold      about 125            84
=============================  ===================  ======================

The second way is chosen. best_metric and best_index are cleared as a search
starts (state idle while search_run is high) rather than whenever idle, so
best_metric still holds the peak after the search. The search itself is
unchanged, since the clear still comes in the cycle before the first group.
A flag res_peak_valid in clk_core is loaded and cleared exactly with
RESULT_DELAY (cleared by reset and an accepted start, set by the search's
result in stage 2), and the register reads {2'b0, best_metric} while the flag
is set and 0 otherwise. The read path is the one of the other results, from
clk_core into the clk_axi read data.

17.3 RTL difference
-------------------

The RTL patch (eco/rtl.patch) changes five files, as listed in the following
table.

=============  ===============================================================
File           Change
=============  ===============================================================
cfg_axi.v      word address 20 decodes as a register (was DECERR)
cfg_regs.v     input res_peak, read mux word 20 gives {2'b0, res_peak}
align_corr.v   best_metric and best_index cleared on reset, or idle while
               search_run is high, output search_peak = best_metric
train_ctrl.v   res_peak_valid, res_peak = res_peak_valid ? search_peak : 0
okenite_dpd.v  search_peak and res_peak wired between the units
=============  ===============================================================

A write to 0x0050 becomes a register write that no register decodes, so it is
ignored and answered OKAY. cfg_regs decodes every write by the whole 5-bit
word address.

17.4 Netlist difference
-----------------------

The change is made by hand on release 1.1's final netlist (eco/eco.tcl). Each
register is found by its RTL name. The gates that the change joins are found
from there by their function, and the script stops if a gate is not the one
expected. In the following table, C is a read waiting at 0x0050 (ar_held,
rvalid and read_on_path low, no AXI reset, address bits 15:2 equal to 0x0014)
and W the same for a write. Flops have only QN, so the decodes take QN.

==============  ========================================  =====  ============
Group           Function                                  Cells  Placed near
==============  ========================================  =====  ============
Peak clear      clear_n = (not idle or not search_run)    2      u_align_corr
                and not reset (OA21), and its inverse,
                into the AO332 hold select (A1, B1, C1)
                and the AO21 load select (B)
Flag            res_peak_valid (SDFHx1) with              2      u_train_ctrl
                D = OAI21(QN, enable, not load) on the
                enable and not load nets of RESULT_DELAY
Read decode     C from ar_addr QN, ar_held, rvalid,       7      u_cfg_axi
                read_on_path and the AXI reset (five
                AND4, NOR3, INV)
Read response   rresp[1:0] D = old D and not C (AND2)     2      u_cfg_axi
Read data       peak_off = not C or not valid (OR2),      61     see below
                rdata[i] D = old D or (not peak_off and
                best_metric[i]) (NOR2, OR2), i = 0 to 29
Write decode    W from aw_addr QN, aw_held, w_held,       8      u_cfg_axi
                bvalid, write_on_path and the AXI reset
                (four AND4, AND5, two NOR2, INV)
Write response  bresp[1:0] D = old D and not W (AND2)     2      u_cfg_axi
Total                                                     84
==============  ========================================  =====  ============

The read data's NOR2 gates and peak_off stand beside best_metric and the
flag, between u_align_corr and u_train_ctrl, and the OR2 gates beside the
read data flops, so the 30 long wires run from the NOR2 gates to the OR2
gates. Under C release 1.1 wrote DECERR and data 0 into the read response, and under
W DECERR into the write response. The new terms change exactly those cases,
so the old D nets need no other change. Equivalence proves the edited netlist
against the synthesis of the patched RTL, register by register.

17.5 Placement, clock and scan
------------------------------

The start cells are set FIRM, every fill and decap cell is taken out, and
each new cell is put at the mean of the cells on its nets and legalized into
the nearest free sites. The start cells stay FIRM through routing and the
routed repair, so a repair can resize a start cell only in its own site, and
are released before fill and decap are laid again. Global routing is
incremental, and every net whose pins changed loses its wires and is routed
again.

res_peak_valid joins the leaf net that clocks RESULT_DELAY's flops
(clknet_leaf_13_clk_core, ungated clk_core), so its insertion delay and skew
are those of RESULT_DELAY. Its scan connection goes into one chain: the flag
follows the nearest flop of a 713-flop clk_core chain, which becomes 714 flops.
The 13 clk_core chains then hold 9,277 flops at 713 and 714, the longest chain
still takes 714 shift cycles, and the chain check's balance rule holds without
a change of its settings. The chain and the flop behind which the flag goes
are chosen by the script, which follows every chain from its scan_in port.

17.6 Timing of the new paths
----------------------------

The new paths and their budgets at SS with OCV are given in the following
table. The estimates are a clock-to-output of 50 ps, 15 ps a gate and 1 ps
per 2 um of wire, over the distances between the cells as placed. Measured slacks are in the run record of the change.

===============================  ===================  ========  ======================
Path                             Clocks               Budget    Estimate
===============================  ===================  ========  ======================
best_metric to rdata D           clk_core to clk_axi  970 ps    150 ps
res_peak_valid to rdata D        clk_core to clk_axi  970 ps    130 ps
ar_addr to rresp and rdata D     clk_axi              1,940 ps  190 ps
aw_addr to bresp D               clk_axi              1,940 ps  110 ps
RESULT_DELAY's load to the flag  clk_core             970 ps    RESULT_DELAY's + 15 ps
search_run and state to best_*   clk_core to capture  970 ps    release 1.1 + 5 ps
===============================  ===================  ========  ======================

Hold is repaired to 15 ps on the extracted routes, as in release 1.1. The new
flag's scan input sits on the QN net of the flop ahead of it, and the hold
buffers that followed that flop now follow the flag.

17.7 Estimates and goals
------------------------

The change adds 84 cells, and up to 12 hold buffers were allowed for (the new
paths within clk_axi and the flag's scan input), 96 in all. It routes 194
nets (84 new, 110 whose pins change), and up to 24 more for hold buffers,
218 in all. No start cell is resized, moved or removed. The change's goals
in its sign-off configuration are one and a half times these estimates:
cells_added at most 144 and nets_rerouted at most 327. The sign-off run of
release 1.2 (runs 18 and 19) measured 84 cells added, none resized, moved or
removed, and 200 nets rerouted, because the routed repair added no hold
buffer and the router rerouted six nets beside the changed ones.

17.8 Spare cells
----------------

Spare cells in the three places would have made this change metal-only: in
u_cfg_axi's region, 30 two-input NOR and 30 two-input OR gates (or 30 AO21
with a positive best_metric), an OR2 for their select, nine AND4, an AND5, a
NOR3, two NOR2, two INV and four AND2; beside u_train_ctrl's results, one
scan flop and one OAI21; beside u_align_corr's peak, an OA21 and an INV.
That is 84 cells, about 0.13% of the block's cells. Release 1.3 adds such
cells over the whole core (section 18).

17.9 Release 1.4: MANUAL_SWAP
-----------------------------

Release 1.4 adds CTRL.MANUAL_SWAP, which holds a round's table in the spare
table until software approves it by SWAP (interface specification, section
7.2), and fixes the SWAP command that release 1.3 lost in the last cycle of
stage 7 (section 7.4). Release 1.3's base layers are in the mask set, so the
change is made in the metal layers alone, on release 1.3's spare cells
(section 18). No cell is added, removed, moved or resized, and the filler
cells stay. The change script ran on release 1.3's final database as make
rebuilt it, after the rebuild had been held to the committed digest of
release 1.3's final layout. The change's scripts, patches and sign-off
configuration stand at commit 6902e57, and release 2.0 holds its RTL in the
sources.

17.10 RTL difference
--------------------

The RTL difference was a patch that make applied to a copy of release 1.3's
sources. The following table lists it.

============  ==============================================================
Module        Change
============  ==============================================================
cfg_regs      cfg_manual_swap in clk_axi, cleared by the AXI reset and loaded
              with wr_data[1] by a CTRL write with wstrb[0], as TX_ENABLE. The
              read mux gives {30'd0, cfg_manual_swap, cfg_tx_enable} at CTRL
okenite_dpd   cfg_manual_swap from cfg_regs to train_ctrl
train_ctrl    round_manual_swap in clk_core, loaded by the round start with
              the other settings, with no reset. swap_pending is set in the
              last cycle of stage 7 by swap_held, by cmd_swap, or by code 1
              with round_manual_swap at 0
============  ==============================================================

The tx gate request that comes with code 1 is kept, so with the bit at 1 the
tx gate stays requested for one cycle after stage 7 with no swap behind it.
Dropping it would need two more gates on the request path, and it changes no
gate enable check. With the bit at 0 the block is release 1.3 cycle for cycle,
apart from the SWAP command in the last cycle of stage 7.

17.11 Netlist difference on the spares
--------------------------------------

The change is made by hand on release 1.3's final netlist. Each register is
found by its RTL name and each gate that the change reads from it by its
function, and the script stops where a gate is not the one expected. Every
flop has QN only, so the new registers store their true value and their
next-state logic is written on the complements. With en the CTRL write enable
(a CTRL write with wstrb[0], or the AXI reset), q the register and a the
start of a round, the new logic is:

* manual_next = en ? (not rst and wdata[1]) : q, as an AOI22 of en with
  (rst or not wdata[1]) and of not en with not q,
* read term of bit 1 = read and ar_addr[6:2] = 1 and manual, as a NOR3, an
  AND4 and an AO21 that ORs it into the existing terms of bit 1,
* latched_next = a ? manual : latched, as an AOI22 of a with not manual and of
  not a with not latched,
* the swap request's AOI21 in stage 7 takes not (done and not latched, or
  cmd_swap) on its input that was not done, so it gives leave and (held or
  cmd_swap or done and not latched).

The following table maps each cell onto a spare. Cluster spare_c09 lies
beside the AXI slave's read mux and CTRL, and spare_c04 beside the swap
request. The net names are those of release 1.3's final netlist.

============  =======  ====================================  ===========================
Spare         Master   Inputs (net, source)                  Output net, loads
============  =======  ====================================  ===========================
spare_c09_08  SDFHx1   D eco2_manual_next, CLK               eco2_manual_swap_n: c09_14
                       clknet_leaf_5_clk_axi (CTRL's leaf),  B2, c09_13 B, c04_14 A2,
                       SI eco2_manual_scan_in, SE net651     s_axi_rdata[0] SI (chain
                       (scan enable of its neighbours)       13)
spare_c09_10  OR2x2    A net1068 (AXI reset), B _0358_       eco2_manual_data_n:
                       (QN of u_cfg_axi/w_data[1])           c09_14 A2
spare_c09_14  AOI22x1  A1 u_cfg_regs/_0306_ (en), A2         eco2_manual_next:
                       eco2_manual_data_n, B1                c09_08 D
                       u_cfg_regs/_0307_ (not en), B2
                       eco2_manual_swap_n
spare_c09_13  NOR3x1   A u_cfg_axi/_0212_ (not read, the     eco2_read_manual: c09_04 A
                       register read qualification), B
                       eco2_manual_swap_n, C
                       u_cfg_axi/_0170_ (ar_addr[3])
spare_c09_04  AND4x1   A eco2_read_manual, B, C, D           eco2_read_ctrl: c09_11 A1
                       u_cfg_axi/_0003_, _0004_, _0005_
                       (QN of ar_addr[4], [5], [6])
spare_c09_11  AO21x1   A1 eco2_read_ctrl, A2                 eco2_read_bit1:
                       u_cfg_axi/_0171_ (ar_addr[2]), B      u_cfg_axi/_0983_ B, which
                       u_cfg_axi/_0492_ (bit 1's terms,      was on _0492_
                       OR4)
spare_c09_25  BUFx2    A _0088_ (QN of                       eco2_manual_scan_in:
                       cfg_capture_timeout[7], chain 13)     c09_08 SI
spare_c04_08  SDFHx1   D eco2_round_manual_next, CLK         eco2_round_manual_n:
                       clknet_leaf_4_clk_core (leaf of       c04_14 B2, c04_15 A2,
                       swap_pending), SI                     hold7797 (chain 5)
                       eco2_round_manual_scan_in, SE net663
spare_c04_14  AOI22x1  A1 u_train_ctrl/_0108_ (start),       eco2_round_manual_next:
                       A2 eco2_manual_swap_n, B1             c04_08 D
                       u_train_ctrl/_0109_ (its
                       complement), B2 eco2_round_manual_n
spare_c04_15  AOI21x1  A1 u_train_ctrl/_0515_ (refresh done  eco2_swap_request_n:
                       with no fault, code 1), A2            u_train_ctrl/_1472_ A2,
                       eco2_round_manual_n, B                which was on _0516_ (not
                       u_train_ctrl/_0183_ (cmd_swap)        done)
spare_c04_25  BUFx2    A u_cap_ctrl/_0275_ (QN of            eco2_round_manual_scan_in:
                       tap_valid_r, chain 5)                 c04_08 SI
============  =======  ====================================  ===========================

Every input that is not listed stays on its cluster's TIELO, and no input
needs a constant 1, so no spare inverter is spent on one. Eleven of the 902
spares are used: two SDFHx1 and nine gates, all in two control clusters.
Release 1.3's nets _0516_ and _0492_ each lose the one load that moves to a
new net, and the two chain nets keep their other loads. Equivalence proves the changed netlist against the synthesis of the
patched RTL, register by register.

17.12 Clocks of the used flops
------------------------------

spare_c09_08 is a clk_axi register and joins clknet_leaf_5_clk_axi, the leaf
of cfg_tx_enable and of the read data flops, whose buffer stands 10 um from
the cluster. spare_c04_08 is a round setting of the training control, which
is ungated (section 8.2), and joins clknet_leaf_4_clk_core, the leaf of
swap_pending, 4 um away. Neither joins a region behind a regional gate, so
both are clocked in every cycle. The trees are not rebuilt, so each flop takes
its leaf's latency. A trial of the script on a copy of the rebuilt start gave
the following clock figures, with one more sink in the ungated region (624)
and in clk_axi (307).

==================================  ============  ============
Figure                              Release 1.3   Trial
==================================  ============  ============
clk_core insertion / skew, SS (ps)  275.0 / 55.8  275.0 / 55.8
clk_core insertion / skew, FF (ps)  176.5 / 40.3  176.5 / 40.3
Gated clk_core flops                8655 / 9278   8655 / 9279
Worst clk_axi to clk_core, SS (ps)  47.7          47.7
==================================  ============  ============

17.13 Scan
----------

The chain check wants each clock's chains to hold the floor or the ceiling of
its flops over its chain count. The clk_core chains hold 713 and 714 flops,
so the latched copy can only join a chain of 713 (0, 2, 5, 7 or 10), and the
clk_axi register joins chain 13. The script follows every chain from its
scan_in port and puts each used flop behind the nearest flop of the allowed
chains, with SI from that flop's QN through the cluster's spare BUFx2, SE on
that flop's scan enable net, and its QN onward to the old next load. Chain 5
(behind u_cap_ctrl/tap_valid_r) goes to 714 flops and chain 13 to 304. In
chain 13 the CTRL bit stands between cfg_capture_timeout[7] and
s_axi_rdata[0] rather than behind the nearest flop (s_axi_rdata[16]). Its
sink slowed the clk_axi leaf that it shares with s_axi_rdata[0], whose scan
input from cfg_capture_timeout[7] on another leaf then held 14.96 ps at FF
against the 15 ps kept (16.3 ps in release 1.3). The bit now takes that hop
through its buffer and feeds s_axi_rdata[0] from the same leaf. The longest chain still takes 714 shift
cycles. The chain check follows the chains in the change's final DEF, and the
change writes its own chain report, in the stitch's format with one inversion
a flop, for the scan shift check. No flop is left out of scan.

17.14 Names
-----------

The used spares keep their instance names. A trial renamed the two flops to
their RTL registers (u_cfg_regs/cfg_manual_swap, u_train_ctrl/round_manual_swap),
and the frozen check then counted two cells removed and two added, against
goals of zero. With the names kept, base_layers found no change. Equivalence
pairs the two flops with their RTL registers by function.

17.15 Timing of the new paths
-----------------------------

The new paths have the budgets of their clocks. Hold is kept at 15 ps in both
modes, as in the base. A first trial of the script gave a direct hop from the
chain into each used flop of 12.8 ps at FF, so each SI takes a spare BUFx2 of
its cluster. The following table gives the worst slack of each new path in ps
from the change's path report on its final database and extraction (one corner
a session, 5% derate in the SDC). The setup figures are the func mode's, the
shift mode's being larger, and the hold figures are equal in both modes.

=============================  ==========  ==========  ==========
Path                           Setup SS    Hold SS     Hold FF
=============================  ==========  ==========  ==========
CTRL write (clk_axi)           1445.5      121.1       53.2
CTRL read data (clk_axi)       298.3       201.0       94.8
CTRL to latched copy           749.6       83.4        24.5
Latched copy to swap request   754.7       145.7       65.7
SWAP command to swap request   739.0       134.4       59.7
Chain into CTRL bit            1775.3      93.6        40.8
Chain out of CTRL bit          1788.3      80.9        37.8
Chain into latched copy        804.2       63.8        29.7
Chain out of latched copy      798.7       78.1        29.0
=============================  ==========  ==========  ==========

The CTRL to latched copy path is a clk_axi to clk_core path of related clocks,
timed as release 1.3's settings are. No setup path is near its limit, so no
spare goes to a setup fix.

17.16 Estimates and goals
-------------------------

The change touches 44 nets: 11 new output nets, 15 functional input nets of
the nine gates (_0492_ among them, which also loses its old load), _0516_,
which loses its load, the two leaf nets, two scan enable nets, the two chain
nets, and the 11 tie nets of the two clusters that lose inputs. The router is expected to route these again and to
move few others, because each touched net is short and lies in a cluster of
its own. The estimate is 45 nets rerouted. A trial of the script rerouted 45,
the 44 and one neighbour, and the change with the CTRL bit in its final place
in chain 13 rerouted 46 by the frozen check. The goals of the change's sign-off configuration,
written before the change runs, are cells_added, cells_removed, cells_moved and
cells_resized at most 0 and nets_rerouted at most 67, one and a half times the
estimate.

18. Spare cells
===============

Release 1.2's change (section 17) had to place 84 new cells, so it changed
the base layers. Release 1.3 is a new base layout, from synthesis, with
RESULT_PEAK in the RTL and spare cells spread over the core, so that the next
change of that kind can be made in the metal and via layers alone. This
section is the plan of the spare cells. It was written before the scripts
that insert and measure them, and the findings of its review (design review,
section 7) are applied here.

18.1 The worked case
--------------------

Release 1.2's change (section 17.4) used the following cells in three places.

==================  ===================================================  =====
Place               Cells                                                Count
==================  ===================================================  =====
Delay search        OA21x2 and INVx1 (the peak clear)                    2
(best_metric)
Round controller    SDFHx1 in clk_core (res_peak_valid) with OAI21x1     2
(results)           at its D
AXI slave (decode   30 NOR2x1 and 30 OR2x2 (read data), OR2x6 (their     80
and read data)      select, 30 loads), 9 AND4x1, AND5x1, NOR3x1, two
                    NOR2x1, two INVx1, four AND2x2
Total                                                                    84
==================  ===================================================  =====

The changes that this block is likely to need are of the same kinds: a
register or flag bit with a few gates at its D (a new status bit, a state
machine's next-state term, an enable), a word's decode and read multiplexer
in the slave and the configuration registers, a bit of a datapath (a sum or
compare bit, a two-way multiplexer), and a buffer for a repeater or a hold
delay. The clusters are built from these.

18.2 What a cluster holds
-------------------------

There are two kinds of cluster. A general cluster is laid everywhere, and a
control cluster also near the configuration registers, the AXI slave, the
round controller and the state machines. Gates are RVT, the Vt that release
1.2's change used, because a spare leaks for the life of the part and its
paths will be short control paths with slack (the change's worst new path
had 384 ps of setup slack). The flop is SDFHx1_ASAP7_75t_L, the scan twin
that the scan swap (section 10) gives every LVT DFFHQNx1, so a used spare is
a flop of the block's own kind. The contents of each kind are given in the
following table.

====================  =======  =======  =========================================
Master                General  Control  For
====================  =======  =======  =========================================
SDFHx1_ASAP7_75t_L    1        2        a register or flag bit, scan-capable
NAND2x1_ASAP7_75t_R   2        4        decode terms
NOR2x1_ASAP7_75t_R    2        4        decode and read data terms
AND2x2_ASAP7_75t_R    1        1        response and enable terms
OR2x2_ASAP7_75t_R     1        2        read data into the word
AO21x1_ASAP7_75t_R    1        2        read data term and OR in one cell
OAI21x1_ASAP7_75t_R   1        1        a flag's D (release 1.2's flag)
OA21x2_ASAP7_75t_R    1        1        a clear term (release 1.2's peak clear)
AOI21x1_ASAP7_75t_R   1        1        a hold-or-load term
AO22x1_ASAP7_75t_R    1        1        a two-way multiplexer bit
AOI22x1_ASAP7_75t_R   1        1        an inverted multiplexer bit
XOR2x1_ASAP7_75t_R    1        1        a sum or compare bit
INVx1_ASAP7_75t_R     1        1        an inverse
BUFx2_ASAP7_75t_R     1        1        a repeater, a fanout or a hold delay
AND4x1_ASAP7_75t_R             2        a word's address decode
NOR3x1_ASAP7_75t_R             1        a zero decode
Spares                16       26
Inputs                40       68
TIELOx1_ASAP7_75t_R   5        9        ties, at most 8 inputs each
====================  =======  =======  =========================================

The clusters hold no AND5 (the kit's AND5x1): a decode of more than four
terms is rarer than one of four, and an AND4 and an AND2 stand for it. A
general cluster takes 144 sites and a control cluster 242, in two rows,
about 3.9 x 0.54 um and 6.5 x 0.54 um. The flop stands in the middle of its
row, so its distances are those of the cluster.

18.3 Connections
----------------

Every spare input, clock pins included, is tied to a TIELOx1 of its own
cluster, and every output is left open. Low inputs keep each gate at a known
state, and the tie cell keeps the gate oxide off the rail. Neither the kit's
Liberty (the tie output has no maximum capacitance or fanout) nor the
block's constraints give a fanout limit for a tie net, so the plan sets its
own: at most 8 inputs a tie net, every one in the same cluster. The wire
then stays within the cluster, under about 7 um, and a change that takes one
gate cuts only that gate's inputs from a local net. The placement repair
reports the spare tie nets as constant outputs with too many pins (RSZ-9918,
once a repair, counting about 300 nets) and leaves them, because they are
dont_touch. That warning is expected.

The spare flop's pins are connected as given in the following table.

==========  ===============  ==================================================
Pin         Connection       Reason
==========  ===============  ==================================================
CLK         TIELO            no sink, load or clock power on the tree
D           TIELO            known input
SE          TIELO            out of scan (section 18.4)
SI          TIELO            out of scan (section 18.4)
QN          open             nothing to drive
==========  ===============  ==================================================

SDFH has no reset pin. With its clock tied, a spare flop is not in the
fanout of any clock: the tree builder never reaches it, and it adds no sink,
no pin load (0.6 fF a pin) and no clock power, so it can carry dont_touch
from insertion, as every other spare does. The timer's check_setup lists
each spare flop's clock pin as an unclocked register pin (about 60 lines),
because a case analysis does not clear that report. The sign-off command's
constrained and crossings checks leave out register pins at a constant, so
they do not count them. A metal-only change that uses a spare flop connects
its clock to the nearest leaf net of its region (section 18.9), which costs
one more sink on that leaf, judged by the change's timing.

A spare flop on a clock leaf instead would be a sink: about 64 sinks (0.6%
of the 10,100 registers) counted in the clock targets and in the share
behind the regional gates, about 38 fF more on the leaf nets, and clock
power on every edge. It would also have to stay free of dont_touch until the
tree is built: the database refuses to reconnect a pin of a dont_touch cell
(ODB-0370), and the tree builder reconnects every sink's clock pin. The tree
builder of this flow reconnected a dont_touch sink in a trial without that
error, but the rule is kept because a later version of either may enforce
it. That choice is not taken.

18.4 Scan
---------

Spare flops stay out of the scan chains. The stitch (flow/scan_stitch.tcl)
and the floorplan and chain check (scripts/check_floorplan.py) leave out
instances named ``spare_*`` by that pattern (SCAN_EXCLUDE in the flow's
settings), with the reason there: a spare scan flop outside a chain would
otherwise fail the check's "scan flops in chains" and chain-length rules,
and a tied clock gives the stitch no clock port to group it by. The stitch
runs before the spares are inserted, so its exclusion is a guard. The check
leaves out only a spare flop whose clock pin is on a tie cell, and fails on
one whose clock pin is on neither a tie cell nor a clock net, so a used
spare cannot leave scan unseen.

18.5 How many and where
-----------------------

The spares (tie cells aside) are to be between 1.0% and 2.0% of the placed
functional standard cells (fill, decap, taps, ties and spares aside): about
670 to 1,340 at the 67,000 cells of release 1.2. Every placed functional
cell is to have a spare flop within 25 um, center to center. No spare is to
lie in a macro halo (2 um) or keep-out.

General clusters stand on a square lattice of 32.4 um (15 steps of 2.16 um)
that starts half a pitch inside the core. A point on such a lattice is at
most 22.9 um from every place, which leaves 2.1 um for moving a cluster to
free sites. A point from which a cluster would reach a macro's halo is moved
to the nearest such point clear of it, and is dropped if that lands within
8.1 um of another point. Then every row point farther than 23 um from every
cluster (points every 1 um along x and 1.08 um along y, clear of the halos)
gets a general cluster at the nearest clear point, in order of y within x,
so that the cells beside the SRAMs are covered too.

Control clusters stand on a lattice of 16.2 um offset by 8.1 um. A point is
kept where a control cell lies within 10.8 um in x and y: a cell of
u_cfg_axi, u_cfg_regs or u_train_ctrl, or a state register of a state
machine (a register named ``state``: the delay search, the capture, the core
window, the solver, the refresh and the reciprocal square root). Points that
a cluster would take into a halo are dropped, and so are points within 4 um
of a general cluster. Over the fit array and the fit feed, where no control
cell lies, only the general lattice stands, so the spares there are
sparser.

Laid on release 1.2's final layout (scripts/spare_plan.py, which models
these rules without looking for free sites), the lattice gives 32 general
and 16 control clusters: 928 spares, 1.39% of 66,609 functional cells, with
the largest distance from a functional cell to a cluster point 23.6 um. By
master: SDFHx1 64, NAND2x1 128, NOR2x1 128, AND2x2 48, OR2x2 64, AO21x1 64,
OAI21x1 48, OA21x2 48, AOI21x1 48, AO22x1 48, AOI22x1 48, XOR2x1 48, INVx1
48, BUFx2 48, AND4x1 32, NOR3x1 16, and 304 TIELOx1.

The plan's count of a layout is the one that the insertion lays on that
layout's globally placed cells: the flow writes it as a list of every spare
and tie cell with its master, place and cluster (section 18.7), and the
final layout is held to that list. The share, the reach and the halos are
fixed targets.

18.6 Release 1.2's change on this plan
--------------------------------------

The spares within 30 um of release 1.2's three places, by the same model on
release 1.2's layout, and what the change needed there are given in the
following table.

=================  ============================================  ===============================
Place (clusters)   Spares within 30 um                           Release 1.2 needed
=================  ============================================  ===============================
Delay search (10)  SDFHx1 16, NAND2 32, NOR2 32, AND2 10,        OA21 1, INV 1: held
                   OR2 16, AO21 16, OAI21 10, OA21 10, INV 10,
                   AND4 12, NOR3 6
Round controller   SDFHx1 19, NAND2 38, NOR2 38, AND2 11,        SDFHx1 1, OAI21 1: held
(11)               OR2 19, AO21 19, OAI21 11, OA21 11, INV 11,
                   AND4 16, NOR3 8
AXI slave (13)     SDFHx1 22, NAND2 44, NOR2 44, AND2 13,        NOR2 32, OR2 30, OR2x6 1,
                   OR2 22, AO21 22, OAI21 13, OA21 13, INV 13,   AND4 9, AND5 1, NOR3 1, INV 2,
                   AND4 18, NOR3 9, BUFx2 13                     AND2 4
=================  ============================================  ===============================

The delay search and the round controller would have been held. The slave
would have been held with substitutions, and is short of the exact masters
in three places:

* OR2: 22 against 31 (30 read data bits and their select). Nine more come
  from AO21 with both A inputs on one net (A or B), leaving 13 AO21.
* AND5: the clusters hold none. An AND4 and an AND2 stand for it, so the
  slave takes 10 of the 18 AND4 within 30 um.
* The select of the 30 read data gates (OR2x6 in release 1.2): the largest
  spare is x2. The OR2 drives two BUFx2, each with 15 of the loads.

So the plan would have held release 1.2's change, and its tightest masters
near the slave are the OR2 (with the AO21 standing in) and the BUFx2. A read
data change wider than 30 bits, or two of them, would need spares from
beyond 30 um.

18.7 When in the flow
---------------------

The spares are inserted in the placement stage, after global placement and
the scan stitch and before the placement repair (flow/spares.tcl, the flow's
PRE_RESIZE_TCL hook), so the placed DEF that CI checks holds them. The
script writes the globally placed design, takes the cluster points from
scripts/spare_plan.py (the rules above, on the cells as placed), finds for
each point the nearest two rows of free sites within 12 um (no tap, macro,
halo or other cluster), and inserts the cluster's cells there on the site
grid and in each row's orientation, with their tie nets. Every spare and
tie cell is FIXED (FIRM in the database) and dont_touch, and so is every
spare tie net, so no stage moves, resizes, buffers or removes them. The
database refuses connections to a dont_touch cell, so dont_touch is set once
the cells and supplies are connected. Detailed placement then legalizes the
functional cells around them and runs its placement check. The list of the
inserted cells (instance, master, place, orientation, cluster) is written
beside the placed database (spares.tsv).

No script of the flow removes buffers by name after the placement stage,
because a named buffer removal takes a dont_touch buffer too. The unnamed
removal, the dead-logic removal, the placement repair and the tree builder
keep the spares (design review, section 7).

scripts/check_spares.py measures a placed or final DEF against the list: every
listed cell at its place with its master and fixed, no other spare, each
cluster with its kind's cells, the share of section 18.5, the largest distance
from a functional cell's center to a spare flop's center, no spare within a
halo, every spare input (clock pins too) on a tie net of its own cluster with
at most 8 loads, every output open, and more spares for each cell near the
control units than over the fit array and feed. Spare ties are counted by
name, because the logic uses TIELOx1_ASAP7_75t_R too. It fails outside these
targets, runs in make signoff on the final DEF, and the CI floorplan check
runs it on the placed DEF, so the spares' count and places are held there.

18.8 Cost against release 1.2
-----------------------------

The estimated cost of the spares against release 1.2 is given in the
following table. The measured figures are in the run record of release 1.3.

==================  ================================================================
Item                Estimate
==================  ================================================================
Area                about 930 spares and 300 ties, about 124 um2 of cells; the
                    utilization rises by about 0.5 points on the same core
Setup, hold         spares have no timing paths. The functional cells move by up
                    to a cluster's width (6.5 um) around 48 clusters, so paths
                    through those places may lose a few ps. Targets unchanged
                    (setup met, hold 15 ps margin after routed repair)
Clock               no new sink; insertion and skew within the tree builder's
                    variation between placements (section 8.6: a few ps)
Drop per rail       spares switch nothing and leak a few uW. The drop map moves
                    with the new placement, within a few tenths of a mV
Workload power      leakage of the spares only, well under 0.1 mW; RESULT_PEAK in
                    the RTL as in release 1.2
==================  ================================================================

18.9 Using a spare
------------------

A metal-only change on release 1.3 takes these steps for each spare it uses:

1. Clear dont_touch on the spare and on the tie nets of its cluster, since
   the database refuses to disconnect a pin of a dont_touch cell (ODB-0370).
2. Disconnect the spare's inputs from the tie net and connect them, and its
   output, to the change's nets. A flop's clock goes to the leaf net of the
   register that it works with, in the same region, else to the nearest leaf
   of its region, and its SE and SI to the scan enable and a chain, or they
   stay tied and the flop is listed as unscanned.
3. Keep the spare's instance name. A renamed spare reads as a cell removed
   and a cell added to the frozen check (section 17.14), and equivalence
   pairs a used flop with its RTL register by function.
4. Set dont_touch again, route the changed nets incrementally, and hold the
   result with [frozen] base_layers against release 1.3's final layout, with
   clock_tree left out or the added sink listed under except, with a reason.

Release 1.4 takes these steps (section 17.9). Step 3 was first written as a
rename, which a trial of the frozen check refused.

19. Release 2.0 at 1.1 GHz
==========================

Release 2.0 is a faster speed grade of the block on new base layers. clk_core
runs at 1.1 GHz, clk_dac and clk_axi keep their ratios to it, and clk_obs
runs at the converter rate, because the observation receiver samples the PA
output at the rate that the converter sends. Release 1.4 stays the released
block at 1.0 GHz and is rebuilt from its own commit. The figures of the grade
are derived in this section, and the constraints and the specification's
limits hold them.

19.1 Clocks
-----------

The clocks of the grade are given in the following table. The core period is
1/1.1 GHz rounded down to 1 ps, clk_axi and clk_dac take two and four core
periods so that their edges stay on clk_core's, and each setup uncertainty is
3% of its period rounded up to 0.1 ps. The shift mode does not change.

==========  ===========  ===============  ===============  ============================
Clock       Period (ns)  Setup unc. (ps)  Hold unc. (ps)   Relation
==========  ===========  ===============  ===============  ============================
clk_core    0.909        27.3             8                reference
clk_axi     1.818        54.6             8                1:2, edges aligned
clk_dac     3.636        109.1            8                1:4, edges aligned
clk_obs     3.636        109.1            8                asynchronous
all, shift  10           300              8                one tester clock
==========  ===========  ===============  ===============  ============================

19.2 Port budgets
-----------------

Each port budget of section 14.2 is a fixed share of its clock's period, and
the neighbouring blocks move to the same synthesizer setting, so the grade
keeps each share and rounds the budget up to 1 ps. The converter's 0.3 ns hold
is a figure of the device and stays. The budgets are given in the following
table (ps).

=====================  =============  ==========  =====  ===========  ===========  ====
Interface              Ports          Clock       Share  Max, 1.0     Max, 1.1     Min
                                                         GHz          GHz
=====================  =============  ==========  =====  ===========  ===========  ====
Framer, west           sym_*          clk_core    45%    450          410          0
Converter, south       dac_*          clk_dac     40%    1600         1455         -300
Observation, south     obs_*          clk_obs     50%    2000         1818         0
Configuration, north   s_axi_*, irq   clk_axi     45%    900          819          0
Scan, shift only       scan_*         chain's     30%    3000         3000         0
=====================  =============  ==========  =====  ===========  ===========  ====

19.3 Bounds and the gate enable
-------------------------------

The clk_obs crossings and the reset inputs are bounded at one core period
(section 14.3), so both max delays are 909 ps in both modes. The gate enable
keeps the other terms of section 8.3 (the gate's early clock 150 ps, the
register's leaf latency 315 ps, its clock to output 50 ps and the gate's
setup 55 ps), so its setup budget at SS is
909 + 150 - 315 - 27.3 - 50 - 55 = 611.7 ps, about 612 ps. It is checked at
SS and FF as before.

19.4 Slack lost by group
------------------------

The slack that each group of paths loses at the grade is given in the
following table. Inside a clock and across the one-cycle crossings among the
synthesizer's clocks, the time available is the period less the capturing
clock's setup uncertainty (section 14.1). At a port it is the time left
inside the block, the period less the budget and the uncertainty. The loss is
the difference of the two (ps).

========================================  ====================  ===========================  =====
Group                                     1.0 GHz               1.1 GHz                      Loss
========================================  ====================  ===========================  =====
clk_core to clk_core                      1000 - 30 = 970       909 - 27.3 = 881.7           88.3
clk_dac or clk_axi to clk_core            1000 - 30 = 970       909 - 27.3 = 881.7           88.3
clk_core to clk_axi                       1000 - 60 = 940       909 - 54.6 = 854.4           85.6
clk_core to clk_dac                       1000 - 120 = 880      909 - 109.1 = 799.9          80.1
clk_axi to clk_axi                        2000 - 60 = 1940      1818 - 54.6 = 1763.4         176.6
clk_dac to clk_dac, clk_obs to clk_obs    4000 - 120 = 3880     3636 - 109.1 = 3526.9        353.1
sym_*                                     1000 - 450 - 30       909 - 410 - 27.3 = 471.7     48.3
                                          = 520
s_axi_*, irq                              2000 - 900 - 60       1818 - 819 - 54.6 = 944.4    95.6
                                          = 1040
dac_* outputs                             4000 - 1600 - 120     3636 - 1455 - 109.1          208.1
                                          = 2280                = 2071.9
obs_* inputs                              4000 - 2000 - 120     3636 - 1818 - 109.1          171.1
                                          = 1880                = 1708.9
clk_obs crossings and reset inputs        1000                  909                          91
Gate enables                              700                   611.7                        88.3
========================================  ====================  ===========================  =====

A clk_core path loses 88.3 ps, so release 1.4's worst clk_core setup path
(+31.1 ps at SS, run 31) would read 31.1 - 88.3 = -57.2 ps at the grade by
this arithmetic. The crossings into clk_axi and clk_dac lose less than those
into clk_core, because the capturing clock's uncertainty falls further.

19.5 Targets
------------

The targets that the grade keeps are given in the following table. The
SRAM power for the drop scales with the clock. Release 1.1's area goal
(26,600 um2) belonged to that release's outline and is not a target of the
grade.

============================================  ===============================================
Target                                        Limit
============================================  ===============================================
clk_core insertion delay through the gates    at most 350 ps at every flop and SRAM
clk_core skew                                 at most 80 ps at every flop and SRAM
clk_dac and clk_axi against clk_core          within 80 ps at the crossing registers
clk_core flops behind the regional gates      at least 85%, enable checks met at SS and FF
SLVT cells                                    at most 35%
Static IR drop                                at most 2% per rail, with 4.4 mW per 256x64
                                              SRAM and 2.2 mW per smaller SRAM
Die                                           at most 29,335 um2 at 1.2:1
Core cycles a sample                          at most 4
Training round                                at most 50,000 core cycles
First ramped sample                           at most 24 core cycles
============================================  ===============================================

19.6 Cycle margins
------------------

The cycle budgets are counted in core cycles and do not move with the clock.
The margins that the grade starts from are those of release 1.4's RTL, given
in the following table.

=======================  =======  ==============================================  =====
Budget                   Limit    Release 1.4                                     Spare
=======================  =======  ==============================================  =====
First-symbol latency     24       17 to 20 from idle, 22 when a swap meets the    2
                                  first word (section 4.5)
Training round, C = 3    50,000   43,251, trigger wait included (workload run,    6,749
                                  run 31)
Core cycles a sample     4        4.00 (workload run, run 31)                     0
=======================  =======  ==============================================  =====

A stage on the transmit path delays each sample past the clk_dac edge that
would launch it, so it costs a converter period of four core cycles unless
the issue edge of section 4.5 moves with it, which changes every burst's
latency.


19.7 Survey of release 1.4 at the grade
---------------------------------------

Release 1.4's routed layout (run 31's build of 6902e57) was timed with the
grade's constraints by the sign-off's own slack check, with extracted
parasitics and the 5% derates (run record "Timing survey of release 1.4's routed
layout at 1.1 GHz"). Only setup in func at SS fails, at -57.2 ps with a TNS of
-8,255 ps over 444 of 20,631 endpoints. Hold at FF (+15.5 ps), the ports,
the gate enables (+448.4 ps) and the crossings pass. Every group lost exactly
the slack of section 19.4. The failing endpoints sit in six units, and the
time of their paths is in the cells (99.3%), not in the wires. The units are
given in the following table.

============  =========  ==========  =====================================================
Unit          Failing    Worst (ps)  Paths
============  =========  ==========  =====================================================
u_solver      23         -57.2       reciprocal square root divide step, shift and round
u_align_corr  69         -55.6       accumulate select into the 26-bit add, lane products
u_fit_array   123        -54.0       16 x 8 partial products, product sums
u_fit_feed    185        -39.2       tap weighting partial products and their sum
u_tx_rrc      27         -38.2       delay line into the tap products
u_tx_ramp     17         -25.5       ramp gain into the split 16 x 14 products
============  =========  ==========  =====================================================

19.8 Fixes by class
-------------------

Release 1.4's layout was synthesized for 1 ns. The synthesis of the grade
builds its paths against the constraints' 5% late derate, which the layout
estimate of synthesis had left out, so every class is first answered by
sizing and threshold voltage at the new target. No class needs an RTL stage
at the grade, so release 2.0 adds no cycle to any budget of section 19.6.
The class, its fix and the cost a stage would have are given in the
following table. The slack is that of the trial layout after detailed
routing (section 19.9), and the costs of a stage are counted from the stage
structure of sections 4 to 7, not simulated.

=======================================  ==========  =====================  ==========================
Class                                    Slack (ps)  Fix                    Cost of a stage instead
=======================================  ==========  =====================  ==========================
Delay search, metric square              +15.2       sizing, Vt             1 round cycle
Ramp product of the filter output        +18.1       sizing, Vt             none allowed: latency 22
                                                                            to 26 against 24
Delay search, lane products              +20.0       sizing, Vt             8 round cycles
Fit column products                      +17.0       sizing, Vt             about 30 round cycles
Fit feed, tap sums and weighting         +18.0       sizing, Vt             about 30 round cycles
Interpolator tap products                +18.2       sizing, Vt             none allowed: latency
Alignment accumulate                     +47.6       sizing, Vt             4,096 round cycles
Solver divide step                       +79.5       sizing, Vt             about 400 round cycles
=======================================  ==========  =====================  ==========================

A stage on the transmit path would make the first ramped sample miss its
clk_dac edge, which costs four cycles against the two that are spare, so the
interpolator and the ramp must close by sizing. A copy of the alignment's
lane select registers for each lane would take the fan-out off the lane
products with no cycle cost. It is kept in reserve for the layout.

19.9 Trial layout at the grade
------------------------------

The merged RTL was synthesized, placed, given its tree and routed at the
grade on release 1.3's floorplan, with scan flops, clock gates, the derates
and the uncertainty in (run record "Runs 32 to 37: release
2.0 laid out at the 1.1 GHz grade"). The worst clk_core setup slack at SS is given
in the following table. The goal of the RTL work was 5% of the period at
placement, that is -45 ps or better.

=============================  ===============  ==========  ===============
Stage                          Run              WNS (ps)    Hold at FF (ps)
=============================  ===============  ==========  ===============
Placement, bare period         32               -23.6       n/a
Placement, derate counted      34               +17.5       n/a
Clock tree                     35               +18.5       +14.8
Global route                   36               +9.6        +14.7
Detailed route                 37               +15.1       +15.9
=============================  ===============  ==========  ===============

The tree of run 37 reads 272.9 ps of insertion and 54.1 ps of skew at SS,
with 93.3% of the clk_core flops behind the four gates. These are the flow's
own figures, not the sign-off's, and one synthesis draw moved single classes
by up to 20 ps between runs, so the layout is closed with margin and not
from these runs.

19.10 Drop budget at the grade
------------------------------

The SRAMs' specified power rises by 10% at the grade (4.4 and 2.2 mW), and
the logic's power follows the clock. The ramp SRAM holds the worst pin of
both rails, and the levels that carry its current grow with it. On the
layout of run 41 (grade RTL, release 1.3's grid), with its sign-off workload
power at 0.909 ns (65.4 mW), make ir-levels split the worst drop at the ramp
SRAM as given in the following table (mV), against the budget of section
12.3.

==========================================  =========  =========  ============
Level                                       VDD        VSS        Budget of
                                                                  12.3
==========================================  =========  =========  ============
Bump feed, spreading through M9 and M8      5.80       6.49       6.0
M9, V8 and M8 under a fed strap             0.57       0.34       1.0
V7 to M5                                    3.69       3.49       4.0
V4 to V2 and the SRAM pins (M4 bars)        2.03       2.01       2.0
M2, V1 and M1 rails                         0.00       0.00       1.0
Worst drop                                  12.09      12.33      14.0
==========================================  =========  =========  ============

Two levels are over their share, and the grid was tried first. The V4
arrays on the SRAM bars are set by the SRAM grid's M5 pitch, so that pitch
was halved to 1.08 um (section 12.4), which took the level to 0.49 and 1.39
mV on a placed copy. The bump feed is set by the M8 and M9 straps, which
already run at 1.6 um with 1.1 um spacing on a 5.4 um pitch, the densest that
the spacing rule of wide straps allows. The M9 straps are the block's supply
pins, which the chip's floorplan keeps. Straps of 2.0 um (the widest the kit
takes) on a 6.2 um pitch on M8 and M9 cut the VSS bump feed by 0.41 mV on a
placed design but move those pins, and the same straps on M8 alone moved the
VSS straps off the path from the south-edge pad to the ramp SRAM and raised
the worst VSS drop by 0.77 mV. The budget is therefore split again at the
grade with its total of 14 mV, as given in the following table, and make
ir-levels holds each level at the worst pin to it.

==========================================  ============  =============
Level                                       Budget of     Budget at the
                                            12.3 (mV)     grade (mV)
==========================================  ============  =============
Bump feed, spreading through M9 and M8      6.0           6.8
M9, V8 and M8 under a fed strap             1.0           0.7
V7 to M5                                    4.0           4.2
V4 to V2 and the SRAM pins (M4 bars)        2.0           1.5
M2, V1 and M1 rails                         1.0           0.8
Total                                       14.0          14.0
==========================================  ============  =============

The rails carry no current at the SRAM's M4 pins, so their share counts for
the standard cells, whose worst pin drops well under the total. The split of
release 2.0's release run (run 43, 65.3 mW) is given in the following table
(mV). Every level is within the grade's split at the worst pin.

==========================================  =========  =========  ============
Level                                       VDD        VSS        Budget
==========================================  =========  =========  ============
Bump feed, spreading through M9 and M8      5.68       6.48       6.8
M9, V8 and M8 under a fed strap             0.59       0.35       0.7
V7 to M5                                    3.85       3.57       4.2
V4 to V2 and the SRAM pins (M4 bars)        0.49       1.39       1.5
M2, V1 and M1 rails                         0.00       0.00       0.8
Worst drop                                  10.62      11.79      14.0
==========================================  =========  =========  ============

The worst standard cell pins drop 6.99 mV on VDD and 8.57 mV on VSS, with
1.96 and 1.64 mV in their rails, as in release 1.1, where a clock buffer's
or a flop's own current on its rail segment exceeds the average.

20. References
==============

The design cites two documents by title and section:

* the reference thesis on predistortion for massive MIMO transmitters,
  section 5.1.2 and appendix A (delay estimate) and section 5.2.1
  (piecewise-linear predistorter),
* the reference thesis on efficient baseband design for high-throughput
  transmitters, section 2.3.1 (piecewise-linear approximation) and section
  3.3.4 (compensator model with memory).

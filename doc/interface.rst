.. ============================================================================
.. interface.rst : ports, registers and windows of okenite_dpd
.. ============================================================================

=====================================
Okenite-DPD ports and register map
=====================================

1. Interfaces
=============

The block takes a framer's symbol words on clk_core and delivers ramped I/Q
samples to the converter on clk_dac, one every four core cycles while a burst
is on. It takes observed samples from the observation receiver on clk_obs,
which it captures only during a training round. Software reaches the
registers, the interrupt and windows onto all eight SRAMs over an AXI4-Lite
slave on clk_axi. The sample arithmetic, the training round and its codes are
specified in the Okenite-DPD block specification, which this document cites
by section.

Cycles are counted in rising edges of the clock named. An event "at edge c"
is a register loaded at c and visible in the cycle that follows.

2. Ports
========

The ports are listed in the following table, with the clock rates of the
1.1 GHz grade. Release 1.4 takes clk_core at 1.0 GHz, with the other clocks
in the same ratios. Every output is driven straight from a flop. The edges
and timing budgets of each group are given in the Okenite-DPD integration
notes.

==============  ====  =====  =========  ==================================================
Port            Dir   Width  Clock      Function
==============  ====  =====  =========  ==================================================
clk_core        in    1                 1.1 GHz
clk_dac         in    1                 275 MHz, rising edges on every fourth clk_core
                                        rising edge
clk_axi         in    1                 550 MHz, rising edges on every second clk_core
                                        rising edge
clk_obs         in    1                 275 MHz, asynchronous
rst_core_n      in    1      async      core reset, active low
rst_dac_n       in    1      async      converter side reset, active low
rst_axi_n       in    1      async      configuration reset, active low
rst_obs_n       in    1      async      observation side reset, active low
sym_data        in    32     clk_core   framer word (section 3.1)
sym_valid       in    1      clk_core   framer word offered
sym_ready       out   1      clk_core   framer word accepted
dac_i, dac_q    out   16     clk_dac    sample, two's complement
dac_valid       out   1      clk_dac    burst sample
dac_pa_en       out   1      clk_dac    PA enable
obs_i, obs_q    in    14     clk_obs    observed sample, two's complement
obs_valid       in    1      clk_obs    observed sample present
s_axi_awaddr    in    16     clk_axi    write address, bytes
s_axi_awvalid   in    1      clk_axi
s_axi_awready   out   1      clk_axi
s_axi_wdata     in    32     clk_axi
s_axi_wstrb     in    4      clk_axi    byte lanes
s_axi_wvalid    in    1      clk_axi
s_axi_wready    out   1      clk_axi
s_axi_bresp     out   2      clk_axi
s_axi_bvalid    out   1      clk_axi
s_axi_bready    in    1      clk_axi
s_axi_araddr    in    16     clk_axi    read address, bytes
s_axi_arvalid   in    1      clk_axi
s_axi_arready   out   1      clk_axi
s_axi_rdata     out   32     clk_axi
s_axi_rresp     out   2      clk_axi
s_axi_rvalid    out   1      clk_axi
s_axi_rready    in    1      clk_axi
irq             out   1      clk_axi    interrupt, active high level
scan_en         in    1                 scan shift enable, 0 in functional use
scan_in         in    16     chain's    scan chain inputs, 0 in functional use
scan_out        out   16     chain's    scan chain outputs
==============  ====  =====  =========  ==================================================

scan_in is unread and scan_out is 0 in the RTL, because the chains are
stitched after placement.

3. Framer port
==============

3.1 Word format
---------------

A framer word carries up to five symbols and the burst framing, as the
following table gives.

========  ==========================================================
Bits      Field
========  ==========================================================
24:0      five 5-bit symbols, the first in bits 4:0
27:25     count of valid symbols, 1 to 5
28        burst start
29        burst end, the last valid symbol of the word is the burst's
          last
31:30     reserved, must be 0
========  ==========================================================

A word is taken at an edge E where sym_valid and sym_ready are both high (the
handshake edge). sym_ready is high in the cycle before edge c + 1 when
CTRL.TX_ENABLE is 1, neither the core nor the converter side is in reset, and
fewer than two words are held after edge c, counting a word taken at c. A
word is held from its handshake edge until the edge that issues its last
symbol, and a dropped or discarded word until the edge after its handshake.
Words can therefore be taken on consecutive edges while the queue is short.

3.2 Bursts and symbol issue
---------------------------

A burst opens with a word that carries the start flag while no burst is open.
Its first symbol is issued only when its successor is known, that is when the
word holds two or more symbols, carries the end flag, or the next word has
been taken. The first issue edge I0 is the first edge that meets every
condition below:

* the start word and any word that supplies the successor were taken at
  I0 - 2 or earlier,
* I0 follows a clk_dac edge by exactly one clk_core edge,
* no swap was pending at I0 - 2, other than one made at that edge or one
  that the burst goes ahead of (below),
* the previous burst has ended.

Symbol k is issued at I0 + 16k. A word that continues a burst must be taken
at I0 + 16k - 2 or earlier, where k is the last symbol of the word before it.
A framer that keeps one word ahead sustains one symbol every 16 cycles
(68.75 Mbaud at 1.1 GHz), one word every 80 cycles, and so does a framer
that offers the first two words of a burst together and then one word every
80 cycles.

After the last symbol, issued at edge IL, the interpolator is fed zero points
for 15 more symbol slots, and the burst ends at IL + 256. A start word that is
ready then issues at exactly IL + 256, so its first sample follows the
previous burst's last sample with no gap. A start flag inside an open burst
is ignored, and the word continues the burst.

The last symbol's table read is made at IL + 2. The gap between two bursts,
in which the tables are swapped, runs from that read to the next burst's
first issue edge, and with no burst the block is always in a gap. A swap is
pending at an edge when SWAP_PENDING reads 1 after it. A pending swap is made
at IL + 2 or two edges after the edge that set SWAP_PENDING, whichever is
later, once the tx clock gate is open (it is open through the zero tail), and
SWAP_PENDING falls at the next edge. The next first issue edge comes two edges
after the swap at the earliest. A start word that is ready at IL + 256
therefore waits for no swap that was pending at IL + 252, and issues at
IL + 260 after a swap that became pending at IL + 253 or IL + 254. A swap that
becomes pending at I0 - 1 waits for the gap after the burst that issues at
I0.

While no burst runs, a start word that has been taken goes ahead of a swap
that becomes pending at its handshake edge or later, so the burst reads the
old table and the swap waits for the gap after it. A swap that was pending at
the edge before the handshake goes first, and the burst reads the new table
(section 9).

3.3 Underrun and discard
------------------------

An underrun occurs when symbol k is issued and its successor is neither held
nor excluded by the end flag. Symbol k is then taken as the burst's last
(next ring 3), its ramp-down starts with its first sample, and the UNDERRUN
event is raised at the issue edge. Later words without the start flag,
including one taken at the same edge, are taken and discarded. A word without
the start flag while no burst is open is discarded too. A word taken after
the deadline of section 3.2 is late. With the start flag it opens the next
burst after the underrun, and without it it is discarded. The port's events
and status are given in the following table.

===========  ===================================================================
Name         Raised or set
===========  ===================================================================
RESERVED     for every word taken with bits 31:30 nonzero, which is otherwise
             used, raised at the clk_core edge after the word's handshake
FORMAT       for a word with a count of 0, 6 or 7, which is dropped with its
             flags and leaves DISCARDING unchanged, raised at the clk_core edge
             after the word's handshake
UNDERRUN     at the issue edge of a symbol taken as last because its successor
             was late
ABORT        at the first edge at which the converter reset is seen while a
             word is held or a burst is in the pipeline. A burst is in the
             pipeline until dac_pa_en falls after its PA tail.
DISCARDING   status bit, set by a discarded word, an underrun or an abort, and
             cleared when a word with the start flag is queued. A start word
             queued at the underrun's edge leaves it clear.
===========  ===================================================================

3.4 Latency
-----------

The latency of a burst's first symbol is counted in clk_core cycles from the
handshake edge of its first word to the clk_dac edge that launches dac_valid
rising, and includes any wait for the tx clock gate. It applies to a burst
started from idle whose first word carries the successor. It must be at most
24 cycles. The design gives 17 to 20, and at most 22 when a swap pending at
the edge before the first word's handshake goes ahead of the burst (section
3.2). A swap that becomes pending later leaves the latency at 17 to 20
(Okenite-DPD block specification, section 4.5).

4. Converter port
=================

dac_i, dac_q, dac_valid and dac_pa_en change only at clk_dac edges. Sample n
of a burst leaves at the clk_dac edge I0 + 15 + 4n (in clk_core edges), and
its value follows the Okenite-DPD block specification, sections 4.3 and
4.4. A burst of N symbols
has L = 4 (N - 1) + 64 samples, and dac_valid is high for exactly those L
samples. dac_i and dac_q are 0 whenever dac_valid is low.

dac_pa_en rises with the first sample of a burst and stays high for
L + PA_TAIL sample slots, so it is high for exactly PA_TAIL slots after the
last valid sample (with PA_TAIL = 0 it falls with dac_valid). A burst that
starts within the tail keeps it high. PA_TAIL is read when the burst's last
sample leaves the interpolator.

5. Observation port
===================

A sample is taken from obs_i and obs_q at every clk_obs edge at which
obs_valid is 1. The samples cross to clk_core, where they are used only by a
training round's capture (Okenite-DPD block specification, section 5.2) and are dropped
otherwise. The port has no flow control, and samples that arrive while the
observation FIFO is being flushed after a reset are dropped.

6. AXI4-Lite slave
==================

The slave runs on clk_axi with a 16-bit byte address and 32-bit data. The
handshakes of the read and write channels are independent, and each channel
holds one access at a time.
After a handshake, the channel's ready stays low until its response has been
taken. AW and W can arrive in either order or together. Address bits 1:0 are
ignored.

A register access is answered in the cycle after its address handshake (the
later of AW and W for a write), so a register read takes two clk_axi cycles
from the AR handshake to the R handshake. The window accesses of both
channels share one path and are served one at a time, in the order of their
address handshakes (the later of AW and W for a write), and a tie goes to the
read. A window access therefore
waits for a window access of the other channel that is ahead of it,
including that access's wait for a busy SRAM. With none ahead, a window read
of an idle SRAM takes six clk_axi cycles from the address handshake to the
response handshake, and a window write seven, because it reads the word and
writes it back in a later cycle (section 8.3). The responses are given in
the following table.

=========  ======  ======================================================================
Response   Code    Given for
=========  ======  ======================================================================
OKAY       0b00    register accesses, and window accesses that were performed
SLVERR     0b10    window writes refused by a write lock, and window accesses while the
                   core side is in reset
DECERR     0b11    addresses outside the map, with read data 0
=========  ======  ======================================================================

Every byte lane of a write follows s_axi_wstrb. Writes to read-only registers
and to bits that a register does not hold are ignored and answered OKAY.

7. Registers
============

7.1 Register map
----------------

The registers are listed in the following table. All are 32 bits wide and
unlisted bits read 0. The registers are held in clk_axi, apart from the
results, which are held in clk_core.

======  ===============  ======  ============  ==========================================
Offset  Name             Access  Reset         Fields
======  ===============  ======  ============  ==========================================
0x0000  ID               RO      0x4F4B4431    identification
0x0004  CTRL             RW      0x00000000    [0] TX_ENABLE, [1] MANUAL_SWAP
0x0008  COMMAND          WO      reads 0       [0] TRAIN_START, [1] SWAP
0x000C  STATUS           RO      see 7.3       levels of the block's state
0x0010  EVENTS           W1C     0x00000000    [7:0] events, see 7.4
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
======  ===============  ======  ============  ==========================================

RESULT_PEAK is present from release 1.2. In release 1.1 and earlier, offset
0x0050 lies outside the map and is answered DECERR. CTRL.MANUAL_SWAP is present
from release 1.4. In earlier releases, CTRL bit 1 reads 0 and a write to it is
ignored.

7.2 Control and command
-----------------------

CTRL.TX_ENABLE must be 1 for sym_ready to rise. Clearing it refuses new words
and stops no burst, so a burst whose words are still arriving ends by
underrun unless its end word was already taken. A word can still be taken up
to the third clk_core edge after the CTRL write's handshake, and none after
its response.

CTRL.MANUAL_SWAP (release 1.4) lets software check a round's results before
its table is transmitted. A round latches the bit at its start with its other
settings (section 7.5). A round that latched 1 and ends with code 1 requests
no swap, so SWAP_PENDING stays 0 and the refreshed table waits in the spare
table. ROUND_DONE, LAST_CODE and the results are given as in the automatic
mode. Software reads RESULT_GAIN, RESULT_EXPONENT and RESULT_PEAK and then
approves the table with a SWAP command, which swaps it in at the next gap
between bursts. A SWAP command acts the same whatever the bit. Both CTRL bits
are written from byte lane 0 and are cleared by rst_axi_n only.

The manual mode has two hazards:

* A SWAP command given from the end of stage 5 to the end of the refresh
  (stage 7) is held to the end of the refresh and then approves that
  round's table unseen. Software therefore gives SWAP only while
  STATUS.ROUND_BUSY and STATUS.SWAP_PENDING are 0.
* A core reset returns LIVE_TABLE to 0 while the SRAMs keep their contents and
  CTRL keeps its value. A refused table that waits in TABLE0 therefore goes
  live after a core reset, with TX_ENABLE still 1, unless software has first
  copied the live table over it through the window (section 8).

A write to COMMAND gives one pulse per bit set, and both bits may be set
together. TRAIN_START starts a training round (Okenite-DPD block specification, section 7) when
none runs. SWAP requests a swap of the live and spare tables in the next gap
between bursts (section 9). COMMAND writes are dropped while STATUS.CORE_IN_RESET
is 1.

7.3 STATUS
----------

The fields of STATUS are given in the following table. Each is a level that
follows its source within one clk_axi cycle, apart from the reset views,
which follow through their synchronizers.

=======  ==============  ===============================================================
Bits     Name            Meaning
=======  ==============  ===============================================================
0        ROUND_BUSY      a training round is running
1        SWAP_PENDING    a table swap waits for the next gap between bursts
2        LIVE_TABLE      table that bursts read, 0 for TABLE0, 0 after a core reset
3        BURST_ACTIVE    a burst is in the transmit path, until dac_pa_en falls after
                         the burst's PA tail
4        CORE_IN_RESET   the core side is in reset, as seen in clk_axi
5        DAC_IN_RESET    the converter side is in reset, as seen in clk_axi
6        OBS_IN_RESET    the observation side is in reset, as seen in clk_axi
7        DISCARDING      framer words are discarded until a burst start
11:8     LAST_CODE       code of the last round, 0 after an AXI reset
15:12    STAGE           stage of the running round, 0 when idle
=======  ==============  ===============================================================

STAGE encodes 0 idle, 1 capture, 2 delay search, 3 gain pass, 4 fit, 5 solve,
6 swap wait and 7 refresh. LAST_CODE encodes 0 none, 1 done, 2 capture
time-out, 3 core reset, 4 observation reset, 5 peak at an end lag, 6 peak
below the energy floor, 7 gain below the floor, 8 pivot at or below the floor
and 9 exponent overflow. The causes are given in the Okenite-DPD block specification, section 7.2.
LAST_CODE is loaded when a round ends, cleared when a round starts, and set to
3 when the core side enters reset while a round runs. It reads 0 while
ROUND_BUSY is 1. LAST_CODE is loaded, and ROUND_DONE or ROUND_ERROR set, up
to two clk_axi cycles after ROUND_BUSY falls.

7.4 Events and interrupt
------------------------

The event bits are given in the following table. A bit is set by its event and
cleared by writing 1 to it. An event that occurs in the same cycle as the
clearing write leaves the bit set. An event in clk_core reaches EVENTS at the
second or third clk_core edge after it occurs.

=====  ===============  ====================================================================
Bit    Name             Set when
=====  ===============  ====================================================================
0      ROUND_DONE       a round ends with code 1
1      ROUND_ERROR      a round ends with codes 2 to 9, a core reset included
2      UNDERRUN         a burst ended because its next symbol was late
3      RESERVED         a framer word had bits 31:30 nonzero
4      START_IGNORED    TRAIN_START arrived while a round was running
5      FORMAT           a framer word had a count of 0, 6 or 7
6      SWAP_DONE        the live and spare tables were swapped
7      ABORT            a burst was aborted by a converter reset
=====  ===============  ====================================================================

irq is high while any bit of EVENTS AND IRQ_ENABLE is 1, and follows a change
of either register one clk_axi cycle later.

7.5 Round settings
------------------

A round latches its settings when it starts, so a write during a round takes
effect at the next round. The settings are given in the following table.

================  ====================================================================
Register          Meaning
================  ====================================================================
NOMINAL_DELAY     centre of the 32 lags searched, clamped to 16 to 480 at the start
CAPTURE_SKIP      sample slots between the trigger and the first captured slot
CAPTURE_TIMEOUT   round length in clk_core cycles at which a capture not yet complete
                  ends the round with code 2, at least 1
ENERGY_FLOOR      unsigned. The round ends with code 6 when the peak metric M of the
                  delay search is below it. The reset value rejects only an absent
                  observation, so it should be set to about a tenth of the peak that
                  the system's observation level gives, which RESULT_PEAK reports
                  after a round (release 1.2)
GAIN_FLOOR        unsigned. The round ends with code 7 when the squared gain magnitude
                  in Q28 (1.0 is 2^28) is below it. The reset value rejects a gain
                  below 1/16
PIVOT_FLOOR       unsigned, in the solver's equilibrated units with the diagonal load
                  of 2^20 included. The round ends with code 8 when a pivot is at or
                  below it. It must stay below 2^20
CTRL.MANUAL_SWAP  1 for a round whose code 1 requests no swap (release 1.4). The
                  latched copy is read only when stage 7 ends
================  ====================================================================

7.6 Round results
-----------------

RESULT_DELAY holds the lag found by the delay search, also when the round
ended at that search. RESULT_GAIN holds the complex gain g from transmitted to
observed signal, {Q[15:0], I[15:0]} in signed Q14. RESULT_EXPONENT holds the
block exponent e of the equations, 0 to 16. ROUND_CYCLES counts clk_core
cycles from the cycle in which the start command is accepted to the cycle in
which the round's end is decided. The results are cleared when a round starts
and by a core reset. RESULT_GAIN and RESULT_EXPONENT are loaded when the gain
pass ends, so a round that stops with code 7, or with code 4 after its gain
pass has started, still reports them.

RESULT_PEAK (release 1.2) holds the peak metric M of the round's delay search
(Okenite-DPD block specification, section 5.4), the largest of the 32
lag metrics, in bits 29:0. Bits 31:30 read 0. It is loaded and cleared in
exactly the clk_core cycles in which RESULT_DELAY is, so it also reports a
round that ended at the search with code 5 or 6, and reads 0 during the
capture and the search, after a core reset, and after a round that ended
before its search finished. An AXI reset or an observation reset leaves it
unchanged.

7.7 Lag found by the delay search
---------------------------------

The lag in RESULT_DELAY is counted between the capture's input registers. The
transmitted capture registers a sample at the clk_core edge T at which
clk_dac launches the same sample on dac_i and dac_q. Let the loop outside the
block return the echo so that the clk_obs edge E that takes it from obs_i and
obs_q lies 4P to 4P + 4 clk_core cycles after T (4P <= E - T < 4P + 4, in
cycles), for a whole number P of converter samples. The observed capture
registers the echo D clk_core
cycles after T, made up as the following table gives.

=============================================  ==================================
Part of D                                      clk_core cycles
=============================================  ==================================
Launch at T to the sampling clk_obs edge E     E - T, 4P or more, below 4P + 4
Port register to the FIFO write                4, at the next clk_obs edge
FIFO write to the first synchronizer edge      w, more than 0 and at most 1
Second synchronizer flop to capture register   3, with the FIFO read between
=============================================  ==================================

D is a whole number, so (E - T - 4P) + w is 1, 2, 3 or 4 and D lies between
4P + 8 and 4P + 11. The search then finds floor(D / 4) = P + 2 (Okenite-DPD block specification,
section 5.3) at every clk_obs phase when each flop takes its clock at the pin.

The FIFO crossing, from the write to the synchronizer's output, takes 1 + w
cycles in that count and 1 to 3 cycles in the block. Its first flop can
resolve one cycle late, which adds 1 to D. The clk_obs and clk_core trees can
also place the write and the synchronizer's edge in the other order from the
one that their pins give, which moves D by 1 either way. Such a shift changes
the lag only at the phases where (E - T - 4P) + w is 1 or 4, and then by one.
D therefore lies between 4P + 7 and 4P + 12, and RESULT_DELAY is P + 1, P + 2
or P + 3. A check of RESULT_DELAY against a loop of P samples must accept
exactly these three lags, with P + 2 the value of an RTL simulation.

8. SRAM windows
===============

8.1 Map
-------

Six windows give access to the eight SRAMs, as the following table gives.
Each 32-bit location holds one table entry, one capture sample or one half of
an SRAM word.

===============  ===========  ============================  ====================================
Range            Window       SRAM                          Location
===============  ===========  ============================  ====================================
0x1000-0x17FF    TABLE0       u_tbl0 (256x64)               entry e at 0x1000 + 4e
0x1800-0x1FFF    TABLE1       u_tbl1 (256x64)               entry e at 0x1800 + 4e
0x2000-0x2FFF    CAPTURE_TX   u_cap_tx0, u_cap_tx1          sample n at 0x2000 + 4n
0x3000-0x3FFF    CAPTURE_OBS  u_cap_obs0, u_cap_obs1        sample n at 0x3000 + 4n
0x4000-0x43FF    EQ           u_eq (128x64)                 word w, half h at 0x4000 + 8w + 4h
0x4400-0x44FF    RAMP         u_ramp (64x28)                word k at 0x4400 + 4k
===============  ===========  ============================  ====================================

8.2 Layouts
-----------

A table entry e is {Q[15:0], I[15:0]}, two's complement, at index
e = {symbol[4:0], previous ring[1:0], next ring[1:0]} (Okenite-DPD block specification, section
4.1). It is held in word e/2 of its SRAM, in bits 31:0 for even e and 63:32 for
odd e.

Capture sample n is {Q[15:0], I[15:0]}, observed samples sign-extended from 14
bits. It is held in the SRAM that n[9] selects, word n[8:1], half n[0].
Transmitted sample n is the value of sample slot CAPTURE_SKIP + n after the
trigger, zero in a gap, and observed sample n is the n-th observed sample
taken from slot CAPTURE_SKIP on.

RAMP word k holds the up gain in bits 13:0 and the down gain in bits 27:14,
unsigned, where 8192 is unity. Bits 31:28 read 0.

Every EQ word is {Im[31:0], Re[31:0]}, so half 0 is the real part, and 16-bit
values are sign-extended into their half. After a round the EQ window holds
the words of the following table, with w(i, j) = 13 i - i (i - 1) / 2 + (j - i)
(Okenite-DPD block specification, sections 6.5 to 6.7).

==========  ========================================  ==========================================
Words       After the fit stage (stage 4)             After the solve stage (stage 5)
==========  ========================================  ==========================================
0 to 89     R (j <= 11) and p (j = 12) at w(i, j),    U' at w(i, j) for i < j, and at w(i, i)
            stored at exponent e                      M in the real half and t in the imaginary
                                                      half
90 to 101   unchanged                                 coefficient a(k, m) at 90 + 4 (m + 1) + k,
                                                      Q12
102 to 127  unchanged                                 unchanged
==========  ========================================  ==========================================

A round that stops with code 8 leaves the rows before the failing pivot
factored and the rest as R. A round that stops with code 4 after its fit or
solve stage has started leaves the words of that stage, because the stage runs
to its end. Stages 1 to 3 leave the EQ SRAM unchanged. The EQ SRAM is not
cleared by a round or a reset.

8.3 Access
----------

A window access opens its region's clock gate itself, so it works with every
gate closed. The hardware port of an SRAM always has priority, and the window
uses the cycles in which it is idle. A read returns the SRAM's current
contents. A write reads the 64-bit word in one idle cycle, merges the bytes
that s_axi_wstrb selects into the addressed half, and writes the word back in
a later idle cycle. The other half and the unselected bytes keep their
contents. An access takes longer than six or seven clk_axi cycles while the
hardware uses the SRAM in every cycle, for example the capture SRAMs during a
fit pass, and while it waits for a window access of the other channel (for
example a RAMP read that follows a CAPTURE_TX write during a fit pass by one
cycle is answered about 253 clk_axi cycles after its handshake). An SRAM's chip enable is high only in the cycles in which its
hardware port uses it and in the read and write-back cycles of a window
access, so an idle SRAM is never read.

8.4 Write locks
---------------

A window write is refused with SLVERR, and not performed, while the hardware
owns the SRAM's contents. The lock is tested when the access starts and again
in the cycle of the write back. The locks are given in the following table.
Reads are never locked.

=============  ================================================================
Window         Writes refused while
=============  ================================================================
TABLE0, 1      the refresh writes that table, from its start to its end
CAPTURE_*      a capture is armed or writing
EQ             a round is in stages 2 to 7
RAMP           never
=============  ================================================================

9. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the table gives no order, the requests
are served in the order of their handshakes.

=========================================  ==================================================================
Requests                                   Outcome
=========================================  ==================================================================
Burst read of the live table and a window  The burst read goes first and the window waits for an idle
access to it                               cycle. A write is performed, and symbols mapped after its write
                                           back use the new entry.
Refresh write of the spare table and a     The refresh goes first. A window read returns the contents at
window access to it                        that cycle, a mix of old and new entries. A window write is
                                           refused with SLVERR.
Burst read and refresh write on one table  Cannot meet. The refresh writes the table that is not live, and
                                           no swap is made while a refresh runs.
Window write to the spare table while a    Performed, and the written entry goes live with the swap.
swap is pending and no refresh runs
Window write and a hardware write to the   The window write starts again from its read, so the hardware
same word between the window's read and    data is kept and the window's bytes are merged onto it. A write
its write back                             lock raised meanwhile refuses it with SLVERR.
Window writes to the two entries of one    Performed one after the other. Each keeps the other entry.
table word
AXI read and write to one window location  Performed in the order of their handshakes (AR for the read, the
or register                                later of AW and W for the write). A read with its handshake in the
                                           same cycle goes first and returns the old value.
Window access to a capture SRAM during a   A read is performed and may wait for idle cycles. A write is
capture or a round                         refused with SLVERR from arming until the capture is complete,
                                           and performed otherwise.
Window access to the EQ SRAM during a      A read is performed and may wait for idle cycles. A write is
round                                      refused with SLVERR in stages 2 to 7.
Window access to the RAMP SRAM during a    The ramp read goes first. A write is performed, and samples whose
burst                                      gain is read after its write back use the new word.
TRAIN_START while a round runs             Ignored, START_IGNORED set.
TRAIN_START while a swap is pending        The round starts. If the swap is still pending when stage 5
                                           ends, the round waits in stage 6 until it is done, and then
                                           refreshes the new spare table.
SWAP while a swap is pending               No effect. The tables are swapped once. This holds also in the
                                           cycle after the swap, in which SWAP_PENDING still reads 1, and
                                           SWAP_PENDING then falls. A SWAP one cycle later requests a new
                                           swap. In a round that waits in stage 6, that cycle leaves the
                                           stage, so the SWAP is held as the next row states.
SWAP from the cycle that ends stage 5 or   Held, with MANUAL_SWAP at 0 and at 1, and sets SWAP_PENDING
stage 6 towards the refresh to the end of  when stage 7 ends, whatever its outcome. The table that the
stage 7                                    refresh wrote goes live at the first burst gap after stage 7,
                                           and no swap is taken while the refresh writes the spare table.
                                           A command in the last cycle of stage 7 counts as held.
Round started with MANUAL_SWAP at 1 that   No swap is requested. The table stays in the spare table until a
ends with code 1                           SWAP command, and a later round refreshes the spare table again.
Swap and a burst's first word with no      A swap pending at the edge before the word's handshake goes first
burst running                              and the burst reads the new live table. The latency grows to at
                                           most 22 cycles when the tx gate was closed (21 at worst in the
                                           model's trials). A swap that becomes pending at the handshake
                                           edge or later waits for the gap after that burst, which reads
                                           the old table.
Register writes during a round             Round settings and CTRL.MANUAL_SWAP take effect at the next
                                           round. CTRL.TX_ENABLE, IRQ_ENABLE and EVENTS act at once, and
                                           PA_TAIL from the next burst end.
EVENTS clear and an event on the same bit  The bit stays set.
Any COMMAND while CORE_IN_RESET is 1       Dropped.
=========================================  ==================================================================

10. Resets
==========

10.1 Each reset alone
---------------------

Each reset input is asynchronous, active low, and must be held for at least
32 ns. Edges are counted from the falling edge of the reset input, and a fall
within the setup window of an edge can cost one edge more. A port's ready
falls after the second edge of its clock, so a handshake can fall on the
first or second edge only, and is then taken whole. The following table
states what each reset does when it is asserted alone, with traffic in
progress. Every SRAM keeps its contents through every reset.

=============  ==========================================  ==============================================
Reset          Own domain                                  Other domains
=============  ==========================================  ==============================================
rst_core_n     sym_ready low from the second clk_core      AXI: every window access not yet answered
               edge. All clk_core logic returns to its     when CORE_IN_RESET rises is answered SLVERR,
               reset state at the third, the results and   and every window access made while it is 1 is
               LIVE_TABLE included. The clock gates are    answered SLVERR in the next cycle. Register
               held open.                                  accesses are served and the registers keep
                                                           their values. COMMAND writes are dropped. A
                                                           round that was running ends with ROUND_ERROR
                                                           and LAST_CODE 3. Converter: dac_valid and
                                                           dac_pa_en fall. FIFO: both sides are flushed.
rst_dac_n      dac_i and dac_q at 0, dac_valid and         Core: a burst in progress is aborted (ABORT,
               dac_pa_en low.                              no UNDERRUN). sym_ready is low and words
                                                           held are dropped while the core sees the
                                                           converter in reset. Words are then discarded
                                                           until a word with the start flag. A round
                                                           continues.
rst_axi_n      s_axi_awready, s_axi_wready and             Core: a window access on the path completes,
               s_axi_arready low from the second clk_axi   and a window write whose AW and W handshakes
               edge. bvalid, rvalid and irq fall at the    were both taken is performed, also while it
               third. Every register returns to its        waits for the read channel's window access.
               reset value, EVENTS and LAST_CODE           Their responses are dropped, and every other
               included.                                   access not yet answered is dropped. A round
                                                           continues with its latched settings,
                                                           MANUAL_SWAP included. CTRL returns to 0, so
                                                           new words are refused and a burst whose words
                                                           are still arriving ends by underrun. A burst
                                                           whose end word was taken completes.
rst_obs_n      Observation input registers and FIFO        FIFO read side flushed. A round in progress
               write side reset.                           ends with ROUND_ERROR and LAST_CODE 4
                                                           (Okenite-DPD block specification, section
                                                           7.3). Bursts continue.
=============  ==========================================  ==============================================

A window write answered SLVERR because of a core reset is performed whole or
not at all, since its write back can fall in the last cycle before the core
side enters reset. Every other SLVERR means that the write was not performed.

10.2 First access after a reset
-------------------------------

The following table gives the first access that is served after each reset
input rises. Edges are counted from the rising edge of the reset input, and a
release that falls within the setup window of an edge can cost one edge more.

=============  ==================================================================================
Reset          First access served
=============  ==================================================================================
rst_axi_n      The three AXI readies load 1 at the third clk_axi edge, so the first handshake is
               at the fourth. A transfer offered earlier is held by the master until then. A
               window write that section 10.1 performs through the reset and that is still
               waiting for the path keeps s_axi_awready and s_axi_wready low until the core
               has answered it.
rst_core_n     sym_ready loads 1 at the third clk_core edge when TX_ENABLE is 1, so the first
               word can be taken at the fourth. Register accesses are served throughout.
               CORE_IN_RESET falls at or before the third clk_axi edge. A window access whose
               address handshake is at that edge or later is served, and an earlier one is
               answered SLVERR.
rst_dac_n      The converter outputs leave reset at the third clk_dac edge. sym_ready loads 1 at
               the third clk_core edge after the second clk_dac edge, when TX_ENABLE is 1. The
               first word with the start flag opens a burst.
rst_obs_n      An observed sample taken at the sixth clk_obs edge or later is delivered.
               Earlier samples can be dropped while the FIFO finishes its flush.
=============  ==================================================================================

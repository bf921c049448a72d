#!/usr/bin/env python3
# ============================================================================
# tx_model.py : bit-exact model of the transmit path
# ============================================================================
"""Bit-exact, cycle-accurate model of the transmit path.

Cycles are clk_core rising edges, numbered by the caller. A clk_dac edge
falls on every edge c with c % 4 == dac_offset % 4. A word offered at cycle
c is seen with sym_valid at edge c and held until its handshake edge.
"""

import math

import rrc_taps

# ----------------------------------------------------------------------------
# Constellation and table index
# ----------------------------------------------------------------------------

RING_RADII = (2277, 6467, 12000)
NO_NEIGHBOUR = 3


def ring_of(symbol):
    """Ring of a symbol: 0 for 0..3, 1 for 4..15, 2 for 16..31."""
    if symbol >= 16:
        return 2
    if symbol >= 4:
        return 1
    return 0


def neighbour_ring(symbol):
    """Ring code of a neighbour, 3 when there is none (symbol is None)."""
    return NO_NEIGHBOUR if symbol is None else ring_of(symbol)


def table_index(symbol, prev_ring, next_ring):
    """9-bit table index {symbol, previous ring, next ring}."""
    return (symbol << 4) | (prev_ring << 2) | next_ring


def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def ideal_point(symbol):
    """Ideal (I, Q) of a symbol, rounded half away from zero."""
    ring = ring_of(symbol)
    if ring == 0:
        phase = math.pi / 4 + symbol * math.pi / 2
    elif ring == 1:
        phase = math.pi / 12 + (symbol - 4) * math.pi / 6
    else:
        phase = math.pi / 16 + (symbol - 16) * math.pi / 8
    radius = RING_RADII[ring]
    return (_round_half_away(radius * math.cos(phase)),
            _round_half_away(radius * math.sin(phase)))


def ideal_table():
    """512 table entries (I, Q) holding the ideal point of each index."""
    return [ideal_point(index >> 4) for index in range(512)]


def table_words(entries):
    """Pack 512 (I, Q) entries into 256 64-bit SRAM words."""
    words = []
    for word in range(256):
        low = _pack_entry(entries[2 * word])
        high = _pack_entry(entries[2 * word + 1])
        words.append((high << 32) | low)
    return words


def _pack_entry(entry):
    i, q = entry
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# ----------------------------------------------------------------------------
# Framer words and ramp profile
# ----------------------------------------------------------------------------

def make_word(symbols, start=False, end=False, count=None, reserved=0):
    """Framer word from up to five symbols; count defaults to len(symbols)."""
    word = 0
    for position, symbol in enumerate(symbols[:5]):
        word |= (symbol & 31) << (5 * position)
    count = len(symbols) if count is None else count
    word |= (count & 7) << 25
    word |= (1 << 28) if start else 0
    word |= (1 << 29) if end else 0
    word |= (reserved & 3) << 30
    return word


def burst_words(symbols):
    """Split a burst into framer words of five symbols, start and end flagged."""
    words = []
    for first in range(0, len(symbols), 5):
        chunk = symbols[first:first + 5]
        words.append(make_word(chunk, start=(first == 0), end=(first + 5 >= len(symbols))))
    return words


def ramp_word(up, down):
    """Ramp SRAM word: bits 13:0 up gain, bits 27:14 down gain."""
    return ((down & 0x3FFF) << 14) | (up & 0x3FFF)


def linear_ramp():
    """A ramp profile rising and falling linearly over 64 samples."""
    return [ramp_word(min(8192, 128 * (k + 1)), max(0, 8192 - 128 * (k + 1))) for k in range(64)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

TAPS = rrc_taps.taps()


def saturate16(value):
    return max(-32768, min(32767, value))


def interpolate(points):
    """Interpolator output for one burst: 4(N-1)+64 (I, Q) samples."""
    count = len(points)
    samples = []
    for n in range(4 * (count - 1) + 64):
        j, branch = divmod(n, 4)
        total_i = 1 << 14
        total_q = 1 << 14
        for t in range(8):
            k = j - t
            if 0 <= k < count:
                total_i += TAPS[branch + 4 * t] * points[k][0]
                total_q += TAPS[branch + 4 * t] * points[k][1]
        samples.append((saturate16(total_i >> 15), saturate16(total_q >> 15)))
    return samples


def ramp_gain(n, count, ramp):
    """Gain of burst sample n in a burst of count symbols."""
    down_start = 4 * (count - 1)
    if n >= down_start:
        return (ramp[n - down_start] >> 14) & 0x3FFF
    return ramp[min(n, 63)] & 0x3FFF


def apply_gain(value, gain):
    return saturate16((value * gain + 4096) >> 13)


def burst_samples(symbols, table, ramp):
    """Converter samples (I, Q) of one burst, and its table indices."""
    indices = []
    for k, symbol in enumerate(symbols):
        prev_symbol = symbols[k - 1] if k > 0 else None
        next_symbol = symbols[k + 1] if k + 1 < len(symbols) else None
        indices.append(table_index(symbol, neighbour_ring(prev_symbol), neighbour_ring(next_symbol)))
    filtered = interpolate([table[index] for index in indices])
    samples = []
    for n, (i, q) in enumerate(filtered):
        gain = ramp_gain(n, len(symbols), ramp)
        samples.append((apply_gain(i, gain), apply_gain(q, gain)))
    return samples, indices


# ----------------------------------------------------------------------------
# Symbol port and issue timing
# ----------------------------------------------------------------------------

# Edges from a burst's first issue to the clk_dac edge that launches its
# first sample, and to the fall of tx_busy after the PA tail.
ISSUE_TO_DAC = 15
BUSY_AFTER_ISSUE = 16


class Burst:
    """One burst as it leaves the converter port."""

    def __init__(self, handshake_cycle, issue_cycle):
        self.handshake_cycle = handshake_cycle
        self.issue_cycle = issue_cycle
        self.first_dac_cycle = issue_cycle + ISSUE_TO_DAC
        self.symbols = []
        self.underrun = False
        self.aborted_cycle = None
        self.samples = []
        self.indices = []

    @property
    def latency(self):
        return self.first_dac_cycle - self.handshake_cycle

    @property
    def sample_count(self):
        return len(self.samples)


class Result:
    """Outcome of simulate(): bursts, events, handshakes."""

    def __init__(self):
        self.bursts = []
        self.events = []
        self.handshakes = []
        self.ready = {}

    def dac_trace(self, first_cycle, last_cycle, pa_tail=4):
        """Per clk_dac edge in range: (cycle, valid, i, q, pa_en); None where unchecked."""
        trace = {}
        for burst in self.bursts:
            end_pa = burst.first_dac_cycle + 4 * (burst.sample_count + pa_tail)
            for cycle in range(burst.first_dac_cycle, end_pa, 4):
                trace.setdefault(cycle, [0, 0, 0, 0])[3] = 1
            for n, (i, q) in enumerate(burst.samples):
                trace.setdefault(burst.first_dac_cycle + 4 * n, [0, 0, 0, 0])[0:3] = [1, i, q]
            if burst.aborted_cycle is not None:
                for cycle in range(burst.aborted_cycle - 8, end_pa + 8):
                    trace[cycle] = None
        rows = []
        for cycle in range(first_cycle, last_cycle + 1):
            if cycle % 4 != self.dac_offset % 4:
                continue
            value = trace.get(cycle, [0, 0, 0, 0])
            rows.append((cycle,) + (tuple(value) if value is not None else (None,) * 4))
        return rows


class _Entry:
    def __init__(self, word, first):
        self.first = first
        self.end = bool(word >> 29 & 1)
        self.count = word >> 25 & 7
        self.symbols = [(word >> (5 * k)) & 31 for k in range(5)]


def simulate(offers, table=None, ramp=None, dac_offset=0, pa_tail=4, end_cycle=None,
             tx_enable=None, dac_reset=(), swaps=(), other_table=None, swap_requests=()):
    """Run the port over offers [(cycle, word), ...] in order.

    tx_enable(cycle) and dac_reset [(first, last_plus_one), ...] give
    CTRL.TX_ENABLE and dac_rst_in_core as seen at each edge. swaps
    [(pending_cycle, done_cycle), ...] give swap_pending, seen from
    pending_cycle to done_cycle, and the edge at which the table swapped
    (swap_done seen one edge later). Bursts whose table read follows a swap
    read other_table, then table again after the next swap.

    swap_requests [pending_cycle, ...] are swaps whose done edge the model
    finds itself, with the tx clock gate closed before the first offer and
    no round running. The gate enable register then follows the port's gate
    request and swap_pending, and the table swaps at the first tx clock
    edge that sees swap_pending and tx_idle. They are added to swaps.

    A pending swap is held from the edge after a burst's last issue, or
    while no burst runs and no start word is held or being written into the
    queue, and the next first issue waits for it. With no burst running, a
    start word taken at an edge before the first one that sees the swap
    pending goes ahead of it, and so does a first issue at that edge.
    """
    table = ideal_table() if table is None else table
    other_table = ideal_table() if other_table is None else other_table
    ramp = linear_ramp() if ramp is None else ramp
    result = Result()
    result.dac_offset = dac_offset
    offers = list(offers)
    if end_cycle is None:
        end_cycle = (max(c for c, _ in offers) if offers else 0) + 80 * len(offers) + 2000

    def dac_in_reset(cycle):
        return any(first <= cycle < last for first, last in dac_reset)

    def enabled(cycle):
        return True if tx_enable is None else bool(tx_enable(cycle))

    ready = False
    in_valid = False
    in_word = 0
    queue = []
    pointer = 0
    in_burst = False
    discarding = False
    bursting = False
    tail = False
    tail_count = 0
    slot_count = 0
    prev_symbol = None
    flush = False
    offer_index = 0
    offer_from = offers[0][0] if offers else None
    in_handshake = None
    current = None
    busy_until = -1
    swap_hold = False
    idle = False
    swaps = list(swaps)
    requests = sorted(swap_requests)
    waiting = None
    gate_model = bool(requests)
    gate_open = not gate_model
    gate_request = False
    train_request = False

    def swap_pending(cycle):
        return (any(first <= cycle <= done for first, done in swaps)
                or (waiting is not None and waiting <= cycle))

    def swap_done(cycle):
        return any(cycle == done + 1 for _, done in swaps)

    start_cycle = offers[0][0] - 8 if offers else 0
    for cycle in range(start_cycle, end_cycle):
        dac_reset_now = dac_in_reset(cycle)
        phase_before = (cycle - 1 - dac_offset) % 4

        # Handshake
        valid = offer_index < len(offers) and cycle >= offer_from
        accept = valid and ready
        result.ready[cycle] = ready

        # Issue decision
        head = queue[0] if queue else None
        second = queue[1] if len(queue) > 1 else None
        more_in_word = head is not None and pointer + 1 < head.count
        next_none = head is not None and not more_in_word and (head.end or second is None)
        underrun_cond = head is not None and not more_in_word and not head.end and second is None
        successor_known = head is not None and (head.count > 1 or head.end or second is not None)
        start_ready = (head is not None and head.first and successor_known and not dac_reset_now
                       and not swap_hold and gate_open)
        slot_due = bursting and slot_count == 15
        tail_end = slot_due and tail and tail_count == 15
        start_idle = (not bursting) and start_ready and phase_before == 0
        start_chained = tail_end and start_ready
        new_start = start_idle or start_chained
        symbol_issue = new_start or (slot_due and not tail and not dac_reset_now)
        zero_issue = slot_due and tail and tail_count != 15 and not dac_reset_now
        last_issue = symbol_issue and next_none
        underrun_now = symbol_issue and not new_start and underrun_cond
        pop = symbol_issue and not more_in_word

        # Classification of the registered word
        in_count = in_word >> 25 & 7
        in_start = bool(in_word >> 28 & 1)
        in_end = bool(in_word >> 29 & 1)
        format_bad = in_count == 0 or in_count > 5
        burst_open = in_burst and not underrun_now
        push = in_valid and not format_bad and (burst_open or in_start) and not dac_reset_now
        discard_now = in_valid and not format_bad and not burst_open and not in_start and not dac_reset_now
        word_held = bool(queue) or push
        between_bursts = tail if bursting else not word_held
        busy = cycle < busy_until
        abort_now = dac_reset_now and not flush and (bursting or bool(queue) or in_valid or busy)

        # Events
        if in_valid and (in_word >> 30) != 0:
            result.events.append((cycle, "reserved"))
        if in_valid and format_bad:
            result.events.append((cycle, "format"))
        if discard_now:
            result.events.append((cycle, "discard"))
        if underrun_now:
            result.events.append((cycle, "underrun"))
        if abort_now:
            result.events.append((cycle, "abort"))
            if current is not None:
                current.aborted_cycle = cycle
            elif result.bursts and busy:
                result.bursts[-1].aborted_cycle = cycle

        # Issue
        if symbol_issue:
            symbol = head.symbols[pointer]
            if new_start:
                current = Burst(head.handshake, cycle)
                result.bursts.append(current)
            current.symbols.append(symbol)
            if underrun_now:
                current.underrun = True
            prev_symbol = symbol
            if last_issue:
                burst_length = 4 * (len(current.symbols) - 1) + 64
                busy_until = current.issue_cycle + BUSY_AFTER_ISSUE + 4 * (burst_length + pa_tail)
                current = None

        # Queue update
        if dac_reset_now:
            queue = []
            pointer = 0
        else:
            if pop:
                queue.pop(0)
                pointer = 0
            elif symbol_issue:
                pointer += 1
            if push:
                entry = _Entry(in_word, not burst_open)
                entry.handshake = in_handshake
                queue.append(entry)
        assert len(queue) <= 2

        # Framing state
        if dac_reset_now:
            in_burst = False
        elif push:
            in_burst = not in_end
        elif underrun_now:
            in_burst = False
        if push and in_start:
            discarding = False
        elif discard_now or underrun_now or abort_now:
            discarding = True
        bursting = (not dac_reset_now) and (new_start or (bursting and not tail_end))
        if dac_reset_now:
            tail = False
        elif symbol_issue:
            tail = last_issue
        if last_issue:
            tail_count = 0
        elif zero_issue:
            tail_count += 1
        slot_count = 0 if (symbol_issue or zero_issue) else (slot_count + 1) % 16
        if dac_reset_now and current is not None:
            current = None
        flush = dac_reset_now

        # Swap taken by the table on a tx clock edge
        if waiting is None and requests and requests[0] <= cycle:
            waiting = requests.pop(0)
        taken = waiting is not None and waiting <= cycle and gate_open and idle
        if taken:
            swaps.append((waiting, cycle))
            waiting = None

        # Swap hold and idle flag
        swap_hold = ((not swap_done(cycle)) and swap_pending(cycle) and not new_start
                     and (swap_hold or between_bursts))
        busy_next = bool(queue) or accept or bursting or busy or dac_reset_now
        idle = (not busy_next) or swap_hold

        # Gate enable register behind the port's request and the round
        # controller's, which follows swap_pending and the SWAP command
        if gate_model:
            gate_open = gate_request or train_request
            gate_request = busy_next
            train_request = (waiting is not None or bool(requests and requests[0] <= cycle + 1)
                             or any(first <= cycle + 1 and cycle <= done + 1 for first, done in swaps))

        # Input register and ready flop
        held = len(queue) + (1 if accept else 0)
        ready = enabled(cycle) and not dac_reset_now and held < 2
        in_valid = accept
        if accept:
            in_word = offers[offer_index][1]
            in_handshake = cycle
            result.handshakes.append((offer_index, cycle))
            offer_index += 1
            if offer_index < len(offers):
                offer_from = max(offers[offer_index][0], cycle + 1)

    swap_edges = sorted(done for _, done in swaps)
    result.swap_edges = swap_edges
    for burst in result.bursts:
        # Table reads fall two edges after each issue, so a swap edge inside
        # a burst's reads would split it between the tables.
        last_read = burst.issue_cycle + 2 + 16 * (len(burst.symbols) - 1)
        if any(burst.issue_cycle + 2 <= done < last_read for done in swap_edges):
            raise ValueError("a swap at an edge between the table reads of one burst")
        swapped = sum(1 for done in swap_edges if done < burst.issue_cycle + 2) % 2
        burst.samples, burst.indices = burst_samples(burst.symbols, other_table if swapped else table, ramp)
    result.discarding = discarding
    return result


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    offers = [(10 + 2 * k, word) for k, word in enumerate(burst_words([5, 17, 30, 2, 9, 31, 0]))]
    result = simulate(offers)
    for burst in result.bursts:
        print("burst of %d symbols: handshake %d, first issue %d, first sample %d, latency %d, %d samples"
              % (len(burst.symbols), burst.handshake_cycle, burst.issue_cycle, burst.first_dac_cycle,
                 burst.latency, burst.sample_count))
    print("events:", result.events)


if __name__ == "__main__":
    main()

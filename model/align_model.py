# ============================================================================
# align_model.py : capture and delay search reference model
# ============================================================================
"""Bit-exact model of the capture windows and the delay search.

Samples are (i, q) tuples of Python ints. Transmitted samples are 16-bit
two's complement, observed samples 14-bit two's complement.
"""

from collections import namedtuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
CAPTURE_SAMPLES = 1024
SEARCH_WINDOW = 512
SEARCH_LAGS = 32
SEARCH_LANES = 4
SEARCH_GROUPS = SEARCH_LAGS // SEARCH_LANES
METRIC_SHIFT = 10
NOMINAL_MIN = 16
NOMINAL_MAX = 480

CODE_NONE = 0
CODE_DONE = 1
CODE_CAPTURE_TIMEOUT = 2
CODE_CORE_RESET = 3
CODE_OBS_RESET = 4
CODE_END_LAG = 5
CODE_LOW_ENERGY = 6
CODE_LOW_GAIN = 7
CODE_PIVOT = 8
CODE_EXPONENT = 9

SearchResult = namedtuple("SearchResult", "lag index metric code metrics")
CaptureResult = namedtuple("CaptureResult", "tx obs trigger_cycle start_cycle tx_done_cycle obs_done_cycle")


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def clamp_nominal(value):
    value &= 0x3FF
    return min(max(value, NOMINAL_MIN), NOMINAL_MAX)


def first_lag(nominal):
    return clamp_nominal(nominal) - SEARCH_LAGS // 2


def tx_lane(value):
    """Bits 15:8 of a 16-bit transmitted component."""
    return signed(value >> 8, 8)


def obs_lane(value):
    """Bits 13:6 of an observed component (the top 8 of its 14 bits)."""
    return signed(value >> 6, 8)


def pack_word(even, odd):
    """Capture SRAM word: even sample in bits 31:0, odd in 63:32, each {Q, I}."""
    low = ((even[1] & 0xFFFF) << 16) | (even[0] & 0xFFFF)
    high = ((odd[1] & 0xFFFF) << 16) | (odd[0] & 0xFFFF)
    return (high << 32) | low


def unpack_word(word):
    samples = []
    for half in (0, 1):
        entry = (word >> (32 * half)) & 0xFFFFFFFF
        samples.append((signed(entry, 16), signed(entry >> 16, 16)))
    return samples


def capture_image(samples):
    """Two SRAM images (bank 0, bank 1) of 256 words each."""
    words = [pack_word(samples[2 * w], samples[2 * w + 1]) for w in range(CAPTURE_SAMPLES // 2)]
    return words[:256], words[256:]


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def capture(slots, pops, skip, arm_cycle):
    """Select the captured samples from time-stamped streams.

    slots: (cycle, i, q, burst_start) for every tap_valid pulse, in order.
    pops: (cycle, i, q) for every obs_rd_valid pulse, in order.
    Cycles are those at the capture unit's input registers. The trigger is
    the first burst-start slot at or after arm_cycle. The transmitted capture
    takes slots skip to skip + 1023 counted from the trigger slot. The
    observed capture takes the first 1,024 pops in the cycle of slot skip
    or later. Missing samples leave the result short and the done cycle None.
    """
    trigger = None
    for position, slot in enumerate(slots):
        if slot[0] >= arm_cycle and slot[3]:
            trigger = position
            break
    if trigger is None:
        return CaptureResult([], [], None, None, None, None)

    chosen = slots[trigger + skip:trigger + skip + CAPTURE_SAMPLES]
    tx = [(slot[1], slot[2]) for slot in chosen]
    if not chosen:
        return CaptureResult([], [], slots[trigger][0], None, None, None)
    start = chosen[0][0]
    tx_done = chosen[-1][0] if len(chosen) == CAPTURE_SAMPLES else None

    taken = [pop for pop in pops if pop[0] >= start][:CAPTURE_SAMPLES]
    obs = [(signed(pop[1], 14), signed(pop[2], 14)) for pop in taken]
    obs_done = taken[-1][0] if len(taken) == CAPTURE_SAMPLES else None
    return CaptureResult(tx, obs, slots[trigger][0], start, tx_done, obs_done)


def expected_lag(loop_cycles):
    """Lag found for a loop of loop_cycles core cycles from a slot to the pop
    of its echo, with pops every 4 cycles."""
    return loop_cycles // 4


# ----------------------------------------------------------------------------
# Delay search
# ----------------------------------------------------------------------------
def correlation(tx, obs, lag):
    """Sum over n < 512 of conj(x8[n]) * y8[n + lag], as (re, im)."""
    real = 0
    imag = 0
    for n in range(SEARCH_WINDOW):
        x_i = tx_lane(tx[n][0])
        x_q = tx_lane(tx[n][1])
        y_i = obs_lane(obs[n + lag][0])
        y_q = obs_lane(obs[n + lag][1])
        real += x_i * y_i + x_q * y_q
        imag += x_i * y_q - x_q * y_i
    return real, imag


def metric(real, imag):
    return (real >> METRIC_SHIFT) ** 2 + (imag >> METRIC_SHIFT) ** 2


def search(tx, obs, nominal, energy_floor):
    """Delay search over the 32 lags around the clamped nominal delay."""
    start = first_lag(nominal)
    metrics = []
    best_index = 0
    best_metric = 0
    for index in range(SEARCH_LAGS):
        value = metric(*correlation(tx, obs, start + index))
        metrics.append(value)
        if value > best_metric:
            best_metric = value
            best_index = index

    if best_metric < (energy_floor & 0xFFFFFFFF):
        code = CODE_LOW_ENERGY
    elif best_index in (0, SEARCH_LAGS - 1):
        code = CODE_END_LAG
    else:
        code = CODE_NONE
    return SearchResult(start + best_index, best_index, best_metric, code, metrics)

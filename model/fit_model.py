# ============================================================================
# fit_model.py : gain pass, normal equations, solver and refresh
# ============================================================================
"""Bit-exact model of the fit array, the solver and the table refresh.

All arithmetic is on Python integers. Complex values are (re, im) tuples.
Captured samples are (i, q) tuples, transmitted 16-bit and observed 14-bit
two's complement.
"""

import math

from tx_model import RING_RADII, ideal_point, ring_of

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
CAPTURE_SAMPLES = 1024
TAP_SPACING = 4
TAPS = (-1, 0, 1)
SEGMENTS = 4
BASIS_TERMS = 12
AUGMENTED = BASIS_TERMS + 1
EQUATION_WORDS = 90
COEFFICIENT_BASE = 90

ACCUMULATOR_BITS = 44
NORM_FRACTION = 11
GAIN_FRACTION = 14
NORM_IDENTITY = 1 << NORM_FRACTION

POWER_SHIFT = 12
POWER_LIMIT = 140625
THRESHOLDS = (0, 3906, 15625, 35156)
WEIGHT_SCALE = (68724, 22906, 13744)
WEIGHT_SHIFT = 16
WEIGHT_ONE = 1 << 12
BASIS_SHIFT = 13

STORE_LIMIT = 1 << 30
EXPONENT_TARGET = 30
PEAK_SHIFT = 12
HSQ_SHIFT = 16
PEAK_PRODUCT_SHIFT = 6
PEAK_STEPS = (54687, 70866, 93749, 126108)

DIAGONAL_LOAD = 1 << 20
SHIFT_LIMIT = 8
SCALE_SHIFT = 16
SCALE_PRODUCT_SHIFT = 14
RSQRT_ONE = 1 << 30
COEFFICIENT_FRACTION = 12
RING_GAIN_SHIFT = 12
ENTRY_SHIFT = 13

RING_CODE_NONE = 3

CODE_NONE = 0
CODE_LOW_GAIN = 7
CODE_PIVOT = 8
CODE_EXPONENT = 9


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def sat_sym(value):
    """16-bit saturation to +-32767, so that every operand can be negated."""
    return max(-32767, min(32767, value))


def rnd(value, shift):
    """Round half up, then arithmetic shift right."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b, the column product."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def divide(numerator, denominator, fraction):
    """Signed quotient numerator * 2^fraction / denominator, truncated
    toward zero and saturated to 15 bits of magnitude."""
    if denominator <= 0:
        magnitude = 32767
    else:
        magnitude = min(32767, (abs(numerator) << fraction) // denominator)
    return -magnitude if numerator < 0 else magnitude


def rsqrt(pivot):
    """Reciprocal square root of a positive pivot below 2^32 as (M, t),
    1 / sqrt(pivot) = M * 2^(t - 30)."""
    shift = (32 - pivot.bit_length()) // 2
    normal = pivot << (2 * shift)
    root = math.isqrt(normal)
    return min(32767, RSQRT_ONE // root), shift


def scale(value, mantissa, shift):
    """value / sqrt(pivot) on one component, pivot given by rsqrt."""
    reduced = sat_sym(shift_signed(value, shift - SCALE_SHIFT))
    return sat_sym(rnd(reduced * mantissa, SCALE_PRODUCT_SHIFT))


# ----------------------------------------------------------------------------
# Segment weights
# ----------------------------------------------------------------------------
def segment_weight(power):
    """Segment s and weight w (Q12) of a power |yn|^2. The two nonzero
    segment functions are L_s = 1 - w and L_s+1 = w."""
    level = min(power >> POWER_SHIFT, POWER_LIMIT)
    if level < THRESHOLDS[1]:
        segment = 0
    elif level < THRESHOLDS[2]:
        segment = 1
    else:
        segment = 2
    offset = level - THRESHOLDS[segment]
    weight = (offset * WEIGHT_SCALE[segment] + (1 << (WEIGHT_SHIFT - 1))) >> WEIGHT_SHIFT
    return segment, weight


def segment_functions(power):
    """The four segment functions of a power, Q12."""
    segment, weight = segment_weight(power)
    values = [0] * SEGMENTS
    values[segment] = WEIGHT_ONE - weight
    values[segment + 1] = weight
    return values


def basis_index(segment, tap):
    return 4 * (tap + 1) + segment


# ----------------------------------------------------------------------------
# Entry order of the augmented upper triangle
# ----------------------------------------------------------------------------
def entry_pairs():
    """(i, j) of the 90 equation words, row-major, i <= j, j = 12 is p."""
    return [(i, j) for i in range(BASIS_TERMS) for j in range(i, AUGMENTED)]


ENTRY_PAIRS = entry_pairs()
ENTRY_WORD = {pair: word for word, pair in enumerate(ENTRY_PAIRS)}


def pass_count(columns):
    return -(-EQUATION_WORDS // columns)


# ----------------------------------------------------------------------------
# Gain pass
# ----------------------------------------------------------------------------
def pair_valid(n, lag):
    return 0 <= n and n + lag < CAPTURE_SAMPLES


def gain_pass(tx, obs, lag):
    """Sums over the pairs (n, n + lag) inside the capture."""
    corr = [0, 0]
    tx_energy = 0
    obs_energy = 0
    peak = 0
    for n in range(CAPTURE_SAMPLES):
        if not pair_valid(n, lag):
            continue
        x = tx[n]
        y = obs[n + lag]
        product = cmul_conj(x, y)
        corr[0] += product[0]
        corr[1] += product[1]
        tx_energy += x[0] * x[0] + x[1] * x[1]
        power = y[0] * y[0] + y[1] * y[1]
        obs_energy += power
        peak = max(peak, power)
    return {"corr": (corr[0], corr[1]), "tx_energy": tx_energy,
            "obs_energy": obs_energy, "peak": peak}


def peak_steps(peak, hsq):
    """Number of PEAK_STEPS that the normalized peak level exceeds."""
    peak_reduced = min(32767, -(-peak >> PEAK_SHIFT))
    hsq_reduced = min(32767, -(-hsq >> HSQ_SHIFT))
    level = (peak_reduced * hsq_reduced) >> PEAK_PRODUCT_SHIFT
    return sum(1 for step in PEAK_STEPS if level > step)


def gain_result(sums, gain_floor):
    """Gain, normalization, floor test and block exponent."""
    corr = sums["corr"]
    tx_energy = sums["tx_energy"]
    obs_energy = sums["obs_energy"]
    gain = (divide(corr[0], tx_energy, GAIN_FRACTION),
            divide(corr[1], tx_energy, GAIN_FRACTION))
    norm = (divide(corr[0], obs_energy, NORM_FRACTION),
            -divide(corr[1], obs_energy, NORM_FRACTION))
    gsq = gain[0] * gain[0] + gain[1] * gain[1]
    hsq = norm[0] * norm[0] + norm[1] * norm[1]
    norm_saturated = 32767 in (abs(norm[0]), abs(norm[1]))
    ok = (tx_energy > 0 and obs_energy > 0 and not norm_saturated
          and gsq >= (gain_floor & 0xFFFFFFFF))
    steps = peak_steps(sums["peak"], hsq)
    exponent = max(0, tx_energy.bit_length() + steps - EXPONENT_TARGET)
    return {"gain": gain, "norm": norm, "gsq": gsq, "hsq": hsq, "ok": ok,
            "steps": steps, "exponent": exponent}


# ----------------------------------------------------------------------------
# Feed: normalized samples and basis values
# ----------------------------------------------------------------------------
def normalize(y, norm):
    product = cmul(norm, y)
    return (sat(rnd(product[0], NORM_FRACTION), 16), sat(rnd(product[1], NORM_FRACTION), 16))


def basis_rows(tx, obs, lag, norm):
    """Per pair n: the 12 basis values and x, as 13 complex operands."""
    normal = []
    weights = []
    for q in range(CAPTURE_SAMPLES):
        if pair_valid(q, lag):
            yn = normalize(obs[q + lag], norm)
        else:
            yn = (0, 0)
        normal.append(yn)
        weights.append(segment_weight(yn[0] * yn[0] + yn[1] * yn[1]))

    rows = []
    for n in range(CAPTURE_SAMPLES):
        yn = normal[n]
        x = tx[n] if pair_valid(n, lag) else (0, 0)
        values = [(0, 0)] * AUGMENTED
        for tap in TAPS:
            q = n + TAP_SPACING * tap
            segment, weight = weights[q] if 0 <= q < CAPTURE_SAMPLES else (0, 0)
            high = []
            low = []
            for part in yn:
                product = part * weight
                high.append(sat(rnd(product, BASIS_SHIFT), 16))
                low.append(sat(rnd((part << 12) - product, BASIS_SHIFT), 16))
            values[basis_index(segment, tap)] = (low[0], low[1])
            values[basis_index(segment + 1, tap)] = (high[0], high[1])
        values[BASIS_TERMS] = x
        rows.append(values)
    return rows


# ----------------------------------------------------------------------------
# Normal equations and writeback
# ----------------------------------------------------------------------------
def normal_equations(rows):
    """The 90 accumulator values (re, im), 44-bit."""
    sums = []
    for i, j in ENTRY_PAIRS:
        real = 0
        imag = 0
        for values in rows:
            product = cmul_conj(values[i], values[j])
            real += product[0]
            imag += product[1]
        sums.append((wrap(real, ACCUMULATOR_BITS), wrap(imag, ACCUMULATOR_BITS)))
    return sums


def store_value(value, exponent):
    """Block-exponent writeback of one component: value and overflow."""
    shifted = rnd(value, exponent)
    if shifted >= STORE_LIMIT:
        return STORE_LIMIT - 1, True
    if shifted < -STORE_LIMIT:
        return -STORE_LIMIT, True
    return shifted, False


def pack(real, imag):
    return ((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF)


def unpack(word):
    return wrap(word, 32), wrap(word >> 32, 32)


def writeback(sums, exponent):
    """Equation words 0 to 89 and the overflow flag."""
    words = []
    overflow = False
    for real, imag in sums:
        real, real_over = store_value(real, exponent)
        imag, imag_over = store_value(imag, exponent)
        overflow = overflow or real_over or imag_over
        words.append(pack(real, imag))
    return words, overflow


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def column_shifts(eq, tx_energy, exponent):
    """Equilibration shifts: s_i for the 12 basis columns from the stored
    diagonal, s_12 for the p column from the gain-pass energy."""
    shifts = []
    for i in range(BASIS_TERMS):
        diagonal = max(0, unpack(eq[ENTRY_WORD[(i, i)]])[0])
        shifts.append(min(SHIFT_LIMIT, (EXPONENT_TARGET - diagonal.bit_length()) // 2))
    energy = tx_energy >> exponent
    shifts.append(min(SHIFT_LIMIT, max(0, (EXPONENT_TARGET - energy.bit_length()) // 2)))
    return shifts


def shift_signed(value, shift):
    """Left shift for shift >= 0, rounded right shift otherwise."""
    return value << shift if shift >= 0 else rnd(value, -shift)


def solve(eq, tx_energy, exponent, pivot_floor):
    """Cholesky of the equilibrated R' + load = U'^H U' in place over the
    augmented upper triangle, then U a = z. eq is a dict word -> 64-bit value,
    updated in place. Returns (ok, failing row or None, shifts)."""
    shifts = column_shifts(eq, tx_energy, exponent)
    upper = {}
    recip = []
    for i in range(BASIS_TERMS):
        real = unpack(eq[ENTRY_WORD[(i, i)]])[0] << (2 * shifts[i])
        pivot = real + DIAGONAL_LOAD
        for k in range(i):
            u = upper[(k, i)]
            pivot -= u[0] * u[0] + u[1] * u[1]
        if pivot <= (pivot_floor & 0xFFFFFFFF):
            return False, i, shifts
        mantissa, shift = rsqrt(pivot)
        recip.append((mantissa, shift))
        eq[ENTRY_WORD[(i, i)]] = pack(mantissa, shift)
        for j in range(i + 1, AUGMENTED):
            real, imag = unpack(eq[ENTRY_WORD[(i, j)]])
            real <<= shifts[i] + shifts[j]
            imag <<= shifts[i] + shifts[j]
            for k in range(i):
                product = cmul_conj(upper[(k, i)], upper[(k, j)])
                real -= product[0]
                imag -= product[1]
            value = (scale(real, mantissa, shift), scale(imag, mantissa, shift))
            upper[(i, j)] = value
            eq[ENTRY_WORD[(i, j)]] = pack(value[0], value[1])

    reference = min(shifts)
    coefficients = [None] * BASIS_TERMS
    for i in reversed(range(BASIS_TERMS)):
        z = upper[(i, BASIS_TERMS)]
        lift = COEFFICIENT_FRACTION + reference - shifts[BASIS_TERMS]
        real = shift_signed(z[0], lift)
        imag = shift_signed(z[1], lift)
        for k in range(i + 1, BASIS_TERMS):
            u = upper[(i, k)]
            drop = shifts[k] - reference
            operand = (rnd(u[0], drop), rnd(u[1], drop))
            product = cmul(operand, coefficients[k])
            real -= product[0]
            imag -= product[1]
        mantissa, shift = recip[i]
        spread = shifts[i] - reference
        coefficients[i] = (scale(real, mantissa, shift + spread), scale(imag, mantissa, shift + spread))
        eq[COEFFICIENT_BASE + i] = pack(coefficients[i][0], coefficients[i][1])
    return True, None, shifts


def coefficients_of(eq):
    return [unpack(eq[COEFFICIENT_BASE + i]) for i in range(BASIS_TERMS)]


# ----------------------------------------------------------------------------
# Refresh
# ----------------------------------------------------------------------------
def code_weights(code):
    """Segment and weight of a ring code (3: no neighbour, power 0)."""
    power = 0 if code == RING_CODE_NONE else RING_RADII[code] ** 2
    return segment_weight(power)


def ring_gain_rounded(coefficients, ring, previous, following):
    """Complex ring gain, Q13, from the six terms of the three taps, rounded
    but not yet saturated."""
    real = 0
    imag = 0
    for tap, code in ((-1, previous), (0, ring), (1, following)):
        segment, weight = code_weights(code)
        for term, factor in ((segment, WEIGHT_ONE - weight), (segment + 1, weight)):
            a = coefficients[basis_index(term, tap)]
            real += factor * a[0]
            imag += factor * a[1]
    return rnd(real, RING_GAIN_SHIFT), rnd(imag, RING_GAIN_SHIFT)


def ring_gain(coefficients, ring, previous, following):
    """Complex ring gain, Q13, saturated to +-32767."""
    real, imag = ring_gain_rounded(coefficients, ring, previous, following)
    return sat_sym(real), sat_sym(imag)


def table_entries(coefficients):
    """The 512 entries (i, q), index {symbol, previous ring, next ring}."""
    entries = []
    for index in range(512):
        symbol = index >> 4
        previous = (index >> 2) & 3
        following = index & 3
        gain = ring_gain(coefficients, ring_of(symbol), previous, following)
        product = cmul(ideal_point(symbol), gain)
        entries.append((sat(rnd(product[0], ENTRY_SHIFT), 16), sat(rnd(product[1], ENTRY_SHIFT), 16)))
    return entries


def table_words(entries):
    """256 words, entry 2w in bits 31:0 and 2w+1 in 63:32, each {Q, I}."""
    words = []
    for w in range(256):
        low = ((entries[2 * w][1] & 0xFFFF) << 16) | (entries[2 * w][0] & 0xFFFF)
        high = ((entries[2 * w + 1][1] & 0xFFFF) << 16) | (entries[2 * w + 1][0] & 0xFFFF)
        words.append((high << 32) | low)
    return words

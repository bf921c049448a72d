#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case files from the reference model
# ============================================================================
"""Write tests/cases/RUN.hex for every testbench run.

Each file holds the framer words of the run, the converter samples that the
model expects for every burst and every table the run can make live, the
tables, the expected outcome of each training round and the run's settings.

The file is one array of 64-bit words. Word 0 is CASE_TAG, and header word
HDR_x holds {count, offset} of its section. A segment is {burst count, first
burst, word count, first word} in bits 63:52, 51:40, 39:24 and 23:0. A framer
word entry is {first burst of the segment it starts + 1, gap in clk_core
cycles after the previous handshake, word}. A burst entry is {stored table
variants, flags, sample count, offset of its samples}, and the samples of
variant v follow at offset + v * count. A round block holds {fixed code,
first table variant, lag count, first lag} in word 0, {exponent, code, gain}
for each lag from word 1, the offset of the equation words in word 14 and of
the captures in word 15.

With --peaks the generator writes the peak data instead, a file RUN.hex for
every run, committed as tests/cases/peaks, which the testbench reads to check
RESULT_PEAK. The file is one array
of 64-bit words. Word 0
is PEAK_TAG, and word 1 holds {lags a round, round count} in bits 47:32 and
31:0. Each round block of the case file then has PEAK_LAGS words, in the
order of the blocks. Word 2 + PEAK_LAGS * r + k belongs to the capture that
round r makes at lag first lag + k, the lags that the bench accepts for the
round, and holds that lag in bits 47:32 and the peak metric M of the delay
search on that capture in bits 29:0. A round that ends before its search,
which stores no observed capture, has zero words. The peak is kept for every
lag, also where the case file lists no lag because the round ends with a
fixed code.

With --manual the generator writes the runs of the manual swap instead,
each as RUN.hex and peaks/RUN.hex, committed as tests/cases/manual. Word 13
of a round block then holds the round's flags: MANUAL_SWAP as latched in bit
0, a swap requested at the round's end (by its code or by a SWAP command held
in its refresh) in bit 1, and a refresh run to its end in bit 2. Header word
HDR_CHECKS points at the checkpoints that the swap model gives. A checkpoint
is {SWAP_PENDING, LIVE_TABLE, TABLE1, TABLE0} in bits 48, 32, 31:16 and 15:0,
where a table below ROUND_TABLE is a variant and ROUND_TABLE + r is the table
of round r at the lag that it finds.

Header word HDR_TIMING points at the transmit model's timing of the swap
runs. In swap_boundary each trial is a burst A, a SWAP during A and a burst B
whose first word is taken at IL + 256 + d, where IL is the issue edge of A's
last symbol. Its entry holds {empty sample slots between A and B, latency of
B, first issue of B less IL, d} in bits 63:48, 47:32, 31:16 and 15:0, with d
signed. In swap_traffic each burst has an entry {empty sample slots before
it, table index that it reads} in bits 63:48 and 15:0. In swap_idle_word
each step is a SWAP whose address handshake falls at clk_core edge h and a
burst of one word taken at w = h + d, with no burst running. Its entry holds
{latency, h modulo 4, swap met, new table, d} in bits 47:32, 25:24, 17, 16
and 15:0, with d signed. The burst reads the table made live by the step's
swap when bit 16 is set, and bit 17 marks a swap pending at some edge from
w to the first issue.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import align_model  # noqa: E402
import fit_model  # noqa: E402
import swap_model  # noqa: E402
import train_model  # noqa: E402
import tx_model  # noqa: E402

# ----------------------------------------------------------------------------
# File layout
# ----------------------------------------------------------------------------
CASE_TAG = 0x4F4B_4431_0000_0001
PEAK_TAG = 0x4F4B_4431_5045_414B
HEADER_WORDS = 16
HDR_WORDS = 1
HDR_BURSTS = 2
HDR_VARIANTS = 3
HDR_TABLES = 4
HDR_ROUNDS = 5
HDR_RAMP = 6
HDR_SETTINGS = 7
HDR_SEGMENTS = 8
HDR_CHECKS = 9
HDR_TIMING = 10
CASE_LIMIT = 1 << 17
ROUND_BLOCK = 16
ROUND_MANUAL = 13
CAPTURE_STEP = 4
EQ_WORDS = 102

MANUAL_LATCHED = 1 << 0
MANUAL_REQUEST = 1 << 1
MANUAL_REFRESHED = 1 << 2
ROUND_TABLE = 0x8000

BURST_TRUNCATE = 1 << 0
BURST_LATENCY = 1 << 1
BURST_THROUGHPUT = 1 << 2

OBS_LOOP = 0
OBS_SILENT = 1
OBS_ZERO = 2

SETTING_NAMES = ("pa_delay", "pa_scale", "nominal_delay", "capture_skip", "energy_floor", "gain_floor",
                 "pivot_floor", "pa_tail", "capture_timeout", "obs_mode", "pa_compression",
                 "pa_compression_next", "latency_0", "latency_1", "latency_2", "latency_3",
                 "energy_floor_next", "pivot_floor_next", "eq_words", "overwrite_first", "overwrite_count",
                 "overwrite_value", "nominal_delay_next", "gain_floor_next", "gain_floor_last")

# Settings that only some runs write after the others, so that the files of
# the other runs keep their layout. The testbench reads one as 0 where the
# section is shorter.
EXTENDED_NAMES = ("pa_phase", "swap_command_edges", "swap_latency_0", "swap_latency_1", "swap_latency_2",
                  "swap_latency_3")

DEFAULT_SETTINGS = {
    "pa_delay": 30,
    "pa_scale": 16384,
    "nominal_delay": 32,
    "capture_skip": 64,
    "energy_floor": 4096,
    "gain_floor": 0x0010_0000,
    "pivot_floor": 1 << 16,
    "pa_tail": 4,
    "capture_timeout": 0x10_0000,
    "obs_mode": OBS_LOOP,
    "pa_compression": 8192,
    "pa_compression_next": 8192,
    "energy_floor_next": 4096,
    "pivot_floor_next": 1 << 16,
    "eq_words": EQ_WORDS,
    "overwrite_first": 0,
    "overwrite_count": 0,
    "overwrite_value": 0,
    "nominal_delay_next": 32,
    "gain_floor_next": 0x0010_0000,
    "gain_floor_last": 0x0010_0000,
}

# The lag that a round finds is the loop delay in core cycles divided by four:
# pa_delay converter samples plus the fixed latency of the port registers and
# the observation FIFO. The RTL gave pa_delay + 2 at every clk_obs phase, and
# the bench accepts one sample either side for the FIFO crossing.
LAG_LOW = 1
LAG_COUNT = 3
PEAK_LAGS = LAG_COUNT

# ----------------------------------------------------------------------------
# PA loopback (the testbench holds the same arithmetic)
# ----------------------------------------------------------------------------
PA_COS = 15396
PA_SIN = 5604


def saturate14(value):
    return max(-8192, min(8191, value))


def pa_output(sample, scale, compression, phase=0):
    """Observed (i, q) for a converter sample (i, q). phase turns the sample
    by an angle that grows with its power (AM/PM), and at 0 the compression
    is real."""
    in_i, in_q = sample
    power = (in_i * in_i + in_q * in_q) >> 15
    gain = 16384 - ((power * compression) >> 16)
    turn = (power * phase) >> 16
    compressed_i = (in_i * gain - in_q * turn) >> 14
    compressed_q = (in_q * gain + in_i * turn) >> 14
    rotated_i = (compressed_i * PA_COS - compressed_q * PA_SIN) >> 14
    rotated_q = (compressed_i * PA_SIN + compressed_q * PA_COS) >> 14
    return saturate14((rotated_i * scale) >> 16), saturate14((rotated_q * scale) >> 16)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def clamp16(value):
    return max(-32768, min(32767, value))


def marked_table(kind):
    """A table whose every entry differs with its neighbours' rings, so that a
    wrong table index shows in the converter samples."""
    entries = []
    for index in range(512):
        i, q = tx_model.ideal_point(index >> 4)
        neighbours = ((index >> 2) & 3) * 4 + (index & 3)
        if kind == 0:
            factor = 64 + neighbours - 8
            entries.append((clamp16(i * factor // 64), clamp16(q * factor // 64)))
        else:
            turn = neighbours - 8
            entries.append((clamp16(i - q * turn // 64 - q // 16), clamp16(q + i * turn // 64 + i // 16)))
    return entries


def scaled_table(entries, numerator, denominator):
    return [(clamp16(i * numerator // denominator), clamp16(q * numerator // denominator)) for i, q in entries]


def pack_entry(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


# ----------------------------------------------------------------------------
# Framer words
# ----------------------------------------------------------------------------
class Word:
    def __init__(self, value, gap=0, starts=None):
        self.value = value
        self.gap = gap
        self.starts = starts


class Expected:
    """A burst at the converter port. Only a burst that can follow a round
    keeps samples for the round's tables."""

    def __init__(self, symbols, flags=0, trained=False):
        self.symbols = list(symbols)
        self.flags = flags
        self.trained = trained


def burst(symbols, flags=BURST_LATENCY, gap=0, trained=False):
    """Words and the expected output of one ordinary burst."""
    values = tx_model.burst_words(symbols)
    words = [Word(value) for value in values]
    words[0].gap = gap
    words[0].starts = 0
    return words, [Expected(symbols, flags, trained)]


def random_symbols(generator, count):
    return [generator.randrange(32) for _ in range(count)]


def idle_latencies():
    """Latency of a burst whose first word is taken with the transmit path
    idle, for a handshake 0 to 3 clk_core edges after a clk_dac edge."""
    latencies = []
    for phase in range(4):
        offers = [(100 + phase, word) for word in tx_model.burst_words(list(range(4, 16)))]
        first = tx_model.simulate(offers).bursts[0]
        if first.handshake_cycle != 100 + phase:
            raise SystemExit("the transmit model does not take a word offered to an idle port at once")
        latencies.append(first.latency)
    return latencies


# ----------------------------------------------------------------------------
# Training round
# ----------------------------------------------------------------------------
def capture_of(samples, settings, lag):
    """Transmitted and observed captures of a round triggered by a burst with
    these converter samples, for one lag."""
    skip = settings["capture_skip"]

    def slot(index):
        return samples[index] if 0 <= index < len(samples) else (0, 0)

    tx = [slot(skip + n) for n in range(align_model.CAPTURE_SAMPLES)]
    if settings["obs_mode"] == OBS_ZERO:
        obs = [(0, 0)] * align_model.CAPTURE_SAMPLES
    else:
        obs = [pa_output(slot(skip + m - lag), settings["pa_scale"], settings["pa_compression"],
                         settings.get("pa_phase", 0))
               for m in range(align_model.CAPTURE_SAMPLES)]
    return tx, obs


def overwritten_code(tx, obs, lag, settings):
    """Code of a round whose observed capture is overwritten after its gain
    pass, from the fit stage on."""
    sums = fit_model.gain_pass(tx, obs, lag)
    detail = fit_model.gain_result(sums, settings["gain_floor"])
    changed = list(obs)
    value = settings["overwrite_value"]
    sample = (wrap16(value), wrap16(value >> 16))
    first = settings["overwrite_first"]
    for index in range(first, first + settings["overwrite_count"]):
        changed[index] = sample
    rows = fit_model.basis_rows(tx, changed, lag, detail["norm"])
    _, overflow = fit_model.writeback(fit_model.normal_equations(rows), detail["exponent"])
    return fit_model.CODE_EXPONENT if overflow else align_model.CODE_DONE


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_outcome(tx, obs, settings):
    """Code, lag, gain, exponent and table of a round on these captures."""
    config = {name: settings[name] for name in ("nominal_delay", "energy_floor", "gain_floor", "pivot_floor")}
    result = train_model.training_round(tx, obs, config)
    return {"code": result.code, "lag": result.delay, "gain": result.gain or (0, 0),
            "exponent": result.exponent or 0, "table": result.entries, "eq": result.eq,
            "gain_squared": result.gain_detail["gsq"] if result.gain_detail else None,
            "peak": result.search.metric}


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed, **settings):
        self.name = name
        self.random = random.Random(seed)
        self.settings = dict(DEFAULT_SETTINGS)
        self.settings.update(settings)
        self.words = []
        self.segments = []
        self.expected = []
        self.tables = [marked_table(0), marked_table(1)]
        self.rounds = []
        self.checks = []
        self.timing = []
        self.generator = "model/gen_cases.py"
        self.extended = False
        self.ramp = tx_model.linear_ramp()
        for phase, latency in enumerate(idle_latencies()):
            self.settings["latency_%d" % phase] = latency

    def symbols(self, count):
        return random_symbols(self.random, count)

    def segment(self, *parts):
        """A segment from (words, expected) parts, sent in one go."""
        first_word = len(self.words)
        first_burst = len(self.expected)
        for words, expected in parts:
            base = len(self.expected) - first_burst
            for word in words:
                starts = None if word.starts is None else base + word.starts
                self.words.append(Word(word.value, word.gap, starts))
            self.expected.extend(expected)
        self.segments.append((first_word, len(self.words) - first_word, first_burst,
                              len(self.expected) - first_burst))
        return len(self.segments) - 1

    def burst_samples(self, expected, variant):
        samples, _ = tx_model.burst_samples(expected.symbols, self.tables[variant], self.ramp)
        return samples

    def add_round(self, trigger, variant, fixed_code=0, lags=True, **changes):
        """A round triggered by expected burst number trigger, sent on table
        variant; one table variant is added for every lag it may find."""
        settings = dict(self.settings)
        settings.update(changes)
        samples = self.burst_samples(self.expected[trigger], variant)
        lag_first = settings["pa_delay"] + LAG_LOW
        lag_count = LAG_COUNT if lags else 0
        block = {"lag_first": lag_first, "lag_count": lag_count, "variant_first": len(self.tables),
                 "fixed_code": fixed_code, "lags": [], "tx": None, "obs": []}
        for lag in range(lag_first, lag_first + max(lag_count, 1)):
            tx, obs = capture_of(samples, settings, lag)
            block["tx"] = tx
            if not lags:
                break
            block["obs"].append(obs)
            outcome = round_outcome(tx, obs, settings)
            if outcome["code"] == align_model.CODE_DONE and outcome["lag"] != lag:
                raise SystemExit("%s: the model finds lag %d on a capture made at lag %d"
                                 % (self.name, outcome["lag"], lag))
            block["lags"].append(outcome)
            if outcome["table"] is not None:
                self.tables.append(outcome["table"])
            else:
                self.tables.append(self.tables[variant])
        self.rounds.append(block)
        return block

    # ------------------------------------------------------------------------
    def image(self):
        variants = len(self.tables)
        body = []
        header = [0] * HEADER_WORDS
        header[0] = CASE_TAG

        def section(slot, entries, count=None):
            header[slot] = ((len(entries) if count is None else count) << 32) | (HEADER_WORDS + len(body))
            body.extend(entries)

        words = []
        for word in self.words:
            tag = 0 if word.starts is None else word.starts + 1
            words.append((tag << 48) | (word.gap << 32) | word.value)
        section(HDR_WORDS, words)

        segments = []
        for first_word, word_count, first_burst, burst_count in self.segments:
            segments.append((burst_count << 52) | (first_burst << 40) | (word_count << 24) | first_word)
        section(HDR_SEGMENTS, segments)

        ramp = list(self.ramp)
        section(HDR_RAMP, ramp)
        names = SETTING_NAMES + (EXTENDED_NAMES if self.extended else ())
        settings = [self.settings[name] & 0xFFFFFFFF for name in names]
        section(HDR_SETTINGS, settings)
        if self.checks:
            section(HDR_CHECKS, self.checks)
        if self.timing:
            section(HDR_TIMING, self.timing)
        tables = [pack_entry(entry) for table in self.tables for entry in table]
        section(HDR_TABLES, tables, variants)
        header[HDR_VARIANTS] = variants << 32

        # Burst index first, then the samples it points at
        index_slot = HEADER_WORDS + len(body)
        body.extend([0] * len(self.expected))
        header[HDR_BURSTS] = (len(self.expected) << 32) | index_slot
        for number, expected in enumerate(self.expected):
            base = HEADER_WORDS + len(body)
            stored = variants if expected.trained else 2
            for variant in range(stored):
                samples = self.burst_samples(expected, variant)
                body.extend(pack_entry(sample) for sample in samples)
            body[index_slot - HEADER_WORDS + number] = ((stored << 56) | (expected.flags << 48)
                                                        | (len(samples) << 32) | base)

        rounds_slot = HEADER_WORDS + len(body)
        body.extend([0] * (ROUND_BLOCK * len(self.rounds)))
        header[HDR_ROUNDS] = (len(self.rounds) << 32) | rounds_slot
        for number, block in enumerate(self.rounds):
            at = rounds_slot - HEADER_WORDS + ROUND_BLOCK * number
            body[at] = ((block["fixed_code"] << 48) | (block["variant_first"] << 32)
                        | (block["lag_count"] << 16) | block["lag_first"])
            for lag_index, outcome in enumerate(block["lags"]):
                gain = pack_entry(outcome["gain"])
                body[at + 1 + lag_index] = (outcome["exponent"] << 48) | (outcome["code"] << 32) | gain
            if "manual" in block:
                body[at + ROUND_MANUAL] = block["manual"]
            # Equation SRAM words 0 to 101 of each lag's round, then every
            # fourth captured sample. A round stopped by its first pivot
            # leaves the equations of the fit stage in words 0 to 89.
            if block["lags"] and all(outcome["code"] in (align_model.CODE_DONE, fit_model.CODE_PIVOT)
                                     for outcome in block["lags"]):
                body[at + 14] = HEADER_WORDS + len(body)
                for outcome in block["lags"]:
                    body.extend(outcome["eq"].get(word, 0) for word in range(EQ_WORDS))
            capture_base = HEADER_WORDS + len(body)
            body.extend(pack_entry(sample) for sample in block["tx"][::CAPTURE_STEP])
            for obs in block["obs"]:
                body.extend(pack_entry(sample) for sample in obs[::CAPTURE_STEP])
            body[at + 15] = capture_base

        image = header + body
        if len(image) > CASE_LIMIT:
            raise SystemExit("%s: %d words, more than the bench holds" % (self.name, len(image)))
        return image

    def peak_image(self):
        image = [PEAK_TAG, (PEAK_LAGS << 32) | len(self.rounds)]
        for number, block in enumerate(self.rounds):
            entries = [0] * PEAK_LAGS
            if block["obs"]:
                if len(block["lags"]) != PEAK_LAGS:
                    raise SystemExit("%s: round %d has %d lags, the peak data holds %d"
                                     % (self.name, number, len(block["lags"]), PEAK_LAGS))
                for lag_index, outcome in enumerate(block["lags"]):
                    lag = block["lag_first"] + lag_index

                    # The bench finds the capture from RESULT_DELAY where the
                    # case file lists the lags, so the search must find it.
                    if block["lag_count"] and outcome["lag"] != lag:
                        raise SystemExit("%s: round %d finds lag %d on a capture made at lag %d"
                                         % (self.name, number, outcome["lag"], lag))
                    entries[lag_index] = (lag << 32) | outcome["peak"]
            image.extend(entries)
        return image

    def write(self, folder, peaks=False):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s generated this file\n" % self.generator)
            for value in (self.peak_image() if peaks else self.image()):
                handle.write("%x\n" % value)
        return path


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", 1)
    case.segment(burst(case.symbols(12)))

    # The capture opens on 448 samples of inner-ring symbols, about 15 dB
    # below the rest, so the block exponent must cover a quiet start.
    quiet = [case.random.randrange(4) for _ in range(112 + 16)]
    case.segment(burst(quiet + case.symbols(272), BURST_LATENCY | BURST_THROUGHPUT))
    for _ in range(4):
        case.segment(burst(case.symbols(60), BURST_LATENCY, gap=600, trained=True))
    case.add_round(1, 0)
    return case


def case_reset_core():
    case = Case("reset_core", 2)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(200), BURST_TRUNCATE))
    case.segment(burst(case.symbols(40)))
    case.segment(burst(case.symbols(400)))
    case.segment(burst(case.symbols(40), trained=True))
    case.add_round(1, 0, fixed_code=align_model.CODE_CORE_RESET, lags=False)
    case.add_round(3, 0)
    return case


def case_reset_dac():
    case = Case("reset_dac", 3)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(200), BURST_TRUNCATE))
    case.segment(burst(case.symbols(40)))
    return case


def case_reset_axi():
    case = Case("reset_axi", 4, nominal_delay=44, pa_delay=44)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(300)))
    case.segment(burst(case.symbols(40), trained=True))
    case.add_round(1, 0)
    return case


def case_reset_obs():
    # Rounds 2 to 5 all trigger on segment 3: three are cut by rst_obs_n in
    # their gain, fit and solve stages, and the last completes. The third
    # block holds the equation words that the fit stage leaves, which a
    # pivot floor above every pivot keeps in the model.
    case = Case("reset_obs", 5)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(300)))
    case.segment(burst(case.symbols(40)))
    case.segment(burst(case.symbols(400)))
    case.segment(burst(case.symbols(40), trained=True))
    case.add_round(1, 0, fixed_code=align_model.CODE_OBS_RESET, lags=False)
    case.add_round(3, 0)
    block = case.add_round(3, 0, pivot_floor=0xFFFF_FFFF)
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {fit_model.CODE_PIVOT}:
        raise SystemExit("reset_obs: the model gives codes %s for the fit-stage words" % sorted(codes))
    block["fixed_code"] = align_model.CODE_OBS_RESET
    return case


def case_axi_windows():
    case = Case("axi_windows", 6, pa_tail=4)
    symbols = case.symbols(10)
    values = tx_model.burst_words(symbols)
    values[1] |= 1 << 30
    words = [Word(value) for value in values]
    words[0].starts = 0
    case.segment((words, [Expected(symbols, BURST_LATENCY)]))
    format_word = tx_model.make_word(case.symbols(5), start=True, count=0)
    orphan = tx_model.make_word(case.symbols(5))
    case.segment(([Word(format_word, gap=20), Word(orphan, gap=20)], []))
    case.segment(burst(case.symbols(12)))
    return case


def case_failure(name, seed, trained=False, **settings):
    case = Case(name, seed, **settings)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(300)))
    case.segment(burst(case.symbols(40), trained=trained))
    return case


def case_fail_silent():
    # A second round sees the loop, with an energy floor above its peak.
    case = case_failure("fail_silent", 7, obs_mode=OBS_SILENT, capture_timeout=8000,
                        energy_floor_next=0x4000_0000)
    case.segment(burst(case.symbols(300)))
    case.add_round(1, 0, fixed_code=align_model.CODE_CAPTURE_TIMEOUT, lags=False)
    block = case.add_round(3, 0, obs_mode=OBS_LOOP, energy_floor=case.settings["energy_floor_next"])
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_LOW_ENERGY}:
        raise SystemExit("fail_silent: the model gives codes %s in the second round" % sorted(codes))
    block["fixed_code"] = align_model.CODE_LOW_ENERGY
    return case


def case_fail_zero():
    # A second round sees the loop with a pivot floor above every pivot, so
    # it stops at row 0 and leaves the fit stage's equations in the SRAM.
    case = case_failure("fail_zero", 8, obs_mode=OBS_ZERO, pivot_floor_next=0xFFFF_FFFF,
                        eq_words=len(fit_model.ENTRY_PAIRS))
    case.segment(burst(case.symbols(300)))
    block = case.add_round(1, 0)
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_LOW_ENERGY}:
        raise SystemExit("fail_zero: the model gives codes %s" % sorted(codes))
    block["fixed_code"] = align_model.CODE_LOW_ENERGY
    block["lag_count"] = 0
    block = case.add_round(3, 0, obs_mode=OBS_LOOP, pivot_floor=case.settings["pivot_floor_next"])
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {fit_model.CODE_PIVOT}:
        raise SystemExit("fail_zero: the model gives codes %s in the second round" % sorted(codes))
    block["fixed_code"] = fit_model.CODE_PIVOT

    # A third round on ring-1 symbols, whose small exponent 64 full-scale
    # observed samples overflow once they replace the capture in the fit
    case.settings.update(overwrite_first=512, overwrite_count=64, overwrite_value=0x1FFF_1FFF)
    quiet = [case.random.randrange(4, 16) for _ in range(300)]
    case.segment(burst(quiet))
    block = case.add_round(4, 0, obs_mode=OBS_LOOP)
    for lag_index, outcome in enumerate(block["lags"]):
        code = overwritten_code(block["tx"], block["obs"][lag_index], block["lag_first"] + lag_index,
                                case.settings)
        if outcome["code"] != align_model.CODE_DONE or code != fit_model.CODE_EXPONENT:
            raise SystemExit("fail_zero: the overwritten capture gives codes %d and %d" % (outcome["code"], code))
        outcome["code"] = code
    block["fixed_code"] = fit_model.CODE_EXPONENT
    return case


def case_fail_range():
    case = case_failure("fail_range", 9, pa_delay=46, nominal_delay=32, nominal_delay_next=46)
    block = case.add_round(1, 0)
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_END_LAG}:
        raise SystemExit("fail_range: the model gives codes %s" % sorted(codes))
    block["fixed_code"] = align_model.CODE_END_LAG
    block["lag_count"] = 0

    # With the search centred on the loop, a gain floor one above the
    # largest squared gain of the three lags ends the second round with
    # code 7, and a floor equal to the smallest lets the third complete.
    case.segment(burst(case.symbols(300)))
    case.segment(burst(case.symbols(40), trained=True))
    probe = case.add_round(3, 0, nominal_delay=case.settings["nominal_delay_next"])
    squares = [outcome["gain_squared"] for outcome in probe["lags"]]
    case.rounds.pop()
    del case.tables[probe["variant_first"]:]
    case.settings.update(gain_floor_next=max(squares) + 1, gain_floor_last=min(squares))
    block = case.add_round(3, 0, nominal_delay=case.settings["nominal_delay_next"],
                           gain_floor=case.settings["gain_floor_next"])
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {fit_model.CODE_LOW_GAIN}:
        raise SystemExit("fail_range: the model gives codes %s with the raised gain floor" % sorted(codes))
    block["fixed_code"] = fit_model.CODE_LOW_GAIN
    block = case.add_round(3, 0, nominal_delay=case.settings["nominal_delay_next"],
                           gain_floor=case.settings["gain_floor_last"])
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_DONE}:
        raise SystemExit("fail_range: the model gives codes %s with the gain floor at the gain" % sorted(codes))
    return case


def case_full_scale():
    # The block exponent bounds every equation entry, so a saturated signal
    # completes the round rather than ending it with an overflow.
    # The search window starts one lag below the loop delay's range, so the
    # lag is found in the first group of four lags.
    case = case_failure("full_scale", 10, trained=True, pa_scale=65536,
                        nominal_delay=DEFAULT_SETTINGS["pa_delay"] + LAG_LOW + 15)
    case.tables[0] = scaled_table(case.tables[0], 4, 1)

    # Ramp gains up to 1.5 saturate the ramp stage as well.
    case.ramp = [tx_model.ramp_word(min(12288, 192 * (k + 1)), max(0, 12288 - 192 * (k + 1))) for k in range(64)]
    block = case.add_round(1, 0)
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_DONE}:
        raise SystemExit("full_scale: the model gives codes %s" % sorted(codes))
    return case


def case_framing():
    case = Case("framing", 11, pa_tail=9)
    parts = []
    for count in range(1, 12):
        parts.append(burst(case.symbols(count), BURST_LATENCY, gap=150 if count % 3 == 0 else 0))
    symbols = case.symbols(6)
    words = [Word(tx_model.make_word(symbols[:1], start=True), starts=0),
             Word(tx_model.make_word(symbols[1:], end=True))]
    parts.append((words, [Expected(symbols, 0)]))
    case.segment(*parts)
    case.segment(burst(case.symbols(100), BURST_LATENCY, gap=100))

    symbols = case.symbols(15)
    values = tx_model.burst_words(symbols)
    values[1] |= 2 << 30
    words = [Word(value) for value in values]
    words[0].starts = 0
    case.segment((words, [Expected(symbols, BURST_LATENCY)]))

    symbols = case.symbols(10)
    values = tx_model.burst_words(symbols)
    words = [Word(values[0], starts=0),
             Word(tx_model.make_word(case.symbols(5), count=0)),
             Word(tx_model.make_word(case.symbols(5), count=7)),
             Word(values[1])]
    case.segment((words, [Expected(symbols, BURST_LATENCY)]))

    symbols = case.symbols(10)
    late = case.symbols(5)
    words = [Word(tx_model.make_word(symbols[:5], start=True), starts=0),
             Word(tx_model.make_word(symbols[5:])),
             Word(tx_model.make_word(late, end=True), gap=800),
             Word(tx_model.make_word(case.symbols(5)), gap=40),
             Word(tx_model.make_word(case.symbols(3), end=True), gap=40)]
    case.segment((words, [Expected(symbols, BURST_LATENCY)]))
    case.segment(burst(case.symbols(7), BURST_LATENCY, gap=40))
    return case


def case_rounds():
    # Round 1's swap is taken at the next burst boundary of the traffic, so
    # round 2 triggers on round 1's table. Round blocks 1 to 3 are round 2
    # for each lag that round 1 can find.
    case = Case("rounds", 12, pa_compression_next=12288)
    case.segment(burst(case.symbols(5), flags=0))
    case.segment(burst(case.symbols(300), BURST_LATENCY, trained=True))
    case.segment(burst(case.symbols(20), trained=True))
    first = case.add_round(1, 0)
    for lag_index in range(LAG_COUNT):
        block = case.add_round(1, first["variant_first"] + lag_index,
                               pa_compression=case.settings["pa_compression_next"])
        codes = {outcome["code"] for outcome in block["lags"]}
        if codes != {align_model.CODE_DONE}:
            raise SystemExit("rounds: the model gives codes %s in round 2" % sorted(codes))
    return case


# ----------------------------------------------------------------------------
# Swap between bursts
# ----------------------------------------------------------------------------
BOUNDARY_OFFSETS = (-40, -3, -2, -1, 0, 3, 4, 32, 33)
FIRST_OFFER = 100


def offers_of(*bursts):
    """Offers of a framer that keeps one word ahead, from FIRST_OFFER on."""
    return [(FIRST_OFFER, word) for symbols in bursts for word in tx_model.burst_words(symbols)]


def last_issue(burst_result):
    return burst_result.issue_cycle + 16 * (len(burst_result.symbols) - 1)


def gap_slots(earlier, later):
    """Empty sample slots at the converter port between two bursts."""
    last_sample = earlier.first_dac_cycle + 4 * (earlier.sample_count - 1)
    return (later.first_dac_cycle - last_sample) // 4 - 1


def boundary_entry(first, second, offset):
    """Timing of burst B after burst A with a SWAP during A, B's first word
    taken at IL + 256 + offset. Every edge from A's second issue to IL can
    see the swap pending first, and each must give the same B."""
    alone = tx_model.simulate(offers_of(first)).bursts[0]
    il = last_issue(alone)
    offers = offers_of(first) + [(il + 256 + offset, word) for word in tx_model.burst_words(second)]
    outcomes = set()
    for pending in (alone.issue_cycle + 1, alone.issue_cycle + 40, il, il + 252):
        result = tx_model.simulate(offers, swap_requests=[pending])
        a_burst, b_burst = result.bursts
        handshake = result.handshakes[len(tx_model.burst_words(first))][1]
        if a_burst.issue_cycle != alone.issue_cycle or handshake != il + 256 + offset:
            raise SystemExit("swap_boundary: the model does not take B's first word at IL + %d" % (256 + offset))
        swapped = sum(1 for done in result.swap_edges if done < b_burst.issue_cycle + 2) % 2
        outcomes.add((b_burst.issue_cycle - il, b_burst.latency, gap_slots(a_burst, b_burst), swapped))
    if len(outcomes) != 1:
        raise SystemExit("swap_boundary: B depends on when A's swap became pending at d = %d: %s"
                         % (offset, sorted(outcomes)))
    issue, latency, gap, swapped = outcomes.pop()
    if not swapped:
        raise SystemExit("swap_boundary: B reads the old table at d = %d" % offset)
    if offset <= -2 and (issue, gap) != (256, 0):
        raise SystemExit("swap_boundary: B ready in time issues at IL + %d at d = %d" % (issue, offset))
    if offset > -2 and not 17 <= latency <= 20:
        raise SystemExit("swap_boundary: latency %d from idle at d = %d" % (latency, offset))
    return (gap << 48) | (latency << 32) | (issue << 16) | (offset & 0xFFFF)


def case_swap_boundary():
    case = Case("swap_boundary", 31, pa_tail=4)
    for offset in BOUNDARY_OFFSETS:
        first = case.symbols(8)
        second = case.symbols(10)
        case.segment(burst(first, flags=0))
        case.segment(burst(second, flags=0))
        case.timing.append(boundary_entry(first, second, offset))
    return case


def case_swap_traffic():
    # Five bursts back to back with a SWAP during the second. The swap must
    # hold no burst back, and the third burst on reads the other table.
    case = Case("swap_traffic", 32)
    bursts = [case.symbols(case.random.randrange(20, 61)) for _ in range(5)]
    case.segment(*[burst(symbols, flags=0) for symbols in bursts])
    alone = tx_model.simulate(offers_of(*bursts)).bursts
    outcomes = set()
    for pending in (alone[1].issue_cycle + 1, alone[1].issue_cycle + 40, last_issue(alone[1])):
        result = tx_model.simulate(offers_of(*bursts), swap_requests=[pending])
        entries = []
        for number, burst_result in enumerate(result.bursts):
            swapped = sum(1 for done in result.swap_edges if done < burst_result.issue_cycle + 2) % 2
            gap = gap_slots(result.bursts[number - 1], burst_result) if number else 0
            entries.append((gap << 48) | swapped)
        outcomes.add(tuple(entries))
    if len(outcomes) != 1:
        raise SystemExit("swap_traffic: the bursts depend on when the swap became pending")
    case.timing = list(outcomes.pop())
    if [entry & 1 for entry in case.timing] != [0, 0, 1, 1, 1] or any(entry >> 48 for entry in case.timing):
        raise SystemExit("swap_traffic: the model gives %s" % ["%x" % entry for entry in case.timing])
    return case


# ----------------------------------------------------------------------------
# Swap and a start word with no burst running
# ----------------------------------------------------------------------------
# h falls on a clk_axi edge, so it is even. With h on a clk_dac edge the
# swap is first seen pending at an issue slot, where the burst goes first
# whatever the hold, so both phases are swept.
IDLE_WORD_OFFSETS = range(-12, 13)
IDLE_WORD_PHASES = (2, 0)
IDLE_WORD_COMMAND = 400


def idle_word_entry(symbols, offset, phase):
    """Timing of a burst of one word taken at w = h + offset on a drained
    path, with a SWAP write's address handshake at h, h % 4 = phase."""
    command = IDLE_WORD_COMMAND + phase
    handshake = command + offset
    pending = command + SWAP_COMMAND_EDGES
    result = tx_model.simulate([(handshake, word) for word in tx_model.burst_words(symbols)],
                               swap_requests=[pending])
    what = "swap_idle_word: d = %d, h %% 4 = %d" % (offset, phase)
    if result.handshakes[0][1] != handshake or len(result.bursts) != 1 or len(result.swap_edges) != 1:
        raise SystemExit("%s: the model does not take the word at w or make one burst and one swap" % what)
    first = result.bursts[0]
    done = result.swap_edges[0]
    swapped = done < first.issue_cycle + 2
    met = pending <= first.issue_cycle and done >= handshake

    # The interface's rules, so that a change of the model's hold shows here
    if swapped != (pending <= handshake):
        raise SystemExit("%s: the swap %s the burst" % (what, "goes ahead of" if swapped else "follows"))
    if not 17 <= first.latency <= (22 if swapped else 20):
        raise SystemExit("%s: latency %d" % (what, first.latency))
    return (first.latency << 32) | (phase << 24) | (int(met) << 17) | (int(swapped) << 16) | (offset & 0xFFFF)


def case_swap_idle_word():
    case = Case("swap_idle_word", 35, pa_tail=4)
    for phase in IDLE_WORD_PHASES:
        for offset in IDLE_WORD_OFFSETS:
            symbols = case.symbols(3)
            if case.burst_samples(Expected(symbols), 0) == case.burst_samples(Expected(symbols), 1):
                raise SystemExit("swap_idle_word: both tables give the same samples for %s" % symbols)
            case.segment(burst(symbols, flags=0))
            case.timing.append(idle_word_entry(symbols, offset, phase))
    return case


def case_round_clear():
    # Round 0 times out with no burst, round 1 completes on segment 1.
    case = Case("round_clear", 33, capture_timeout=300)
    case.segment(burst(case.symbols(12)))
    case.segment(burst(case.symbols(300)))
    case.segment(burst(case.symbols(40), trained=True))
    case.add_round(1, 0, fixed_code=align_model.CODE_CAPTURE_TIMEOUT, lags=False)
    block = case.add_round(1, 0, capture_timeout=DEFAULT_SETTINGS["capture_timeout"])
    codes = {outcome["code"] for outcome in block["lags"]}
    if codes != {align_model.CODE_DONE}:
        raise SystemExit("round_clear: the model gives codes %s in round 1" % sorted(codes))
    return case


def case_reset_axi_window():
    case = Case("reset_axi_window", 34)
    case.segment(burst(case.symbols(12)))
    return case


RUNS = (case_workload, case_reset_core, case_reset_dac, case_reset_axi, case_reset_obs, case_axi_windows,
        case_fail_silent, case_fail_zero, case_fail_range, case_full_scale, case_framing, case_rounds,
        case_swap_boundary, case_swap_traffic, case_round_clear, case_reset_axi_window, case_swap_idle_word)


# ----------------------------------------------------------------------------
# Runs of the manual swap
# ----------------------------------------------------------------------------
# Every run bursts on segment 0, triggers its rounds with segment 1 and
# checks the live table with segment 2 after each checkpoint.
def manual_case(name, seed, ring_weights=None, **settings):
    case = Case(name, seed, **settings)
    case.generator = "model/gen_cases.py --manual"
    case.model = swap_model.Tables(0, 1)
    case.segment(burst(case.symbols(12)))
    if ring_weights is None:
        case.segment(burst(case.symbols(300)))
    else:
        case.segment(burst(ring_symbols(case.random, 300, ring_weights)))
    case.segment(burst(case.symbols(40), trained=True))
    return case


RING_SYMBOLS = ((0, 4), (4, 16), (16, 32))


def ring_symbols(generator, count, weights):
    """Random symbols whose rings are drawn with these weights."""
    symbols = []
    for _ in range(count):
        ring = generator.choices(range(3), weights)[0]
        symbols.append(generator.randrange(*RING_SYMBOLS[ring]))
    return symbols


def table_word(content):
    if isinstance(content, tuple):
        return ROUND_TABLE + content[1]
    return content


def checkpoint(case):
    pending, live, table0, table1 = case.model.state()
    case.checks.append((int(pending) << 48) | (live << 32) | (table_word(table1) << 16) | table_word(table0))


def manual_round(case, trigger, variant, manual_swap, held_swap=False, cut=False, **changes):
    """A round and what it leaves in the tables. held_swap is a SWAP command
    held in its refresh, cut an observation reset once the refresh has
    started, which it runs to its end."""
    number = len(case.rounds)
    block = case.add_round(trigger, variant, **changes)
    codes = {outcome["code"] for outcome in block["lags"]}
    if len(codes) != 1:
        raise SystemExit("%s: round %d ends with codes %s at its lags" % (case.name, number, sorted(codes)))
    code = codes.pop()
    refreshed = code == align_model.CODE_DONE
    if cut:
        if not refreshed:
            raise SystemExit("%s: round %d never reaches its refresh" % (case.name, number))
        code = align_model.CODE_OBS_RESET
        for outcome in block["lags"]:
            outcome["code"] = code
    if code != align_model.CODE_DONE:
        block["fixed_code"] = code
    case.model.round_end(code, manual_swap, ("round", number) if refreshed else None, held_swap)
    request = held_swap or swap_model.swap_requested(code, manual_swap)
    block["manual"] = ((MANUAL_LATCHED if manual_swap else 0) | (MANUAL_REQUEST if request else 0)
                       | (MANUAL_REFRESHED if refreshed else 0))
    return code


def case_manual_swap():
    # Two rounds refused in turn, then the second table approved by SWAP
    case = manual_case("manual_swap", 21, pa_compression_next=12288)
    manual_round(case, 1, 0, manual_swap=True)
    checkpoint(case)
    manual_round(case, 1, 0, manual_swap=True, pa_compression=case.settings["pa_compression_next"])
    checkpoint(case)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    return case


def case_manual_latch():
    # The bit written during each round acts from the next. A SWAP command
    # brings TABLE0 back, so that every round triggers on variant 0.
    case = manual_case("manual_latch", 22, pa_compression_next=12288)
    manual_round(case, 1, 0, manual_swap=False)
    case.model.gap()
    checkpoint(case)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    manual_round(case, 1, 0, manual_swap=True, pa_compression=case.settings["pa_compression_next"])
    checkpoint(case)
    manual_round(case, 1, 0, manual_swap=False)
    case.model.gap()
    checkpoint(case)
    return case


def case_manual_codes():
    # With the bit at 1: code 6, a SWAP held in the refresh, and code 4 from
    # an observation reset in the refresh
    case = manual_case("manual_codes", 23, pa_compression_next=12288, energy_floor_next=0x4000_0000)
    code = manual_round(case, 1, 0, manual_swap=True, energy_floor=case.settings["energy_floor_next"])
    if code != align_model.CODE_LOW_ENERGY:
        raise SystemExit("manual_codes: the model gives code %d with the raised energy floor" % code)
    checkpoint(case)
    manual_round(case, 1, 0, manual_swap=True, held_swap=True)
    case.model.gap()
    checkpoint(case)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    manual_round(case, 1, 0, manual_swap=True, cut=True, pa_compression=case.settings["pa_compression_next"])
    checkpoint(case)
    return case


def case_manual_resets():
    # rst_axi_n in a refused round, then a refused round with TABLE1 live
    # and rst_core_n after it. TABLE1 is written back to variant 1 through
    # its window before the SWAP command.
    case = manual_case("manual_resets", 24)
    manual_round(case, 1, 0, manual_swap=True)
    checkpoint(case)
    case.model.window_write(1, 1)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    manual_round(case, 1, 1, manual_swap=True)
    checkpoint(case)
    case.model.core_reset()
    checkpoint(case)
    return case


def saturated_gains(coefficients):
    """Ring gains of lane 0 (next ring code 0 or 2) whose real or imaginary
    part is above +32767 after rounding."""
    found = []
    for ring in range(3):
        for previous in range(4):
            for following in (0, 2):
                gain = fit_model.ring_gain_rounded(coefficients, ring, previous, following)
                if max(gain) > 32767:
                    found.append((ring, previous, following, gain))
    return found


def case_manual_saturate():
    # Strong compression on a burst mostly of inner-ring symbols drives the
    # upper coefficients of segment 2 to full scale, and ring code 2 reads
    # them at full weight, so lane 0 ring gains pass +32767 before their
    # saturation at every lag. The refused table is read through its window,
    # then approved by SWAP and sent.
    case = manual_case("manual_saturate", 26, ring_weights=(2, 4, 1), pa_compression=150000)
    manual_round(case, 1, 0, manual_swap=True)
    for lag_index, outcome in enumerate(case.rounds[0]["lags"]):
        coefficients = fit_model.coefficients_of(outcome["eq"])
        if not saturated_gains(coefficients):
            raise SystemExit("manual_saturate: no lane 0 ring gain above +32767 at lag %d"
                             % (case.rounds[0]["lag_first"] + lag_index))
    checkpoint(case)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    return case


# Core edges from the handshake of a COMMAND write with SWAP, at a clk_axi
# edge, to the first edge that sees swap_pending: the command register in
# clk_axi, the pulse in clk_core and the pending flag.
SWAP_COMMAND_EDGES = 5


def swap_latencies():
    """Latency of a burst from idle whose first word is taken at the first
    edge that sees a pending swap, with the tx gate closed, for a handshake
    0 to 3 clk_core edges after a clk_dac edge."""
    latencies = []
    for phase in range(4):
        handshake = 100 + phase
        offers = [(handshake, word) for word in tx_model.burst_words(list(range(4, 16)))]
        result = tx_model.simulate(offers, swap_requests=[handshake])
        first = result.bursts[0]
        if first.handshake_cycle != handshake or first.issue_cycle < result.swap_edges[0]:
            raise SystemExit("the transmit model does not take the swap ahead of the first word")
        latencies.append(first.latency)
    return latencies


def imaginary_saturated(coefficients):
    """Ring gains of lane 0 whose imaginary part is above +32767 after
    rounding."""
    return [found for found in saturated_gains(coefficients) if found[3][1] > 32767]


def case_manual_ampm():
    # The loop's amplifier turns each sample by an angle that grows with its
    # power, against the fixed turn that the gain pass takes out, so the
    # refresh drives imaginary halves of ring gains past +32767 on the same
    # inner-ring burst as manual_saturate. The refused table is read through
    # its window, approved by SWAP and sent. Segment 3 is then sent with a
    # SWAP command whose pending flag meets its first word.
    case = manual_case("manual_ampm", 26, ring_weights=(2, 4, 1), pa_compression=150000, pa_phase=-80000,
                       swap_command_edges=SWAP_COMMAND_EDGES)
    case.extended = True
    for phase, latency in enumerate(swap_latencies()):
        case.settings["swap_latency_%d" % phase] = latency
    manual_round(case, 1, 0, manual_swap=True)
    for lag_index, outcome in enumerate(case.rounds[0]["lags"]):
        if outcome["code"] != align_model.CODE_DONE:
            raise SystemExit("manual_ampm: code %d at lag %d" % (outcome["code"],
                                                                 case.rounds[0]["lag_first"] + lag_index))
        if not imaginary_saturated(fit_model.coefficients_of(outcome["eq"])):
            raise SystemExit("manual_ampm: no lane 0 ring gain with its imaginary half above +32767 at lag %d"
                             % (case.rounds[0]["lag_first"] + lag_index))
    checkpoint(case)
    case.model.swap_command()
    case.model.gap()
    checkpoint(case)
    case.segment(burst(case.symbols(12), trained=True))
    return case


MANUAL_RUNS = (case_manual_swap, case_manual_latch, case_manual_codes, case_manual_resets, case_manual_saturate,
               case_manual_ampm)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="folder (default: tests/cases, or tests/cases/manual with --manual)")
    parser.add_argument("--peaks", action="store_true", help="write the peak data of RESULT_PEAK instead")
    parser.add_argument("--manual", action="store_true",
                        help="write the runs of the manual swap and their peak data instead")
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    args = parser.parse_args()
    out = args.out or os.path.join(HERE, "..", "tests", "cases", "manual" if args.manual else "")
    os.makedirs(out, exist_ok=True)
    if args.manual:
        os.makedirs(os.path.join(out, "peaks"), exist_ok=True)
    for build in (MANUAL_RUNS if args.manual else RUNS):
        name = build.__name__[len("case_"):]
        if args.runs and name not in args.runs:
            continue
        case = build()
        if args.manual:
            case.write(out)
            case.write(os.path.join(out, "peaks"), peaks=True)
        else:
            case.write(out, args.peaks)
        if args.peaks:
            summary = ", ".join("round %d: %s" % (number, [outcome["peak"] for outcome in block["lags"]]
                                                  if block["obs"] else [0])
                                for number, block in enumerate(case.rounds))
            print("%-14s %6d words  %s" % (name, len(case.peak_image()), summary))
            continue
        summary = ", ".join("round %d: %s" % (number, [outcome["code"] for outcome in block["lags"]]
                                              or [block["fixed_code"]])
                            for number, block in enumerate(case.rounds))
        print("%-14s %6d words  %s" % (name, len(case.image()), summary))


if __name__ == "__main__":
    main()

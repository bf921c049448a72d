#!/usr/bin/env python3
# ============================================================================
# unit_vectors.py : unit testbench vectors from the reference model
# ============================================================================
"""Write the stimulus and expected results of one unit testbench.

Each case of a unit gets a folder of hex files and a file 'plusargs' with
the counts and settings that its testbench reads. --corrupt changes one
expected value of every case, so that a run on those vectors must fail.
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
import tx_model  # noqa: E402


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def write_plusargs(folder, **counts):
    with open(os.path.join(folder, "plusargs"), "w") as out:
        out.write(" ".join("+%s=%d" % (name, value) for name, value in sorted(counts.items())) + "\n")


# ----------------------------------------------------------------------------
# Transmit path
# ----------------------------------------------------------------------------
def random_table(rng):
    """512 entries, a third of them at or near full scale to reach the
    interpolator's and the ramp's saturation."""
    entries = []
    for _ in range(512):
        if rng.random() < 0.3:
            entries.append((rng.choice((-32768, 32767, -32000, 31000)), rng.choice((-32768, 32767, 30000))))
        else:
            entries.append((rng.randint(-20000, 20000), rng.randint(-20000, 20000)))
    return entries


def random_ramp(rng):
    """Ramp words with gains up to 0x3FFF, so gains above 1.0 saturate."""
    words = []
    for step in range(64):
        up = min(0x3FFF, 300 * step + rng.randint(0, 400))
        down = rng.choice((0x3FFF, 8192, rng.randint(0, 0x3FFF)))
        words.append(tx_model.ramp_word(up, down))
    return words


def issue_word(delay, symbol, first, last, zero, previous, following):
    """{delay[31:16], zero, first, last, symbol[4:0], previous[4:2], none,
    following[4:2], none}"""
    word = delay << 16
    word |= int(zero) << 15 | int(first) << 14 | int(last) << 13 | (symbol & 31) << 8
    word |= 1 << 4 if previous is None else ((previous >> 2) & 7) << 5
    word |= 1 if following is None else ((following >> 2) & 7) << 1
    return word


def tx_vectors(folder, rng, corrupt):
    entries = random_table(rng)
    ramp = random_ramp(rng)
    lengths = [1, 2, 5, 17, 40, 3]
    issues = []
    expected = []
    for number, length in enumerate(lengths):
        symbols = [rng.randrange(32) for _ in range(length)]
        samples, _ = tx_model.burst_samples(symbols, entries, ramp)

        # Bursts start from idle after a gap, and every third one follows
        # its predecessor's tail in the next slot, as a chained start does.
        gap = 16 if (number % 3 == 2 and number > 0) else 16 + 4 * rng.randint(8, 40)
        for k, symbol in enumerate(symbols):
            previous = symbols[k - 1] if k > 0 else None
            following = symbols[k + 1] if k + 1 < length else None
            issues.append(issue_word(gap if k == 0 else 16, symbol, k == 0, k + 1 == length, False,
                                     previous, following))
        issues.extend(issue_word(16, 0, False, False, True, None, None) for _ in range(15))
        for n, (i, q) in enumerate(samples):
            expected.append((int(n == 0) << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF))

    if corrupt:
        expected[len(expected) // 2] ^= 1
    write_hex(os.path.join(folder, "table.hex"), tx_model.table_words(entries), 16)
    write_hex(os.path.join(folder, "ramp.hex"), ramp, 7)
    write_hex(os.path.join(folder, "issues.hex"), issues, 8)
    write_hex(os.path.join(folder, "expected.hex"), expected, 9)
    write_plusargs(folder, issue_count=len(issues), sample_count=len(expected))


# ----------------------------------------------------------------------------
# Capture and delay search
# ----------------------------------------------------------------------------
# Cases: observed lag, CAPTURE_SKIP, index j of the lag in the search
# window, pop phase against the slots, energy floor. The echo of slot k is
# popped as pop k + lag, one pop every four cycles.
SEARCH_CASES = {
    "peak": (42, 64, 13, 2, 4096),
    "odd_window": (37, 3, 20, 0, 4096),
    "end_lag": (120, 0, 31, 3, 4096),
    "floor": (55, 17, 9, 1, 0xFFFFFFFF),
}


def echo(sample, rng):
    """Observed 14-bit sample: the transmitted one scaled by 3/8, rotated by
    90 degrees, with noise."""
    i, q = sample
    out_i = (-q * 3 >> 3) + rng.randint(-200, 200)
    out_q = (i * 3 >> 3) + rng.randint(-200, 200)
    return (max(-8192, min(8191, out_i)), max(-8192, min(8191, out_q)))


def search_vectors(folder, rng, corrupt, case):
    lag, skip, index, phase, floor = SEARCH_CASES[case]
    nominal = lag - index + 16
    arm_cycle = 40

    # Slots every four cycles, with one burst start before the capture is
    # armed, which must be ignored, and the trigger a few slots later.
    slot_total = skip + align_model.CAPTURE_SAMPLES + 40
    first_slot = 20
    early_start = 2
    trigger = 10
    samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(slot_total)]
    slots = [(first_slot + 4 * k, samples[k][0], samples[k][1], k in (early_start, trigger))
             for k in range(slot_total)]
    pops = []
    for k in range(slot_total + lag):
        source = k - lag
        value = echo(samples[source], rng) if source >= 0 else (rng.randint(-300, 300), rng.randint(-300, 300))
        pops.append((first_slot + phase + 4 * k, value[0], value[1]))

    result = align_model.capture(slots, [(c, i & 0x3FFF, q & 0x3FFF) for c, i, q in pops], skip, arm_cycle)
    if len(result.tx) != align_model.CAPTURE_SAMPLES or len(result.obs) != align_model.CAPTURE_SAMPLES:
        raise SystemExit("%s: the stimulus does not fill the capture" % case)
    search = align_model.search(result.tx, result.obs, nominal, floor)
    if search.lag != lag:
        raise SystemExit("%s: the model finds lag %d for an echo at %d" % (case, search.lag, lag))

    tx_words = align_model.capture_image(result.tx)
    obs_words = align_model.capture_image(result.obs)
    metrics = list(search.metrics)
    if corrupt:
        metrics[index] ^= 1
    write_hex(os.path.join(folder, "slots.hex"),
              [(int(start) << 64) | (cycle << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)
               for cycle, i, q, start in slots], 17)
    write_hex(os.path.join(folder, "pops.hex"),
              [(cycle << 32) | ((q & 0x3FFF) << 14) | (i & 0x3FFF) for cycle, i, q in pops], 16)
    write_hex(os.path.join(folder, "tx_image.hex"), tx_words[0] + tx_words[1], 16)
    write_hex(os.path.join(folder, "obs_image.hex"), obs_words[0] + obs_words[1], 16)
    write_hex(os.path.join(folder, "metrics.hex"), metrics, 8)
    write_plusargs(folder, slot_count=len(slots), pop_count=len(pops), arm_cycle=arm_cycle, skip=skip,
                   nominal=nominal, energy_floor=floor, lag=search.lag,
                   end_lag=int(search.index in (0, align_model.SEARCH_LAGS - 1)),
                   low_energy=int(search.code == align_model.CODE_LOW_ENERGY),
                   done_cycle=max(result.tx_done_cycle, result.obs_done_cycle) + 2)


# ----------------------------------------------------------------------------
# Fit side: gain pass and normal equations
# ----------------------------------------------------------------------------
# Cases: lag, transmitted amplitude, PA compression (Q16 of the power in
# Q15). The loud case drives yn into all three segments and saturates some
# basis values.
FIT_CASES = {
    "nominal": (42, 12000, 8192),
    "loud": (7, 30000, 20000),
}
FIT_RESULTS = 4 * fit_model.pass_count(4)


def compressed_echo(sample, compression, rng):
    """Observed 14-bit sample: memoryless compression, a rotation and a
    scale of 1/4, with noise."""
    i, q = sample
    power = (i * i + q * q) >> 15
    gain = 16384 - ((power * compression) >> 16)
    i, q = (i * gain) >> 14, (q * gain) >> 14
    out_i = ((i * 15396 - q * 5604) >> 16) + rng.randint(-40, 40)
    out_q = ((i * 5604 + q * 15396) >> 16) + rng.randint(-40, 40)
    return (max(-8192, min(8191, out_i)), max(-8192, min(8191, out_q)))


def fit_vectors(folder, rng, corrupt, case):
    lag, amplitude, compression = FIT_CASES[case]
    count = fit_model.CAPTURE_SAMPLES
    stream = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count + lag)]
    tx = stream[:count]
    obs = [compressed_echo(stream[m - lag], compression, rng) if m >= lag else (rng.randint(-50, 50), 0)
           for m in range(count)]

    sums = fit_model.gain_pass(tx, obs, lag)
    norm = fit_model.gain_result(sums, 0)["norm"]
    equations = fit_model.normal_equations(fit_model.basis_rows(tx, obs, lag, norm))

    # The gain pass runs columns conj(x) yn, conj(x) x and conj(yn) yn with
    # yn = y, the fourth column idle. The fit fills 90 entries, and the two
    # columns left over in its last pass sum zeros.
    gain_columns = [sums["corr"], (sums["tx_energy"], 0), (sums["obs_energy"], 0), (0, 0)]
    results = gain_columns + equations + [(0, 0)] * (FIT_RESULTS - len(equations))
    if corrupt:
        results[4 + 45] = (results[4 + 45][0] + 1, results[4 + 45][1])
    mask = (1 << fit_model.ACCUMULATOR_BITS) - 1
    tx_words = align_model.capture_image(tx)
    obs_words = align_model.capture_image(obs)
    write_hex(os.path.join(folder, "tx_image.hex"), tx_words[0] + tx_words[1], 16)
    write_hex(os.path.join(folder, "obs_image.hex"), obs_words[0] + obs_words[1], 16)
    write_hex(os.path.join(folder, "results.hex"), [((im & mask) << 44) | (re & mask) for re, im in results], 22)
    write_plusargs(folder, lag=lag, norm_re=norm[0], norm_im=norm[1], peak=sums["peak"], result_count=len(results))


# ----------------------------------------------------------------------------
# Held peak of release 1.2
# ----------------------------------------------------------------------------
# The unit runs the patched top-level testbench, whose case files come from
# gen_cases.py, and watches the two result registers. A case is a testbench
# run that ends at least one delay search.
PEAK_RUNS = ("workload", "reset_core", "reset_axi", "reset_obs", "fail_silent", "fail_zero", "fail_range",
             "full_scale", "rounds")


def peak_vectors(folder, rng, corrupt, run):
    with open(os.path.join(folder, "plusargs"), "w") as out:
        out.write("+test=%s%s\n" % (run, " +shift=1" if corrupt else ""))


# ----------------------------------------------------------------------------
# Swap interlock of the round controller (release 1.4)
# ----------------------------------------------------------------------------
# One round runs to its refresh, whose last cycle E is that of its done pulse,
# refresh_cycles after its start pulse. Cut 1 is an observation reset from
# five cycles after that start, so the refresh completes and the round ends
# with code 4. Cut 2 is one in cycle E while the tx gate holds the refresh
# back, with stage 7 entered at E - 4. SWAP_PENDING is compared from E - 3 on.
REFRESH_CYCLES = 40
INTERLOCK_FIRST = -3
INTERLOCK_WINDOW = 12
OFFSET_BIAS = 1024

# MANUAL_SWAP in the accepting cycle, after it and from cycle E on; cut;
# SWAP commands in cycles relative to E
INTERLOCK_CASES = {
    "automatic_done": ((0, 0, 0), 0, ()),
    "automatic_last": ((0, 0, 0), 0, (0,)),
    "manual_done": ((1, 1, 1), 0, ()),
    "manual_held": ((1, 1, 1), 0, (5 - REFRESH_CYCLES,)),
    "manual_second_last": ((1, 1, 1), 0, (-1,)),
    "manual_last": ((1, 1, 1), 0, (0,)),
    "manual_after": ((1, 1, 1), 0, (1,)),
    "manual_repeated": ((1, 1, 1), 0, (-1, 0, 1, 2)),
    "automatic_cut": ((0, 0, 0), 1, ()),
    "automatic_cut_held": ((0, 0, 0), 1, (5 - REFRESH_CYCLES,)),
    "automatic_cut_last": ((0, 0, 0), 1, (0,)),
    "manual_cut_last": ((1, 1, 1), 1, (0,)),
    "automatic_waiting_cut_last": ((0, 0, 0), 2, (0,)),
    "manual_waiting_cut_last": ((1, 1, 1), 2, (0,)),
    "latched_one": ((1, 0, 0), 0, ()),
    "latched_zero": ((0, 1, 1), 0, ()),
}


def interlock_vectors(folder, rng, corrupt, case):
    (start, later, end), cut, commands = INTERLOCK_CASES[case]
    code = align_model.CODE_OBS_RESET if cut else align_model.CODE_DONE
    stage_first = -4 if cut == 2 else -REFRESH_CYCLES
    if any(offset <= stage_first for offset in commands):
        raise SystemExit("train_ctrl %s: a command ahead of the refresh" % case)

    interlock = swap_model.Interlock()
    level = False
    levels = []
    for offset in range(stage_first, INTERLOCK_FIRST + INTERLOCK_WINDOW):
        if offset >= INTERLOCK_FIRST:
            levels.append(level)
        level = interlock.step(command=offset in commands, toward_refresh=offset <= 0, refresh_ends=offset == 0,
                               code=code, manual_swap=bool(start))
    if corrupt:
        levels[1 - INTERLOCK_FIRST] = not levels[1 - INTERLOCK_FIRST]

    write_hex(os.path.join(folder, "pending.hex"), levels, 1)
    write_hex(os.path.join(folder, "commands.hex"), [offset + OFFSET_BIAS for offset in commands] or [0], 4)
    write_plusargs(folder, refresh_cycles=REFRESH_CYCLES, window=INTERLOCK_WINDOW, cut=cut,
                   command_count=len(commands), manual_start=start, manual_later=later, manual_end=end,
                   expect_code=code, expect_live=int(level))


# ----------------------------------------------------------------------------
# Swap interlock cycle by cycle (release 2.0)
# ----------------------------------------------------------------------------
# Cycle 0 is the one in which the testbench sees solve_start, or a cycle after
# reset for a case out of a round. The solve ends in cycle SOLVE_END and the
# refresh in the last of REFRESH_LENGTH cycles of stage 7. A gap is a burst gap
# (tx_idle, or a swap made by the round controller testbench). Cycles are
# given as a number or as an event and an offset: S the solve's last cycle,
# first7 stage 7's first, leave6 the cycle that leaves stage 6, E stage 7's
# last, swap the first swap's cycle.
SOLVE_END = 10
REFRESH_LENGTH = 12
CYCLE_COUNT = 64
CORRUPT_CYCLE = 40
LATER_COMMAND = 46

# In a round, MANUAL_SWAP latched, SWAP commands, gaps as (first, last) with
# None for no end
CYCLE_CASES = {
    "stage5_last": (True, ["S"], [(0, None)]),
    "stage6_leave": (True, [2, "leave6"], [(16, None)]),
    "stage7_first": (True, ["first7"], [(0, None)]),
}

# The swap_pair unit clocks the tables through the tx gate. Its shut_* cases
# end the refresh with an observation reset (code 4) and a SWAP held from
# stage 7, so that SWAP_PENDING rises without the round controller's tx
# request. A burst gap from E + 1 then shuts the gate at the edge after the
# swap, and swap_done stays high into the following cycle. Their testbench
# must see that happen.
OBS_RESET = "first7+5"

# In a round, SWAP commands, gaps as (first, last) with None for no end,
# observation reset
PAIR_CASES = {
    "idle_swap_cycle": (False, [2, "swap", LATER_COMMAND], [(6, None)], None),
    "idle_done_cycle": (False, [2, "swap+1", LATER_COMMAND], [(6, None)], None),
    "idle_after_done": (False, [2, "swap+2", LATER_COMMAND], [(6, None)], None),
    "wait_swap_cycle": (True, [2, "swap", LATER_COMMAND], [(16, None)], None),
    "wait_done_cycle": (True, [2, "swap+1", LATER_COMMAND], [(16, None)], None),
    "wait_after_done": (True, [2, "swap+2", LATER_COMMAND], [(16, None)], None),
    "leave_swap_cycle": (True, ["S", "E-4", LATER_COMMAND], [("E", "E"), ("E+3", None)], None),
    "leave_done_cycle": (True, ["S", "E-4", LATER_COMMAND], [("E-1", "E-1"), ("E+3", None)], None),
    "leave_after_done": (True, ["S", "E-4", LATER_COMMAND], [("E-2", "E-2"), ("E+3", None)], None),
    "shut_swap_cycle": (True, ["E-4", "swap", LATER_COMMAND], [("E+1", None)], OBS_RESET),
    "shut_done_cycle": (True, ["E-4", "swap+1", LATER_COMMAND], [("E+1", None)], OBS_RESET),
    "shut_after_done": (True, ["E-4", "swap+2", LATER_COMMAND], [("E+1", None)], OBS_RESET),
}


# The tail_* and before_* cases take the gap and the transmit path's gate
# request from swap_model.Traffic. In tail_* burst A's last symbol issues at
# edge IL, and burst B, of two symbols, has its start word ready from cycle 0,
# so it is due at IL + 256 as a chained start. LATER_TAIL_COMMAND falls in B's
# own tail. The before_* cases start B from a drained path at edge
# IDLE_ISSUE, with its start word taken at IDLE_ISSUE - 2. A SWAP command in
# the cycle before that handshake is first seen pending in the handshake's
# own cycle and holds B, and one a cycle later lets B go first. tx_gate_req
# stays high through every tail, and the gap opens there only while a swap
# is held.
TAIL_LAST = 40
TAIL_CYCLES = 640
LATER_TAIL_COMMAND = "IL+400"
IDLE_ISSUE = 40
BURST_B = [(0, 2)]

# In a round, SWAP commands, burst A's last issue (None for an idle path),
# bursts after it, and B's first issue edge that the model must give
TAIL_CASES = {
    "tail_early": (False, ["IL+40", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_at_read": (False, ["IL-20", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_ready_252": (False, ["IL+252", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_ready_253": (False, ["IL+253", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+260"),
    "tail_ready_254": (False, ["IL+254", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+260"),
    "tail_before_issue": (False, ["IL+255", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_done_cycle": (False, ["IL+40", "swap+1", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_after_done": (False, ["IL+40", "swap+2", LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "tail_wait": (True, [2, LATER_TAIL_COMMAND], TAIL_LAST, BURST_B, "IL+256"),
    "before_issue": (False, [IDLE_ISSUE - 1, 400], None, [(IDLE_ISSUE, 2)], IDLE_ISSUE),
    "before_issue_word": (False, [IDLE_ISSUE - 2, 400], None, [(IDLE_ISSUE, 2)], IDLE_ISSUE),
    "before_issue_held": (False, [IDLE_ISSUE - 3, 400], None, [(IDLE_ISSUE, 2)], IDLE_ISSUE + 4),
}


def event_cycle(events, cycle):
    """A cycle as a number, or None while its event has not happened."""
    if isinstance(cycle, int) or cycle is None:
        return cycle
    name, sign, offset = cycle.partition("+") if "+" in cycle else cycle.partition("-")
    if name not in events:
        return None
    return events[name] + (int(offset) if sign == "+" else -int(offset) if sign else 0)


def cycle_vectors(folder, corrupt, case, in_round, manual_swap, commands, gaps, obs_reset=None, gated=False,
                  traffic=None, issue=None, cycle_count=CYCLE_COUNT):
    code = align_model.CODE_OBS_RESET if obs_reset else align_model.CODE_DONE
    pair = swap_model.Pair(swap_model.STAGE_SOLVE if in_round else swap_model.STAGE_IDLE, code=code,
                           manual_swap=manual_swap, gate=swap_model.TxGate() if gated else None)
    events = {"S": SOLVE_END} if in_round else {}
    if traffic is not None and traffic.last is not None:
        events["IL"] = traffic.last
    reset_cycle = -1
    stimulus = []
    expected = []
    for cycle in range(cycle_count):
        if pair.stage == swap_model.STAGE_REFRESH and "first7" not in events:
            events["first7"] = cycle
            events["E"] = cycle + REFRESH_LENGTH - 1
        solve_done = in_round and cycle == SOLVE_END
        refresh_done = cycle == events.get("E")
        if swap_model.next_stage(pair.stage, pair.interlock.pending, solve_done, refresh_done) \
                == swap_model.STAGE_REFRESH and pair.stage == swap_model.STAGE_SWAP_WAIT:
            events["leave6"] = cycle

        gap = False
        for first, last in gaps:
            start, end = event_cycle(events, first), event_cycle(events, last)
            if start is not None and start <= cycle and (last is None or end is not None and cycle <= end):
                gap = True
        busy = not gap
        if traffic is not None:
            gap, busy = traffic.window, traffic.busy
            traffic.step(cycle, pair.interlock.pending, pair.tables.done)
        if pair.swap_taken(gap) and "swap" not in events:
            events["swap"] = cycle
        command = any(event_cycle(events, at) == cycle for at in commands)

        # The refresh runs to its done pulse after an observation reset,
        # which must come after its start.
        if obs_reset and event_cycle(events, obs_reset) == cycle:
            if pair.stage != swap_model.STAGE_REFRESH or cycle >= events["E"]:
                raise SystemExit("%s: observation reset outside the refresh" % case)
            reset_cycle = cycle

        pending, stage, live, count = pair.step(command, gap, solve_done, refresh_done, busy)
        stimulus.append(int(command) | int(gap) << 1 | int(solve_done) << 2 | int(refresh_done) << 3
                        | int(busy) << 4)
        expected.append(int(pending) | stage << 1 | live << 5 | count << 8)

    for name in ("swap", "E") if in_round else ("swap",):
        if name not in events and any(isinstance(at, str) and at.startswith(name) for at in commands):
            raise SystemExit("%s: no %s within %d cycles" % (case, name, cycle_count))
    if obs_reset and reset_cycle < 0:
        raise SystemExit("%s: no observation reset within %d cycles" % (case, cycle_count))

    # The first issue of the burst after the swap, against the interface
    # figures, so that a change of the model's hold cannot pass unseen.
    if issue is not None:
        wanted = event_cycle(events, issue)
        if traffic.issues[:1] != [wanted] or traffic.bursts:
            raise SystemExit("%s: the model issues at %s, expected edge %d" % (case, traffic.issues, wanted))
    if corrupt:
        expected[CORRUPT_CYCLE] ^= 1
    write_hex(os.path.join(folder, "stimulus.hex"), stimulus, 2)
    write_hex(os.path.join(folder, "expected.hex"), expected, 4)
    counts = {"cycles": cycle_count, "in_round": int(in_round), "manual_start": int(manual_swap)}
    if gated:
        counts.update(obs_reset=reset_cycle, held_done=int(bool(obs_reset)))
    write_plusargs(folder, **counts)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
UNITS = {"tx_path": {"bursts": tx_vectors}}
UNITS["capture_search"] = {case: (lambda folder, rng, corrupt, case=case: search_vectors(folder, rng, corrupt, case))
                           for case in SEARCH_CASES}
UNITS["fit_side"] = {case: (lambda folder, rng, corrupt, case=case: fit_vectors(folder, rng, corrupt, case))
                     for case in FIT_CASES}
UNITS["result_peak"] = {run: (lambda folder, rng, corrupt, run=run: peak_vectors(folder, rng, corrupt, run))
                        for run in PEAK_RUNS}
UNITS["train_ctrl"] = {case: (lambda folder, rng, corrupt, case=case: interlock_vectors(folder, rng, corrupt, case))
                       for case in INTERLOCK_CASES}
UNITS["swap_pair"] = {}
for base, (in_round, commands, gaps) in CYCLE_CASES.items():
    for mode, manual in (("automatic", False), ("manual", True)):
        UNITS["train_ctrl"]["%s_%s" % (base, mode)] = (
            lambda folder, rng, corrupt, case="%s_%s" % (base, mode), arguments=(in_round, manual, commands, gaps):
            cycle_vectors(folder, corrupt, case, *arguments))
for base, (in_round, commands, gaps, obs_reset) in PAIR_CASES.items():
    for mode, manual in (("automatic", False), ("manual", True)):
        UNITS["swap_pair"]["%s_%s" % (base, mode)] = (
            lambda folder, rng, corrupt, case="%s_%s" % (base, mode),
            arguments=(in_round, manual, commands, gaps, obs_reset):
            cycle_vectors(folder, corrupt, case, *arguments, gated=True))
for base, (in_round, commands, last, bursts, issue) in TAIL_CASES.items():
    for mode, manual in (("automatic", False), ("manual", True)):
        UNITS["swap_pair"]["%s_%s" % (base, mode)] = (
            lambda folder, rng, corrupt, case="%s_%s" % (base, mode), arguments=(in_round, manual, commands, []),
            last=last, bursts=bursts, issue=issue:
            cycle_vectors(folder, corrupt, case, *arguments, gated=True, traffic=swap_model.Traffic(bursts, last),
                          issue=issue, cycle_count=TAIL_CYCLES))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--out", required=True, help="folder that gets one subfolder a case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="change one expected value of every case")
    args = parser.parse_args()
    for case, write in UNITS[args.unit].items():
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        write(folder, random.Random(args.seed), args.corrupt)
        print(folder)


if __name__ == "__main__":
    main()

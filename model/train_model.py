# ============================================================================
# train_model.py : training round from capture to table entries
# ============================================================================
"""Bit-exact model of one training round after the capture.

training_round() takes the 1,024 captured transmitted and observed samples
and the round's settings, and returns what the round leaves behind: its
code, the lag, gain and exponent, the coefficients, the 512 table entries
and the contents of the equation SRAM.
"""

from collections import namedtuple

import align_model
import fit_model

RoundResult = namedtuple(
    "RoundResult",
    "code delay gain exponent coefficients entries table eq search sums gain_detail overflow shifts")

DEFAULT_CONFIG = {
    "nominal_delay": 32,
    "energy_floor": 0,
    "gain_floor": 0x0010_0000,
    "pivot_floor": 0x0001_0000,
}


def pack_gain(gain):
    """RESULT_GAIN word, {Q, I}."""
    return ((gain[1] & 0xFFFF) << 16) | (gain[0] & 0xFFFF)


def training_round(tx_samples, obs_samples, config=None):
    """Run the delay search, gain pass, fit, solver and refresh.

    tx_samples, obs_samples: 1,024 (i, q) tuples each. config: dict with
    nominal_delay, energy_floor, gain_floor, pivot_floor (missing keys take
    DEFAULT_CONFIG). Fields that the round never reached are None; eq holds
    only the words that the round wrote.
    """
    settings = dict(DEFAULT_CONFIG)
    settings.update(config or {})
    tx = [tuple(sample) for sample in tx_samples]
    obs = [tuple(sample) for sample in obs_samples]

    # Delay search
    search = align_model.search(tx, obs, settings["nominal_delay"], settings["energy_floor"])
    if search.code != fit_model.CODE_NONE:
        return RoundResult(search.code, search.lag, None, None, None, None, None, {},
                           search, None, None, None, None)
    lag = search.lag

    # Gain pass
    sums = fit_model.gain_pass(tx, obs, lag)
    detail = fit_model.gain_result(sums, settings["gain_floor"])
    gain = detail["gain"]
    exponent = detail["exponent"]
    if not detail["ok"]:
        return RoundResult(fit_model.CODE_LOW_GAIN, lag, gain, exponent, None, None, None, {},
                           search, sums, detail, None, None)

    # Fit passes and writeback
    rows = fit_model.basis_rows(tx, obs, lag, detail["norm"])
    words, overflow = fit_model.writeback(fit_model.normal_equations(rows), exponent)
    eq = dict(enumerate(words))
    if overflow:
        return RoundResult(fit_model.CODE_EXPONENT, lag, gain, exponent, None, None, None, eq,
                           search, sums, detail, True, None)

    # Solver
    ok, _, shifts = fit_model.solve(eq, sums["tx_energy"], exponent, settings["pivot_floor"])
    if not ok:
        return RoundResult(fit_model.CODE_PIVOT, lag, gain, exponent, None, None, None, eq,
                           search, sums, detail, False, shifts)
    coefficients = fit_model.coefficients_of(eq)

    # Refresh
    entries = fit_model.table_entries(coefficients)
    table = fit_model.table_words(entries)
    return RoundResult(align_model.CODE_DONE, lag, gain, exponent, coefficients, entries, table, eq,
                       search, sums, detail, False, shifts)

#!/usr/bin/env python3
# ============================================================================
# rrc_taps.py : interpolator taps, root-raised-cosine, 32 taps
# ============================================================================
"""Root-raised-cosine taps of the transmit interpolator.

Run as a script to print the taps as Verilog constants (default) or as an
reStructuredText table (--rst).
"""

import argparse
import math

ROLL_OFF = 0.20
SAMPLES_PER_SYMBOL = 4
TAP_COUNT = 32
TAP_PEAK = 32767

# Largest |I| or |Q| of the ideal constellation (ring 2 at pi/16)
POINT_PEAK = round(12000 * math.cos(math.pi / 16))


def rrc_response(t, beta=ROLL_OFF):
    """Root-raised-cosine impulse response, t in symbol periods."""
    if abs(t) < 1e-12:
        return 1.0 - beta + 4.0 * beta / math.pi
    if abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-12:
        return (beta / math.sqrt(2.0)) * (
            (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
            + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
    numerator = (math.sin(math.pi * t * (1.0 - beta))
                 + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta)))
    denominator = math.pi * t * (1.0 - (4.0 * beta * t) ** 2)
    return numerator / denominator


def taps():
    """The 32 signed 16-bit taps, symmetric about 15.5 samples."""
    centre = (TAP_COUNT - 1) / 2.0
    real = [rrc_response((k - centre) / SAMPLES_PER_SYMBOL) for k in range(TAP_COUNT)]
    scale = TAP_PEAK / max(abs(value) for value in real)
    return [int(math.floor(value * scale + 0.5)) for value in real]


def branch_abs_sum(tap_list, branch):
    """Sum of |h| over the eight taps of one polyphase branch."""
    return sum(abs(tap_list[branch + 4 * t]) for t in range(8))


def worst_peak(tap_list=None, point_peak=POINT_PEAK):
    """Largest |output| on one rail over all symbol sequences, after rounding."""
    tap_list = taps() if tap_list is None else tap_list
    worst = max(branch_abs_sum(tap_list, b) for b in range(4))
    return (worst * point_peak + (1 << 14)) >> 15


def verilog_lines(tap_list):
    lines = []
    for k, value in enumerate(tap_list):
        sign = "-" if value < 0 else ""
        lines.append("    localparam signed [15:0] TAP_%02d = %s16'sd%d;" % (k, sign, abs(value)))
    return lines


def rst_lines(tap_list):
    lines = ["+-----+--------+-----+--------+-----+--------+-----+--------+",
             "| Tap | Value  | Tap | Value  | Tap | Value  | Tap | Value  |",
             "+=====+========+=====+========+=====+========+=====+========+"]
    for row in range(8):
        cells = []
        for column in range(4):
            k = row + 8 * column
            cells.append("| %3d | %6d " % (k, tap_list[k]))
        lines.append("".join(cells) + "|")
        lines.append("+-----+--------+-----+--------+-----+--------+-----+--------+")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rst", action="store_true", help="print an reStructuredText table")
    args = parser.parse_args()
    tap_list = taps()
    lines = rst_lines(tap_list) if args.rst else verilog_lines(tap_list)
    print("\n".join(lines))
    if args.rst:
        print()
        print("Worst-case rail peak of the ideal constellation: %d" % worst_peak(tap_list))


if __name__ == "__main__":
    main()

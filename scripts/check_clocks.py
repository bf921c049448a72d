#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : clock targets from the routed clock report
# ============================================================================
"""Holds the clock report of the routed design to the clock targets of the
specification, at every corner that the report holds.

Exit 0 when every target is met, 1 when one is missed or the report cannot be
read (a missing corner, line or figure counts as a miss).
"""

import argparse
import re
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
GATED_PERCENT = 85.0
CROSSING_PS = 80.0
CORNERS = ("slow", "fast")
CROSSINGS = ("clk_core to clk_dac", "clk_dac to clk_core", "clk_core to clk_axi", "clk_axi to clk_core")

CORNER_RE = re.compile(r"^Clock latency at corner (\w+)")
CORE_RE = re.compile(r"clk_core, every flop and SRAM, 5% derate: insertion ([\d.]+) ps .*skew ([\d.]+) ps")
GATED_RE = re.compile(r"clk_core flops behind the four gates: (\d+) of (\d+)")
CROSSING_RE = re.compile(r"^\s+(clk_\w+ to clk_\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s*$")


def read_report(path):
    corners = {}
    corner = None
    with open(path) as report:
        for line in report:
            match = CORNER_RE.match(line)
            if match:
                corner = match.group(1)
                corners[corner] = {"crossings": {}}
                continue
            if corner is None:
                continue
            match = CORE_RE.search(line)
            if match:
                corners[corner]["insertion"] = float(match.group(1))
                corners[corner]["skew"] = float(match.group(2))
            match = GATED_RE.search(line)
            if match:
                corners[corner]["gated"] = (int(match.group(1)), int(match.group(2)))
            match = CROSSING_RE.match(line)
            if match:
                corners[corner]["crossings"][match.group(1)] = float(match.group(5))
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        corners = read_report(args.report)
    except OSError as error:
        print(f"FAIL  clock report: {error}")
        print("0 passed, 1 failed")
        return 1

    results = []
    for corner in CORNERS:
        figures = corners.get(corner)
        if figures is None:
            results.append((False, f"corner {corner}", "missing from the report"))
            continue
        insertion = figures.get("insertion")
        skew = figures.get("skew")
        gated = figures.get("gated")
        results.append((insertion is not None and insertion <= INSERTION_PS,
                        f"{corner} clk_core insertion", f"{insertion} ps, at most {INSERTION_PS:.0f}"))
        results.append((skew is not None and skew <= SKEW_PS,
                        f"{corner} clk_core skew", f"{skew} ps, at most {SKEW_PS:.0f}"))
        share = 100.0 * gated[0] / gated[1] if gated and gated[1] else None
        results.append((share is not None and share >= GATED_PERCENT,
                        f"{corner} flops behind the gates",
                        f"{share:.1f}%, at least {GATED_PERCENT:.0f}" if share is not None else "missing"))
        for crossing in CROSSINGS:
            worst = figures["crossings"].get(crossing)
            results.append((worst is not None and worst <= CROSSING_PS,
                            f"{corner} {crossing}",
                            f"{worst} ps, at most {CROSSING_PS:.0f}" if worst is not None else "missing"))

    for good, name, text in results:
        print(f"{'PASS' if good else 'FAIL'}  {name:40s} {text}")
    failed = sum(1 for good, _, _ in results if not good)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : five worst setup and hold paths of a sign-off run
# ==============================================================================
"""List the five worst setup and hold paths of each mode at SS and FF.

The sign-off command's timing folder holds, for each mode and corner, the five
worst paths of every path group. The five worst of all groups are listed with
their start, end, clocks, group, slack and the cells of the path.
"""

import argparse
import os
import re
import sys

# A pin's clock is on the line below it, a port's on its own line.
HEADER = re.compile(r"^Startpoint: (\S+)(?: \((.*?)\))?\n(?:\s+\((.*?)\)\n)?"
                    r"Endpoint: (\S+)(?: \((.*?)\))?\n(?:\s+\((.*?)\)\n)?"
                    r"Path Group: (.*?)\nPath Type: (\w+)", re.M)
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)
CELL = re.compile(r"\(([A-Za-z0-9_]+)\)\s*$")


def clock_of(text):
    match = re.search(r"clocked by (\S+)", text)
    return match.group(1) if match else text


def read_paths(path):
    if not os.path.exists(path):
        sys.exit(f"worst_paths: {path} is missing")
    text = open(path).read()
    paths = []
    starts = [m.start() for m in HEADER.finditer(text)]
    if len(starts) != text.count("Startpoint:"):
        sys.exit(f"worst_paths: {text.count('Startpoint:') - len(starts)} path headers in {path} not read")
    starts.append(len(text))
    for begin, end in zip(starts, starts[1:]):
        chunk = text[begin:end]
        header = HEADER.match(chunk)
        slack = SLACK.search(chunk)
        if not slack:
            sys.exit(f"worst_paths: a path in {path} has no slack line")
        cells = sum(1 for line in chunk.split("\n") if re.search(r"/[A-Z]+\w* \(", line)
                    and CELL.search(line))
        paths.append({
            "start": header.group(1), "from": clock_of(header.group(2) or header.group(3) or ""),
            "end": header.group(4), "to": clock_of(header.group(5) or header.group(6) or ""),
            "group": header.group(7), "slack_ps": 1000 * float(slack.group(1)), "pins": cells,
        })
    if not paths:
        sys.exit(f"worst_paths: no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                paths = read_paths(os.path.join(args.timing, mode, corner, f"{check}.rpt"))
                paths.sort(key=lambda p: p["slack_ps"])
                print(f"{mode} {corner} {check}")
                for p in paths[:args.count]:
                    print(f"  {p['slack_ps']:8.1f}  {p['group']:<11} {p['from']}->{p['to']:<9} "
                          f"{p['start']} -> {p['end']}  ({p['pins']} pins)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# power_feed.py : bump feed points of the supply for the IR check
# ==============================================================================
"""Write the feed points of VDD and VSS, one set per supply bump over the block.

The chip's bumps stand in a square array at PITCH, both rails alternating in
rows and columns, with a bump centred on the block's origin. Each bump's pad
joins every M9 strap of its net that runs under it, so the feed points stand on
those straps along the pad's length. Bumps whose pad lies partly over the block
feed the straps under that part.
"""

import argparse
import re
import sys

PITCH = 45.0
PAD = 16.0
POINTS_ALONG_PAD = 5


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nSPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    straps = {"VDD": [], "VSS": []}
    net = None
    shape = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in section.split("\n"):
        name = re.match(r"\s*- (\S+)", line)
        if name:
            net = name.group(1)
        for match in shape.finditer(line):
            width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1) / units, int(y1) / units
            x2 = x1 if x2 == "*" else int(x2) / units
            y2 = y1 if y2 == "*" else int(y2) / units
            if x1 != x2:
                sys.exit(f"power_feed: M9 strap of {net} is not vertical at ({x1}, {y1})")
            if net in straps:
                straps[net].append((x1, min(y1, y2), max(y1, y2), int(width) / units))
    for net, found in straps.items():
        if not found:
            sys.exit(f"power_feed: no M9 straps of {net} in {path}")
    return die, straps


def feed_points(die, straps):
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    half = PAD / 2
    columns = range(int(die[0] // PITCH) - 1, int(die[2] // PITCH) + 2)
    rows = range(int(die[1] // PITCH) - 1, int(die[3] // PITCH) + 2)
    for i in columns:
        for j in rows:
            x, y = i * PITCH, j * PITCH
            left, right = max(x - half, die[0]), min(x + half, die[2])
            bottom, top = max(y - half, die[1]), min(y + half, die[3])
            if left >= right or bottom >= top:
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found = []
            for strap_x, strap_bottom, strap_top, width in straps[net]:
                if not left + width / 2 <= strap_x <= right - width / 2:
                    continue
                low, high = max(bottom, strap_bottom), min(top, strap_top)
                if low >= high:
                    continue
                for k in range(POINTS_ALONG_PAD):
                    along = y - half + PAD * (k + 0.5) / POINTS_ALONG_PAD
                    if low <= along <= high:
                        found.append((strap_x, round(along, 3)))
            if found:
                bumps[net] += 1
                points[net].extend(found)
    return bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    bumps, points = feed_points(die, straps)
    lines = [
        "# " + "=" * 78,
        "# power_feed.toml : supply bump feed points, generated",
        "# " + "=" * 78,
        "",
        "# Written by scripts/power_feed.py from the final DEF (make power-feed).",
        f"# Bumps at {PITCH:g} um, both rails alternating, {PAD:g} um pads centred on the",
        "# block's origin and every pitch from it, each pad on the M9 straps of its",
        f"# net under it. VDD: {bumps['VDD']} bumps, {len(points['VDD'])} points. "
        f"VSS: {bumps['VSS']} bumps, {len(points['VSS'])} points.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        lines.append(f"sources.{net} = [{entries}]")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"power feed: VDD {bumps['VDD']} bumps {len(points['VDD'])} points, "
          f"VSS {bumps['VSS']} bumps {len(points['VSS'])} points")


if __name__ == "__main__":
    main()

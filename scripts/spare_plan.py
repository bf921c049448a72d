#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : the spare cell plan's lattice laid on a layout, as estimates
# ==============================================================================
"""Lay the spare cell lattice of the block specification (section 18) on a
placed or final DEF and print the plan's own counts: clusters of each kind,
spare cells by master, their share of the functional cells, the largest
distance from a functional cell to a spare flop, and the spares within a
radius of given places.

This is the plan's estimate. It takes cluster points as they fall, moved out
of macros and halos to the nearest free point, and does not look for free
sites. With --points it writes the clusters for the flow's insertion
(flow/spares.tcl), which looks for free sites near each point, one line a
cluster: name, kind, x and y in um, and the masters of its spare cells.
scripts/check_spares.py measures what was placed.
"""

import argparse
import math
import re
from collections import Counter

PITCH = 32.4          # general lattice, 15 x 2.16 um
CONTROL_PITCH = 16.2  # control lattice
CONTROL_REACH = 10.8  # a control point is kept with a control cell this near
COVER = 23.0          # fill-in: every row point within this of a spare flop
HALO = 2.0
CLUSTER = (3.3, 0.6)  # half a cluster's width and height, kept clear of the halos

GENERAL = {
    "SDFHx1_ASAP7_75t_L": 1, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2,
    "AND2x2_ASAP7_75t_R": 1, "OR2x2_ASAP7_75t_R": 1, "AO21x1_ASAP7_75t_R": 1,
    "OAI21x1_ASAP7_75t_R": 1, "OA21x2_ASAP7_75t_R": 1, "AOI21x1_ASAP7_75t_R": 1,
    "AO22x1_ASAP7_75t_R": 1, "AOI22x1_ASAP7_75t_R": 1, "XOR2x1_ASAP7_75t_R": 1,
    "INVx1_ASAP7_75t_R": 1, "BUFx2_ASAP7_75t_R": 1,
}
CONTROL = dict(GENERAL)
for master, count in {"SDFHx1_ASAP7_75t_L": 1, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2,
                      "OR2x2_ASAP7_75t_R": 1, "AO21x1_ASAP7_75t_R": 1, "AND4x1_ASAP7_75t_R": 2, "NOR3x1_ASAP7_75t_R": 1}.items():
    CONTROL[master] = CONTROL.get(master, 0) + count

CONTROL_PATTERNS = [re.compile(p) for p in (r"^u_cfg_axi/", r"^u_cfg_regs/", r"^u_train_ctrl/",
                                              r"state\\?\[")]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram7_128x64": (16.72, 21.6),
              "fakeram7_64x28": (14.63, 6.0)}


def read_def(path):
    cells, control, macros, core = [], [], [], None
    rows = []
    for line in open(path):
        if line.startswith("ROW "):
            parts = line.split()
            rows.append((int(parts[3]) / 1000, int(parts[4]) / 1000, int(parts[7]) * int(parts[11]) / 1000))
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, _ = match.groups()
        x, y = int(x) / 1000, int(y) / 1000
        if master in MACRO_SIZE:
            w, h = MACRO_SIZE[master]
            macros.append((x, y, x + w, y + h))
            continue
        if re.match(r"(FILL|DECAP|TAP|TIE)", master) or name.startswith("spare"):
            continue
        cells.append((x, y))
        if any(p.search(name) for p in CONTROL_PATTERNS):
            control.append((x, y))
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] for r in rows)
    y1 = max(r[1] for r in rows) + 0.27
    return cells, control, macros, (x0, y0, x1, y1)


def blocked(point, macros):
    """A point is blocked if a cluster centred on it would reach a macro's halo."""
    x, y = point
    return any(a - HALO - CLUSTER[0] <= x <= c + HALO + CLUSTER[0]
               and b - HALO - CLUSTER[1] <= y <= d + HALO + CLUSTER[1] for a, b, c, d in macros)


def move_out(point, macros, core):
    """The nearest point outside every macro and halo, by 0.54 um steps."""
    if not blocked(point, macros):
        return point
    x, y = point
    for step in range(1, 200):
        r = step * 0.54
        for angle in range(0, 360, 10):
            p = (x + r * math.cos(math.radians(angle)), y + r * math.sin(math.radians(angle)))
            if core[0] + 2 <= p[0] <= core[2] - 2 and core[1] + 1 <= p[1] <= core[3] - 1 and not blocked(p, macros):
                return p
    return None


def lattice(core, pitch, offset):
    points = []
    y = core[1] + offset
    while y < core[3]:
        x = core[0] + offset
        while x < core[2]:
            points.append((x, y))
            x += pitch
        y += pitch
    return points


def plan(cells, control, macros, core):
    general = []
    for point in lattice(core, PITCH, PITCH / 2):
        moved = move_out(point, macros, core)
        if moved and all(math.dist(moved, p) > PITCH / 4 for p in general):
            general.append(moved)
    # Fill-in: row points farther than COVER from every cluster
    samples = [(x, y) for x in frange(core[0], core[2], 1.0) for y in frange(core[1], core[3], 1.08)
               if not blocked((x, y), macros)]
    for sample in samples:
        if min(math.dist(sample, p) for p in general) > COVER:
            moved = move_out(sample, macros, core)
            general.append(moved)
    controls = []
    for point in lattice(core, CONTROL_PITCH, CONTROL_PITCH / 2):
        if blocked(point, macros) or any(math.dist(point, p) < 4 for p in general):
            continue
        if any(abs(point[0] - c[0]) <= CONTROL_REACH and abs(point[1] - c[1]) <= CONTROL_REACH for c in control):
            controls.append(point)
    return general, controls


def frange(start, stop, step):
    value = start
    while value < stop:
        yield value
        value += step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--place", action="append", default=[],
                        help="NAME=PATTERN: cells whose names match, whose mean place is the place")
    parser.add_argument("--radius", type=float, default=30.0)
    parser.add_argument("--points", help="file to write the clusters to, for the flow")
    args = parser.parse_args()

    cells, control, macros, core = read_def(args.def_file)
    general, controls = plan(cells, control, macros, core)
    clusters = [(p, GENERAL) for p in general] + [(p, CONTROL) for p in controls]
    if args.points:
        with open(args.points, "w") as out:
            for prefix, kind, points, contents in (("g", "general", general, GENERAL),
                                                   ("c", "control", controls, CONTROL)):
                masters = [m for m, n in contents.items() for _ in range(n)]
                for index, (x, y) in enumerate(points, 1):
                    out.write(f"spare_{prefix}{index:02d} {kind} {x:.3f} {y:.3f} {' '.join(masters)}\n")
    count = Counter()
    for _, kind in clusters:
        count.update(kind)
    spares = sum(count.values())
    flops = [p for p, kind in clusters]
    worst = max(min(math.dist(c, f) for f in flops) for c in cells)
    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, {len(cells)} functional cells, "
          f"{len(control)} control cells")
    print(f"clusters: {len(general)} general, {len(controls)} control; spare cells {spares} "
          f"({100.0 * spares / len(cells):.2f}% of the functional cells)")
    for master, number in sorted(count.items()):
        print(f"  {master:24s} {number:5d}")
    print(f"largest distance from a functional cell to a spare flop: {worst:.1f} um")
    for spec in args.place:
        name, pattern = spec.split("=", 1)
        points = []
        for line in open(args.def_file):
            match = COMPONENT.match(line)
            if match and re.search(pattern, match.group(1)):
                points.append((int(match.group(3)) / 1000, int(match.group(4)) / 1000))
        if not points:
            raise SystemExit(f"spare_plan: no cell matches {pattern}")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        near = Counter()
        number = 0
        for point, kind in clusters:
            if math.dist(point, centre) <= args.radius:
                near.update(kind)
                number += 1
        print(f"{name}: {len(points)} cells around ({centre[0]:.1f}, {centre[1]:.1f}); {number} clusters "
              f"within {args.radius:.0f} um: " + ", ".join(f"{m.split('_')[0]} {n}" for m, n in sorted(near.items())))


if __name__ == "__main__":
    main()

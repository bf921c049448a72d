#!/usr/bin/env python3
# ==============================================================================
# ir_levels.py : worst static drop split by grid level
# ==============================================================================
"""Split the worst static drop of each rail by grid level.

The drop is solved again with the sign-off run's instance power, first with
the bump feed points, then fed along every M9 strap, and then with the grid
levels made ideal one after another from the top. Each level's share is the
fall of the drop at the worst pin of the first solve. With --budgets, each
level's share at the worst pin is held to its budget, and a share over it
fails the check. The worst standard cell pin is reported, not judged. The
sign-off run's ir check alone judges the total drop.
"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

LEVELS = [
    ("bump feed to M9", []),
    ("M9, V8 and M8", ["M9", "V8", "M8"]),
    ("V7 to M5", ["V7", "M7", "V6", "M6", "V5", "M5"]),
    ("V4 to V2, M4 bars", ["V4", "M4", "V3", "M3", "V2"]),
    ("M2, V1 and M1 rails", ["M2", "V1", "M1"]),
]
VOLTS = {"VDD": 0.7, "VSS": 0.0}


def feed_points(toml_path, net):
    text = open(toml_path).read()
    match = re.search(rf"sources\.{net} = \[(.*)\]\s*$", text, re.M)
    if not match:
        sys.exit(f"ir_levels: no sources.{net} in {toml_path}")
    return [(layer, float(x), float(y)) for layer, x, y in
            re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(1))]


def strap_points(def_path, net, step=1.6):
    text = open(def_path).read()
    start = text.index("\nSPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    points, current = [], None
    shape = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in section.split("\n"):
        name = re.match(r"\s*- (\S+)", line)
        if name:
            current = name.group(1)
        if current != net:
            continue
        for match in shape.finditer(line):
            _, x1, y1, _, y2 = match.groups()
            x, low, high = int(x1) / 1000, int(y1) / 1000, int(y2) / 1000
            y = low + step / 2
            while y < high - step / 2:
                points.append(("M9", x, y))
                y += step
    if not points:
        sys.exit(f"ir_levels: no M9 straps of {net} in {def_path}")
    return points


def macro_power(limits_path):
    """Specified SRAM power of the limits file's [power] table, in mW."""
    text = open(limits_path).read()
    found = re.findall(r"^macro_mw\.(\w+)\s*=\s*([\d.]+)", text, re.M)
    if not found:
        sys.exit(f"ir_levels: no macro_mw in {limits_path}")
    return " ".join(f"{name} {mw}" for name, mw in found)


def solve(args, net, points, ideal, name):
    work = os.path.abspath(os.path.join(args.work, f"{net}_{name}"))
    os.makedirs(work, exist_ok=True)
    sources = os.path.join(work, "sources.txt")
    with open(sources, "w") as out:
        for layer, x, y in points:
            out.write(f"{layer} {x:.3f} {y:.3f}\n")
    voltage = os.path.join(work, "voltage.csv")
    env = dict(os.environ, IR_DEF=os.path.abspath(args.def_file), IR_NET=net,
               IR_POWER=os.path.abspath(args.power), IR_SOURCES=sources,
               IR_IDEAL=" ".join(ideal), IR_OUT=voltage, IR_MACRO_MW=macro_power(args.limits))
    command = shlex.split(args.runner) + [os.path.abspath(args.script)]
    with open(os.path.join(work, "solve.log"), "w") as log:
        status = subprocess.call(command, cwd=work, env=env, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(voltage):
        sys.exit(f"ir_levels: solve {net} {name} failed, see {work}/solve.log")
    drops = {}
    with open(voltage) as table:
        for row in csv.DictReader(table):
            drop = abs(float(row["Voltage"]) - VOLTS[net])
            key = (row["Instance"], row["Layer"], row["X location"], row["Y location"])
            drops[key] = drop
    if not drops:
        sys.exit(f"ir_levels: no pin voltages in {voltage}")
    return drops


def macro_instances(power):
    with open(power) as table:
        return {row["instance"] for row in csv.DictReader(table, delimiter="\t")
                if row["cell"].startswith("fakeram")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--feed", required=True, help="signoff/power_feed.toml")
    parser.add_argument("--limits", default="signoff/okenite_dpd.limits.toml",
                        help="limits file whose [power] table gives the SRAMs' specified power")
    parser.add_argument("--script", default="flow/ir_levels.tcl")
    parser.add_argument("--runner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--budgets", nargs=len(LEVELS), type=float, metavar="MV",
                        help="budget of each level at the worst pin, in mV, from the top")
    args = parser.parse_args()

    macros = macro_instances(args.power)
    lines = []
    over = []
    for net in args.nets:
        bumps = feed_points(args.feed, net)
        straps = strap_points(args.def_file, net)
        solves = [solve(args, net, bumps, [], "bumps")]
        ideal = []
        for index, (_, layers) in enumerate(LEVELS[:-1]):
            ideal = ideal + layers
            solves.append(solve(args, net, straps, ideal, f"straps{index}"))
        base = solves[0]
        cells = {key: drop for key, drop in base.items() if key[0] not in macros}
        if not cells:
            sys.exit(f"ir_levels: no standard cell pins in the {net} solve")
        for title, worst in (("worst pin", max(base, key=base.get)),
                             ("worst standard cell pin", max(cells, key=cells.get))):
            lines.append(f"{net} {title}: {1000 * base[worst]:.2f} mV "
                         f"({100 * base[worst] / 0.7:.2f}%) at {worst[0]} ({worst[2]}, {worst[3]})")
            for index, (level, _) in enumerate(LEVELS):
                after = solves[index + 1].get(worst) if index + 1 < len(solves) else 0.0
                if after is None:
                    sys.exit(f"ir_levels: pin {worst} missing from level {index + 1}")
                share = 1000 * (solves[index][worst] - after)
                if args.budgets and title == "worst pin":
                    budget = args.budgets[index]
                    verdict = "PASS" if share <= budget else "FAIL"
                    if verdict == "FAIL":
                        over.append(f"{net} {level}")
                    lines.append(f"  {level:<24} {share:7.2f} mV   budget {budget:5.2f} mV   {verdict}")
                else:
                    lines.append(f"  {level:<24} {share:7.2f} mV")
    if args.budgets:
        lines.append(f"levels over budget: {', '.join(over) if over else 'none'}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    with open(os.path.join(args.work, f"ir_levels_{'_'.join(args.nets)}.rpt"), "w") as out:
        out.write(report)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells of a layout against their plan
# ==============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import Report, box, gap, read_def, read_lef_outputs, read_lef_sizes  # noqa: E402
from spare_plan import CONTROL, CONTROL_PATTERNS, GENERAL  # noqa: E402

SHARE = (1.0, 2.0)      # spares per 100 functional cells
REACH_UM = 25.0         # functional cell to the nearest spare flop
TIE_LOADS = 8
HALO_UM = 2.0
NOT_FUNCTIONAL = re.compile(r"^(FILL|DECAP|TAP|TIE)")
UNITS = ("u_fit_array", "u_fit_feed", "u_cfg_axi", "u_cfg_regs", "u_train_ctrl")


def centre(component, sizes):
    outline = box(component, sizes)
    return ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)


def read_lef_inputs(paths):
    """Signal and clock input pins of each macro."""
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].add(pin)
    return inputs


def read_listing(path):
    listing = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 7:
            raise ValueError(f"{path}: unreadable line '{line}'")
        name, master, x, y, orient, cluster, kind = words
        listing[name] = {"master": master, "x": float(x), "y": float(y), "cluster": cluster, "kind": kind}
    if not listing:
        raise ValueError(f"{path}: no spare cell listed")
    return listing


def main():
    parser = argparse.ArgumentParser(description="Measure the spare cells of a DEF against their plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--listing", required=True, help="spares.tsv written when the spares were inserted")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--csv", help="table of the spare and tie cells as placed, for the integration notes")
    parser.add_argument("--used", help="cell report of a metal-only change: the spares it uses, one a line")
    args = parser.parse_args()

    report = Report()
    figures = []
    try:
        sizes = read_lef_sizes(args.lef)
        outputs = read_lef_outputs(args.lef)
        inputs = read_lef_inputs(args.lef)
        design = read_def(args.def_file)
        listing = read_listing(args.listing)
        components = {c["name"]: c for c in design["components"]}
        used = set()
        if args.used:
            for line in Path(args.used).read_text().splitlines():
                if line and not line[0].isspace():
                    used.add(line.split()[0])
            unknown = sorted(name for name in used if name not in listing)
            if unknown:
                raise ValueError(f"{args.used} names cells that are not listed spares: {', '.join(unknown[:3])}")

        spares = [c for c in design["components"] if c["name"].startswith("spare_")]
        ties = [c for c in design["components"] if c["name"].startswith("sparetie_")]
        functional = [c for c in design["components"]
                      if not c["master"].startswith("fakeram") and not NOT_FUNCTIONAL.match(c["master"])
                      and not c["name"].startswith("spare")]
        macros = [c for c in design["components"] if c["master"].startswith("fakeram")]

        # Every listed cell where it was inserted, and no other
        moved = []
        for name, entry in listing.items():
            component = components.get(name)
            if component is None:
                moved.append(f"{name} missing")
            elif component["master"] != entry["master"]:
                moved.append(f"{name} is {component['master']}")
            elif (abs(component["x"] - entry["x"]) > 1e-3 or abs(component["y"] - entry["y"]) > 1e-3
                  or component["status"] not in ("FIXED", "FIRM")):
                moved.append(f"{name} at {component['x']:.3f} {component['y']:.3f} {component['status']}")
        unlisted = [c["name"] for c in spares + ties if c["name"] not in listing]
        report.check("spares as inserted", not moved and not unlisted,
                     f"{len(listing) - len(moved)} of {len(listing)} listed cells at their fixed place"
                     + (f", not {'; '.join(moved[:3])}" if moved else "")
                     + (f", {len(unlisted)} unlisted such as {unlisted[0]}" if unlisted else ""))

        # Each cluster holds its kind's cells
        clusters = defaultdict(Counter)
        kinds = {}
        for name, entry in listing.items():
            if name.startswith("spare_"):
                clusters[entry["cluster"]][entry["master"]] += 1
            kinds[entry["cluster"]] = entry["kind"]
        wrong = [cluster for cluster, count in clusters.items()
                 if count != Counter(GENERAL if kinds[cluster] == "general" else CONTROL)]
        by_kind = Counter(kinds.values())
        report.check("cluster contents", not wrong and set(kinds.values()) <= {"general", "control"},
                     f"{by_kind['general']} general and {by_kind['control']} control clusters as planned"
                     + (f", not {', '.join(sorted(wrong)[:4])}" if wrong else ""))

        # Share of the functional cells and area
        share = 100.0 * len(spares) / len(functional)
        spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares)
        tie_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in ties)
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in functional)
        report.check("spare share", SHARE[0] <= share <= SHARE[1],
                     f"{len(spares)} spares for {len(functional)} functional cells, {share:.2f}% "
                     f"(from {SHARE[0]:.1f} to {SHARE[1]:.1f}%); {spare_area:.1f} um2 and ties {tie_area:.1f} um2 "
                     f"against {cell_area:.1f} um2 of functional cells ({100.0 * spare_area / cell_area:.2f}%)")

        # Reach: a spare flop within REACH_UM of every functional cell
        flops = [centre(c, sizes) for c in spares if c["master"].startswith("SDFH")]
        cell_size = REACH_UM
        grid = defaultdict(list)
        for point in flops:
            grid[(int(point[0] // cell_size), int(point[1] // cell_size))].append(point)
        worst = (0.0, "")
        for component in functional:
            point = centre(component, sizes)
            gx, gy = int(point[0] // cell_size), int(point[1] // cell_size)
            near = [f for dx in (-1, 0, 1) for dy in (-1, 0, 1) for f in grid.get((gx + dx, gy + dy), [])]
            distance = min((math.dist(point, f) for f in near), default=float("inf"))
            worst = max(worst, (distance, component["name"]))
        shown = f"{worst[0]:.1f} um" if math.isfinite(worst[0]) else f"over {2 * REACH_UM:.0f} um"
        report.check("spare flop reach", worst[0] <= REACH_UM,
                     f"largest distance from a functional cell to a spare flop {shown} "
                     f"({worst[1]}), at most {REACH_UM:.0f}")

        # Halos
        intruders = [f"{c['name']} by {m['name']}" for c in spares + ties for m in macros
                     if gap(box(c, sizes), box(m, sizes)) < HALO_UM - 1e-6]
        report.check("spares outside halos", not intruders,
                     f"{len(intruders)} spare or tie cells within {HALO_UM:.1f} um of an SRAM"
                     + (f", such as {intruders[0]}" if intruders else ""))

        # Inputs on tie nets of their own cluster, outputs open
        pins_of = defaultdict(list)
        for net, pins in design["nets"].items():
            for component, pin in pins:
                pins_of[component].append((pin, net))
        problems = []
        tie_of_net = {}
        for tie in ties:
            for pin, net in pins_of[tie["name"]]:
                tie_of_net[net] = tie["name"]
        loads = Counter()
        for spare in spares:
            if spare["name"] in used:
                continue
            outs = outputs.get(spare["master"], set())
            cluster = listing[spare["name"]]["cluster"] if spare["name"] in listing else ""
            connected = {pin for pin, net in pins_of[spare["name"]]}
            for pin in sorted(inputs.get(spare["master"], set()) - connected):
                problems.append(f"{spare['name']}/{pin} unconnected")
            for pin, net in pins_of[spare["name"]]:
                if pin in outs:
                    problems.append(f"{spare['name']}/{pin} drives {net}")
                    continue
                tie = tie_of_net.get(net)
                if tie is None or listing.get(tie, {}).get("cluster") != cluster:
                    problems.append(f"{spare['name']}/{pin} on {net}")
                else:
                    loads[net] += 1
        heavy = [f"{net} {count}" for net, count in loads.items() if count > TIE_LOADS]
        report.check("spare connections", not problems and not heavy,
                     (f"unused spares: " if used else "")
                     + f"{sum(loads.values())} spare inputs on {len(loads)} tie nets of their own cluster, "
                     f"at most {max(loads.values(), default=0)} a net (limit {TIE_LOADS}), outputs open"
                     + (f", not {'; '.join(problems[:3])}" if problems else "")
                     + (f", over the limit {'; '.join(heavy[:3])}" if heavy else ""))

        # Used spares: every input off the tie nets and every output driving a net
        if args.used:
            wrong_use = []
            for name in sorted(used):
                component = components[name]
                connected = dict(pins_of[name])
                for pin in sorted(inputs.get(component["master"], set())):
                    if connected.get(pin) in tie_of_net or pin not in connected:
                        wrong_use.append(f"{name}/{pin} on {connected.get(pin, 'no net')}")
                for pin in sorted(outputs.get(component["master"], set())):
                    if pin not in connected:
                        wrong_use.append(f"{name}/{pin} open")
            report.check("used spares", used and not wrong_use,
                         f"{len(used)} used: " + ", ".join(f"{n} ({components[n]['master']})" for n in sorted(used))
                         + (f"; not {'; '.join(wrong_use[:3])}" if wrong_use else ""))

        # Density by region: the unit with most cells within 10 um of a cluster
        unit_cells = Counter()
        points = defaultdict(list)
        for component in functional:
            unit = component["name"].split("/")[0]
            if unit in UNITS:
                unit_cells[unit] += 1
                points[unit].append(centre(component, sizes))
        control_cells = [centre(c, sizes) for c in functional
                         if any(p.search(c["name"]) for p in CONTROL_PATTERNS)]
        region_spares = Counter()
        for name, members in clusters.items():
            cells = [centre(components[n], sizes) for n, e in listing.items()
                     if e["cluster"] == name and n in components]
            middle = (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
            nearby = Counter({unit: sum(1 for p in points[unit] if math.dist(p, middle) <= 10.0) for unit in UNITS})
            unit, count = nearby.most_common(1)[0]
            region_spares[unit if count else "other"] += sum(members.values())
        density = {unit: 100.0 * region_spares[unit] / unit_cells[unit] for unit in UNITS if unit_cells[unit]}
        fit = (region_spares["u_fit_array"] + region_spares["u_fit_feed"]) / max(
            unit_cells["u_fit_array"] + unit_cells["u_fit_feed"], 1)
        control = sum(region_spares[u] for u in ("u_cfg_axi", "u_cfg_regs", "u_train_ctrl")) / max(
            sum(unit_cells[u] for u in ("u_cfg_axi", "u_cfg_regs", "u_train_ctrl")), 1)
        report.check("denser at control than fit", control > fit,
                     f"spares per 100 cells: control units {100 * control:.2f}, fit array and feed {100 * fit:.2f} "
                     f"({len(control_cells)} control cells)")

        if args.csv:
            with open(args.csv, "w") as out:
                out.write("Instance,Master,x (um),y (um),Orientation,Cluster" + (",Used\n" if args.used else "\n"))
                for component in sorted(spares + ties, key=lambda c: (listing[c["name"]]["cluster"], c["name"])):
                    mark = ("," + ("yes" if component["name"] in used else "")) if args.used else ""
                    out.write(f"{component['name']},{component['master']},{component['x']:.3f},"
                              f"{component['y']:.3f},{component['orient']},{listing[component['name']]['cluster']}"
                              f"{mark}\n")

        masters = Counter(c["master"] for c in spares)
        figures.append("spares by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
        figures.append(f"tie cells: {len(ties)}")
        figures.append("spares by region (unit nearest a cluster): "
                       + ", ".join(f"{u} {n}" for u, n in sorted(region_spares.items())))
        figures.append("spares per 100 cells of the unit: "
                       + ", ".join(f"{u} {d:.2f}" for u, d in sorted(density.items())))
    except (OSError, KeyError, ValueError, AttributeError, TypeError, IndexError, ZeroDivisionError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")

    summary = f"{len(report.lines) - report.failed} passed, {report.failed} failed"
    text = "\n".join(report.lines + figures + [summary]) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

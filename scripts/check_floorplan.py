#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan, pin, layer and scan targets of the layout
# ==============================================================================

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.split("#")[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_def(path):
    text = Path(path).read_text()
    design = {"components": [], "pins": [], "rows": [], "grid_layers": set(), "grid_pin_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                           text, re.M):
        site, x, y, count, step = row.group(1), *(int(value) for value in row.groups()[1:])
        design["rows"].append((site, x, y, x + count * step))

    components = section(text, "COMPONENTS")
    for entry in entries(components):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"].append({
            "name": words[0],
            "master": words[1],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / design["dbu"] if placed else None,
            "y": int(placed.group(3)) / design["dbu"] if placed else None,
            "orient": placed.group(4) if placed else None,
        })

    pins = section(text, "PINS")
    for entry in entries(pins):
        name = entry.split()[0]
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(placed.group(2)) / design["dbu"] if placed else None,
            "y": int(placed.group(3)) / design["dbu"] if placed else None,
        })
        if use and use.group(1) in ("POWER", "GROUND"):
            design["grid_pin_layers"].update(layers)

    special = section(text, "SPECIALNETS")
    design["grid_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special))

    design["nets"] = {}
    for entry in entries(section(text, "NETS")):
        head = entry.split("+")[0]
        name = head.split()[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def entries(block):
    for entry in block.split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            yield entry[1:].strip()


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def core_box(design, sizes):
    dbu = design["dbu"]
    rows = design["rows"]
    return [min(r[1] for r in rows) / dbu, min(r[2] for r in rows) / dbu,
            max(r[3] for r in rows) / dbu, max(r[2] / dbu + sizes[r[0]][1] for r in rows)]


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    if dx == 0.0 and dy == 0.0:
        return -1.0
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def on_step(value, origin, step):
    steps = (value - origin) / step
    return abs(steps - round(steps)) < 1e-3


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failed += 1


def check_utilization(report, design, sizes, settings, stage):
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"]:
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_TARGET_UTILIZATION"])
    if stage == "floorplan":
        report.check("utilization at floorplan", abs(utilization - target) <= 1.5,
                     f"{utilization:.1f}% against {target:.0f}% +-1.5")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        wanted = float(settings["CORE_WIDTH_TO_HEIGHT"])
        report.check("core width to height", abs(aspect - wanted) <= 0.02,
                     f"{aspect:.3f} against {wanted:.2f} +-0.02 "
                     f"({core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    else:
        report.check("utilization after placement", utilization <= 70.0,
                     f"{utilization:.1f}% (at most 70%)")


def check_macros(report, design, sizes, settings):
    core = core_box(design, sizes)
    site_width, row_height = 0.054, 0.27
    halo = float(settings["MACRO_HALO_UM"])
    macros = [c for c in design["components"] if c["master"].startswith("fakeram")]
    report.check("macro count", len(macros) == 8, f"{len(macros)} SRAMs (8 expected)")

    problems = {"placed and fixed": [], "orientation R0 or MY": [], "inside core": [], "on placement grid": []}
    for macro in macros:
        name = macro["name"]
        if macro["x"] is None or macro["status"] not in ("FIXED", "FIRM"):
            problems["placed and fixed"].append(f"{name} {macro['status']}")
            continue
        if macro["orient"] not in MACRO_ORIENTS:
            problems["orientation R0 or MY"].append(f"{name} {macro['orient']}")
        outline = box(macro, sizes)
        if not (outline[0] >= core[0] - 1e-6 and outline[1] >= core[1] - 1e-6
                and outline[2] <= core[2] + 1e-6 and outline[3] <= core[3] + 1e-6):
            problems["inside core"].append(name)
        if not (on_step(outline[0], core[0], site_width) and on_step(outline[1], core[1], row_height)):
            problems["on placement grid"].append(f"{name} at {outline[0]:.3f} {outline[1]:.3f}")
    for rule, offenders in problems.items():
        report.check(f"macros {rule}", not offenders,
                     f"{len(macros) - len(offenders)} of {len(macros)}"
                     + (f", not {'; '.join(offenders[:3])}" if offenders else ""))

    closest = (float("inf"), "", "")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first["x"] is None or second["x"] is None:
                continue
            distance = gap(box(first, sizes), box(second, sizes))
            closest = min(closest, (distance, first["name"], second["name"]))
    report.check("macro spacing", closest[0] >= 2 * halo - 1e-6,
                 f"closest {closest[0]:.3f} um ({closest[1]}, {closest[2]}), at least {2 * halo:.1f}")

    intruders = []
    for component in design["components"]:
        if component in macros or component["x"] is None:
            continue
        outline = box(component, sizes)
        for macro in macros:
            if gap(outline, box(macro, sizes)) < halo - 1e-6:
                intruders.append(f"{component['name']} by {macro['name']}")
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo:.1f} um of a macro"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design, sizes, settings):
    die_left, die_bottom, die_right, die_top = design["die"]
    half = (die_left + die_right) / 2
    corner = float(settings["CLOCK_CORNER_UM"])
    column_bottom = min((c["y"] for c in design["components"]
                         if c["master"] == "fakeram_256x64" and c["x"] is not None
                         and abs(c["x"] - core_box(design, sizes)[0]) < 1e-6), default=die_top)

    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["x"] - die_left) < 0.5:
            return "west"
        if abs(pin["x"] - die_right) < 0.5:
            return "east"
        if abs(pin["y"] - die_bottom) < 0.5:
            return "south"
        if abs(pin["y"] - die_top) < 0.5:
            return "north"
        return "inside"

    rules = [
        ("framer pins west", r"sym_", lambda p: side(p) == "west" and p["y"] <= column_bottom),
        ("clock corner", r"(clk_core|clk_dac|clk_axi|rst_core_n|rst_dac_n|rst_axi_n)$",
         lambda p: side(p) == "south" and p["x"] - die_left <= corner
         or side(p) == "west" and p["y"] - die_bottom <= corner),
        ("converter pins south west", r"dac_", lambda p: side(p) == "south" and p["x"] <= half),
        ("observation pins south east", r"(obs_|clk_obs$|rst_obs_n$)",
         lambda p: side(p) == "south" and p["x"] >= half),
        ("configuration pins north", r"(s_axi_|irq$)", lambda p: side(p) == "north"),
        ("test pins east", r"scan_", lambda p: side(p) == "east"),
    ]
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    matched = set()
    for name, pattern, rule in rules:
        pins = [p for p in signal_pins if re.match(pattern, p["name"])]
        wrong = [p["name"] for p in pins if not rule(p)]
        matched.update(p["name"] for p in pins)
        report.check(name, pins and not wrong,
                     f"{len(pins) - len(wrong)} of {len(pins)} in place"
                     + (f", not {', '.join(wrong[:4])}" if wrong else ""))
    stray = [p["name"] for p in signal_pins if p["name"] not in matched]
    report.check("pins with a side", not stray,
                 f"{len(stray)} ports without a rule" + (f": {', '.join(stray[:4])}" if stray else ""))

    high = [p["name"] for p in signal_pins if any(layer not in SIGNAL_LAYERS for layer in p["layers"])]
    report.check("pin layers M1 to M7", not high, f"{len(high)} pins above M7")


def check_layers(report, design, settings):
    report.check("signal top layer", settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    for key in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        report.check("signal layer setting", settings.get(key) in SIGNAL_LAYERS,
                     f"{key} = {settings.get(key)}")
    missing = [layer for layer in GRID_LAYERS if layer not in design["grid_layers"]]
    report.check("grid on M8 and M9", not missing,
                 f"supply layers {' '.join(sorted(design['grid_layers']))}")
    report.check("grid pins on M9", design["grid_pin_layers"] == {"M9"},
                 f"supply pin layers {' '.join(sorted(design['grid_pin_layers'])) or 'none'}")


def check_scan(report, design):
    plain = [c["name"] for c in design["components"] if c["master"].startswith("DFFHQN")]
    scan = [c for c in design["components"] if c["master"].startswith("SDFH")]
    report.check("scan flops", scan and not plain,
                 f"{len(scan)} SDFH, {len(plain)} DFFHQN left"
                 + (f", such as {plain[0]}" if plain else ""))


class Netlist:
    """Pins of each net, with drivers told apart by the LEF's output pins."""

    def __init__(self, design, outputs):
        self.master = {c["name"]: c["master"] for c in design["components"]}
        self.outputs = outputs
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in design["nets"].items():
            self.loads[net] = []
            for component, pin in pins:
                if component == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.net_of[(component, pin)] = net
                if pin in outputs.get(self.master.get(component, ""), ()):
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def kind(self, component):
        return re.match(r"[A-Z]+", self.master.get(component, "")).group(0) if component in self.master else ""

    def scan_loads(self, net):
        """SI pins reached from a net through buffers and inverters, with the
        number of inverters on the way to each."""
        found, nets, seen = [], [(net, 0)], set()
        while nets:
            current, inversions = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                kind = self.kind(component)
                if pin == "SI" and self.master[component].startswith("SDFH"):
                    found.append((component, inversions))
                elif kind in ("BUF", "HB", "INV") and pin == "A":
                    nets.append((self.net_of.get((component, "Y")), inversions + (kind == "INV")))
        return found

    def source_port(self, net):
        """Port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            kind = self.kind(component)
            if kind == "ICG":
                net = self.net_of.get((component, "CLK"))
            elif kind in ("BUF", "INV", "HB"):
                net = self.net_of.get((component, "A"))
            else:
                return None
        return None


def check_chains(report, design, outputs, settings):
    netlist = Netlist(design, outputs)
    plan = dict(entry.split(":") for entry in settings["SCAN_CHAINS"].split())

    # Unused spare flops (clock pin on a tie cell) stay out of scan. A spare
    # whose clock has been connected is judged like every other flop.
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    def unused_spare(name):
        driver = netlist.driver.get(netlist.net_of.get((name, "CLK")))
        return (any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)
                and driver is not None and netlist.kind(driver[0]) == "TIELO")
    scan = [c["name"] for c in design["components"] if c["master"].startswith("SDFH")]
    flops = [name for name in scan if not unused_spare(name)]
    spares = [name for name in scan if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    floating = [name for name in spares if not unused_spare(name)
                and netlist.source_port(netlist.net_of.get((name, "CLK"))) is None]
    report.check("spare flop clocks", not floating,
                 f"{len(scan) - len(flops)} of {len(spares)} SDFH matching {' '.join(excluded) or 'no pattern'} "
                 "on a tie cell and left out of the chain checks, the rest on a clock"
                 + (f", not {', '.join(floating[:3])}" if floating else ""))
    domain = {flop: netlist.source_port(netlist.net_of.get((flop, "CLK"))) for flop in flops}

    chains, problems = [], []
    for index in range(16):
        port_net = next((net for net, pins in design["nets"].items() if ("PIN", f"scan_in[{index}]") in pins), None)
        chain = []
        net = port_net
        while net is not None and len(chain) <= len(flops):
            following = netlist.scan_loads(net)
            if len(following) != 1:
                if following:
                    problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            flop, inversions = following[0]
            if inversions % 2:
                problems.append(f"chain {index} has {inversions} inverters before {flop}")
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        chains.append(chain)

        # The last flop may also drive functional AND gates: the chain's own
        # gate is the one enabled by scan_en.
        gate = [c for c, pin in netlist.loads.get(net, []) if pin == "A" and netlist.kind(c) == "AND"
                and netlist.source_port(netlist.net_of.get((c, "B"))) == "scan_en"]
        gated_net = netlist.net_of.get((gate[0], "Y")) if gate else None
        enable = "scan_en" if gate else None
        if not chain or not gate or enable != "scan_en":
            problems.append(f"chain {index} stops after {len(chain)} flops without a scan_en gate")
            continue
        out_port = None
        inverters = 0
        while gated_net is not None and out_port is None:
            ports = [pin for c, pin in design["nets"][gated_net] if c == "PIN"]
            buffers = [c for c, pin in netlist.loads.get(gated_net, []) if netlist.kind(c) in ("BUF", "HB", "INV")]
            out_port = ports[0] if ports else None
            inverters += bool(buffers and not ports and netlist.kind(buffers[0]) == "INV")
            gated_net = netlist.net_of.get((buffers[0], "Y")) if buffers and not ports else None
        if out_port != f"scan_out[{index}]" or inverters % 2:
            problems.append(f"chain {index} ends at {out_port} through {inverters} inverters")
        if re.search(r"(^|/)meta[^/]*\$_DFF", chain[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")

    report.check("scan chain ports", not problems,
                 f"{sum(1 for c in chains if c)} of 16 chains from scan_in to scan_out through a scan_en gate"
                 + (f", not: {'; '.join(problems[:3])}" if problems else ""))

    mixed = [index for index, chain in enumerate(chains) if len({domain[f] for f in chain}) != 1]
    report.check("scan chain clocks", not mixed,
                 f"{16 - len(mixed)} of 16 chains in one clock" + (f", not {mixed[:4]}" if mixed else ""))

    stitched = [flop for chain in chains for flop in chain]
    missing = set(flops) - set(stitched)
    report.check("scan flops in chains", not missing and len(stitched) == len(set(stitched)),
                 f"{len(set(stitched))} of {len(flops)} SDFH flops in a chain, {len(stitched) - len(set(stitched))} twice")

    wrong = []
    for clock, count in plan.items():
        own = [len(chain) for chain in chains if chain and domain[chain[0]] == clock]
        total = sum(1 for flop in flops if domain[flop] == clock)
        expected = {total // int(count), -(-total // int(count))}
        if len(own) != int(count) or not set(own) <= expected:
            wrong.append(f"{clock}: {len(own)} chains of {sorted(set(own))} for {total} flops")
    report.check("scan chain lengths", not wrong,
                 "balanced per clock: " + ", ".join(f"{clock} {count}" for clock, count in plan.items())
                 + (f", not {'; '.join(wrong)}" if wrong else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the layout against the floorplan targets.")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        sizes = read_lef_sizes(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(report, floorplan, sizes, settings, "floorplan")
        check_utilization(report, placed, sizes, settings, "placed")
        check_macros(report, placed, sizes, settings)
        check_pins(report, placed, sizes, settings)
        check_layers(report, placed, settings)
        check_scan(report, placed)
        check_chains(report, placed, read_lef_outputs(args.lef), settings)
    except (OSError, KeyError, ValueError, AttributeError, TypeError, IndexError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")

    summary = f"{len(report.lines) - report.failed} passed, {report.failed} failed"
    text = "\n".join(report.lines + [summary]) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

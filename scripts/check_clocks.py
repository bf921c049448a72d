#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : clock targets and region table from the clock reports
# ============================================================================

import argparse
import re
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
GATED_PERCENT = 85.0
CROSSING_PS = 80.0
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
REGIONS = ("ungated", "tx", "cap", "fit", "solve")
GATED = ("tx", "cap", "fit", "solve")
CROSSING_CLOCKS = ("clk_dac", "clk_axi")
CROSSINGS = ("clk_core to clk_dac", "clk_dac to clk_core", "clk_core to clk_axi", "clk_axi to clk_core")

# Largest difference between the modes that still counts as the same figure
SAME_PS = 0.05

NUMBER = r"(-?\d+\.\d+)"

# ----------------------------------------------------------------------------
# Report layout
# ----------------------------------------------------------------------------
CORNER_RE = re.compile(r"^Clock latency at corner (\w+), mode (\w+) ")
SECTION_RES = {
    "sram": re.compile(r"^SRAM clock pins "),
    "trunk": re.compile(r"^Trunk from the clk_core port "),
    "enable": re.compile(r"^Enable checks at the regional gates"),
    "crossing": re.compile(r"^Crossings with clk_core: "),
    "registers": re.compile(r"^Crossing registers: "),
}
HEADER_RE = re.compile(r"^\s+(region\s+sinks|nominal\s+5% derate|region\s+gate\s|crossing\s+(pairs|side))")
ROW_RES = {
    "latency": re.compile(r"^\s+(\w+)\s+(\d+)" + r"\s+" + r"\s+".join([NUMBER] * 7) + r"\s*$"),
    "sram": re.compile(r"^\s+(\w+)\s+(\S+)\s+" + NUMBER + r"\s*$"),
    "trunk": re.compile(r"^\s+(\w+)\s+(\S+)\s+" + r"\s+".join([NUMBER] * 3) + r"\s*$"),
    "enable": re.compile(r"^\s+(\w+)\s+(\S+)\s+(-?\d+\.\d+|none)\s+(-?\d+\.\d+|none)\s+(\S+)\s*$"),
    "crossing": re.compile(r"^\s+(clk_\w+ to clk_\w+)\s+(\d+)(?:\s+" + r"\s+".join([NUMBER] * 4) + r")?\s*$"),
    "registers": re.compile(r"^\s+(clk_\w+)\s+(clk_\w+)\s+(\d+)(?:\s+" + r"\s+".join([NUMBER] * 3) + r")?\s*$"),
}
CORE_RE = re.compile(r"^\s+clk_core, every flop and SRAM, 5% derate: insertion " + NUMBER
                     + r" ps .*skew " + NUMBER + " ps")
GATED_RE = re.compile(r"^\s+clk_core flops behind the four gates: (\d+) of (\d+)")


def new_section():
    return {"latency": {}, "trunk": {}, "enable": {}, "crossing": {}, "registers": {}}


def read_reports(paths):
    """Sections by (corner, mode), and every line that none of the patterns
    takes, so that a changed report fails rather than passes unread."""
    sections = {}
    unread = []
    for path in paths:
        section = None
        part = None
        with open(path) as report:
            for number, line in enumerate(report, 1):
                text = line.rstrip("\n")
                match = CORNER_RE.match(text)
                if match:
                    section = new_section()
                    sections[(match.group(1), match.group(2))] = section
                    part = "latency"
                    continue
                if not text.strip():
                    continue
                if section is None:
                    unread.append(f"{path}:{number}: {text}")
                    continue
                started = [name for name, pattern in SECTION_RES.items() if pattern.match(text)]
                if started:
                    part = started[0]
                    continue
                if HEADER_RE.match(text):
                    continue
                match = CORE_RE.match(text)
                if match:
                    section["insertion"] = float(match.group(1))
                    section["skew"] = float(match.group(2))
                    continue
                match = GATED_RE.match(text)
                if match:
                    section["gated"] = (int(match.group(1)), int(match.group(2)))
                    continue
                match = ROW_RES[part].match(text)
                if not match:
                    unread.append(f"{path}:{number}: {text}")
                    continue
                fields = match.groups()
                if part == "latency":
                    figures = [float(value) for value in fields[2:]]
                    section["latency"][fields[0]] = {
                        "sinks": int(fields[1]), "early": figures[4], "late": figures[5], "skew": figures[6],
                        "nominal": figures[:4]}
                elif part == "trunk":
                    section["trunk"][fields[0]] = {
                        "gate": fields[1], "nominal": float(fields[2]),
                        "early": float(fields[3]), "late": float(fields[4])}
                elif part == "enable":
                    section["enable"][fields[0]] = {
                        "gate": fields[1], "launch": fields[4],
                        "setup": None if fields[2] == "none" else float(fields[2]),
                        "hold": None if fields[3] == "none" else float(fields[3])}
                elif part == "crossing":
                    figures = [float(value) for value in fields[2:]] if fields[2] is not None else None
                    section["crossing"][fields[0]] = {"pairs": int(fields[1]), "figures": figures}
                elif part == "registers":
                    figures = [float(value) for value in fields[3:]] if fields[3] is not None else None
                    section["registers"][(fields[0], fields[1])] = {"count": int(fields[2]), "figures": figures}
    return sections, unread


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
def check(sections, unread):
    results = []
    for line in unread:
        results.append((False, "report line not read", line))

    for mode in MODES:
        for corner in CORNERS:
            name = f"{CORNER_NAMES[corner]} {mode}"
            section = sections.get((corner, mode))
            if section is None:
                results.append((False, name, "missing from the reports"))
                continue
            insertion = section.get("insertion")
            skew = section.get("skew")
            gated = section.get("gated")
            results.append((insertion is not None and insertion <= INSERTION_PS,
                            f"{name} clk_core insertion", f"{insertion} ps, at most {INSERTION_PS:.0f}"))
            results.append((skew is not None and skew <= SKEW_PS,
                            f"{name} clk_core skew", f"{skew} ps, at most {SKEW_PS:.0f}"))
            share = 100.0 * gated[0] / gated[1] if gated and gated[1] else None
            results.append((share is not None and share >= GATED_PERCENT,
                            f"{name} flops behind the gates",
                            f"{share:.1f}%, at least {GATED_PERCENT:.0f}" if share is not None else "missing"))
            for region in REGIONS:
                if region not in section["latency"]:
                    results.append((False, f"{name} region {region}", "missing"))
            for region in GATED:
                trunk = section["trunk"].get(region)
                results.append((trunk is not None, f"{name} trunk to u_gate_{region}",
                                f"on the trunk, {trunk['late']} ps late with the 5% derate" if trunk else "missing"))
                enable = section["enable"].get(region)
                for kind in ("setup", "hold"):
                    slack = enable.get(kind) if enable else None
                    results.append((slack is not None and slack >= 0.0,
                                    f"{name} u_gate_{region} enable {kind}",
                                    f"slack {slack} ps" if slack is not None else "no timed path"))

            for crossing in CROSSINGS:
                found = section["crossing"].get(crossing)
                good = found is not None and found["figures"] is not None and found["figures"][3] <= CROSSING_PS
                if found is None or found["figures"] is None:
                    text = "no register pairs"
                else:
                    text = (f"{found['figures'][3]} ps with the 5% derate "
                            f"({found['figures'][2]} nominal), at most {CROSSING_PS:.0f}")
                results.append((good, f"{name} {crossing}", text))
    return results


# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------
def figure(value, width=7):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def mode_difference(sections, corner):
    """Largest difference of a latency or trunk figure between func and shift."""
    func = sections.get((corner, "func"))
    shift = sections.get((corner, "shift"))
    if func is None or shift is None:
        return None
    largest = 0.0
    for region in REGIONS:
        first = func["latency"].get(region)
        second = shift["latency"].get(region)
        if first is None or second is None:
            return None
        for key in ("early", "late"):
            largest = max(largest, abs(first[key] - second[key]))
    for region in GATED:
        first = func["trunk"].get(region)
        second = shift["trunk"].get(region)
        if first is None or second is None:
            return None
        for key in ("early", "late"):
            largest = max(largest, abs(first[key] - second[key]))
    return largest


def region_table(sections, sources):
    lines = ["Clock figures of clk_core by region (routed, extracted parasitics, ps)",
             "Reports: " + ", ".join(sources), ""]

    # Trunk and leaves
    lines.append("Trunk to the gate clock pin and leaves at flops and SRAMs, 5% derate, mode func")
    lines.append(f"  {'':8} {'':18}" + "".join(f"   {' ' + CORNER_NAMES[corner] + ' ':-^31}" for corner in CORNERS))
    lines.append(f"  {'region':8} {'gate':18}" + "".join(
        f"   {'trunk':>7} {'early':>7} {'late':>7} {'skew':>7}" for corner in CORNERS))
    for region in REGIONS + ("all",):
        gate = f"u_gate_{region}" if region in GATED else "-"
        row = f"  {region if region != 'all' else 'clk_core':8} {gate:18}"
        for corner in CORNERS:
            section = sections.get((corner, "func"))
            if section is None:
                row += f"   {'missing':>31}"
                continue
            if region == "all":
                insertion, skew = section.get("insertion"), section.get("skew")
                early = insertion - skew if insertion is not None and skew is not None else None
                row += f"   {figure(None)} {figure(early)} {figure(insertion)} {figure(skew)}"
                continue
            latency = section["latency"].get(region)
            trunk = section["trunk"].get(region)
            row += (f"   {figure(trunk['late'] if trunk else None)}"
                    f" {figure(latency['early'] if latency else None)}"
                    f" {figure(latency['late'] if latency else None)}"
                    f" {figure(latency['skew'] if latency else None)}")
        lines.append(row)
    for corner in CORNERS:
        difference = mode_difference(sections, corner)
        if difference is None:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: not compared, a section is missing")
        elif difference <= SAME_PS:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: the same figures (largest difference "
                         f"{difference:.2f} ps)")
        else:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: figures differ by up to {difference:.1f} ps")
    lines.append("")

    # Trunk detail
    lines.append("Trunk to the gate clock pin, nominal and 5% derate")
    lines.append(f"  {'region':8} {'gate':18}" + "".join(
        f"   {CORNER_NAMES[corner]:>2} {'nominal':>7} {'early':>7} {'late':>7}" for corner in CORNERS))
    for region in GATED:
        row = f"  {region:8} {'u_gate_' + region:18}"
        for corner in CORNERS:
            section = sections.get((corner, "func"))
            trunk = section["trunk"].get(region) if section else None
            row += (f"   {'':2} {figure(trunk['nominal'] if trunk else None)}"
                    f" {figure(trunk['early'] if trunk else None)} {figure(trunk['late'] if trunk else None)}")
        lines.append(row)
    lines.append("")

    # Gate enable checks
    lines.append("Gate enable checks at ENA, slack with the 5% derate")
    lines.append(f"  {'gate':18} {'mode':6}" + "".join(
        f"   {CORNER_NAMES[corner]:>2} {'setup':>8} {'hold':>7}" for corner in CORNERS) + "   launched by")
    for region in GATED:
        for mode in MODES:
            row = f"  {'u_gate_' + region:18} {mode:6}"
            launch = "-"
            for corner in CORNERS:
                section = sections.get((corner, mode))
                enable = section["enable"].get(region) if section else None
                row += (f"   {'':2} {figure(enable['setup'] if enable else None, 8)}"
                        f" {figure(enable['hold'] if enable else None)}")
                if enable:
                    launch = enable["launch"]
            lines.append(row + f"   {launch}")
    lines.append("")

    # Crossings
    lines.append("Crossing registers against clk_core, mode func, late arrival and pair differences")
    lines.append(f"  {'clock':8} {'corner':6} {'pairs':>5}   {'clk_core mean, min to max':>27}"
                 f"   {'clock mean, min to max':>27}   {'mean d':>6} {'worst d':>7} {'5% derate':>9}")
    for clock in CROSSING_CLOCKS:
        for corner in CORNERS:
            section = sections.get((corner, "func"))
            if section is None:
                lines.append(f"  {clock:8} {CORNER_NAMES[corner]:6} missing")
                continue
            directions = [section["crossing"].get(f"clk_core to {clock}"), section["crossing"].get(f"{clock} to clk_core")]
            pairs = sum(found["pairs"] for found in directions if found)
            worst = [found["figures"][2:] for found in directions if found and found["figures"]]
            core = section["registers"].get((clock, "clk_core"))
            other = section["registers"].get((clock, clock))
            if not worst or not core or not other or not core["figures"] or not other["figures"]:
                lines.append(f"  {clock:8} {CORNER_NAMES[corner]:6} {pairs:5d}   no register pairs")
                continue
            core_mean, core_low, core_high = core["figures"]
            other_mean, other_low, other_high = other["figures"]
            lines.append(f"  {clock:8} {CORNER_NAMES[corner]:6} {pairs:5d}"
                         f"   {core_mean:7.1f}, {core_low:7.1f} to {core_high:7.1f}"
                         f"   {other_mean:7.1f}, {other_low:7.1f} to {other_high:7.1f}"
                         f"   {other_mean - core_mean:6.1f} {max(w[0] for w in worst):7.1f}"
                         f" {max(w[1] for w in worst):9.1f}")
    for corner in CORNERS:
        func = sections.get((corner, "func"))
        shift = sections.get((corner, "shift"))
        if func is None or shift is None:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: not compared, a section is missing")
        elif func["crossing"] == shift["crossing"] and func["registers"] == shift["registers"]:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: the same register pairs and figures")
        else:
            lines.append(f"  Mode shift at {CORNER_NAMES[corner]}: figures differ, see the clock reports")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock targets from the routed clock reports")
    parser.add_argument("reports", nargs="+", help="clock reports, one or more corner and mode sections each")
    parser.add_argument("--regions", help="region table to write")
    args = parser.parse_args()

    try:
        sections, unread = read_reports(args.reports)
    except OSError as error:
        print(f"FAIL  clock report: {error}")
        print("0 passed, 1 failed")
        return 1

    results = check(sections, unread)
    if args.regions:
        try:
            text = region_table(sections, args.reports)
        except (KeyError, TypeError, IndexError) as error:
            text = f"Region table not written: {error!r}\n"
            results.append((False, "region table", f"not written ({error!r})"))
        with open(args.regions, "w") as table:
            table.write(text)
    for good, name, text in results:
        print(f"{'PASS' if good else 'FAIL'}  {name:40s} {text}")
    failed = sum(1 for good, _, _ in results if not good)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

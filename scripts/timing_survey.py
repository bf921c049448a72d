#!/usr/bin/env python3
# ==============================================================================
# timing_survey.py : failing endpoints grouped by unit and register pair
# ==============================================================================
"""Classify the paths of OpenSTA report_checks output.

A class is the pair of start and end register names with every index made
[*]. Depth counts the cells after the launching register, and a full
adder's two outputs on one path count once. Skew is capture latency plus
reconvergence credit less launch latency, so a negative skew works against
setup. A line that no rule reads stops the script with its number.
"""
import argparse
import re
import sys
import textwrap
from collections import OrderedDict

NUM = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


class Path:
    def __init__(self, line):
        self.line = line
        self.start = self.end = self.group = self.kind = None
        self.start_what = self.end_what = ""
        self.launch_latency = None
        self.capture_latency = None
        self.crpr = 0.0
        self.uncertainty = 0.0
        self.setup = 0.0
        self.external_in = None
        self.external_out = None
        self.max_delay = None
        self.cells = []          # (instance, cell, delay) on the data path
        self.wire = 0.0
        self.drive = 0.0         # an input port's driving cell
        self.arrival = None
        self.required = None
        self.slack = None
        self.period_edge = None

    # data path delay: cell and wire from the launch pin on
    @property
    def cell(self):
        return sum(d for _, _, d in self.cells) + self.drive

    @property
    def repeater(self):
        return sum(d for _, c, d in self.cells if REPEATER.match(c))

    @property
    def repeaters(self):
        return sum(1 for _, c, _ in self.cells if REPEATER.match(c))

    @property
    def depth(self):
        # the launching register's clock-to-output arc is not a stage
        return len(self.cells) - (1 if self.start_is_register else 0)

    @property
    def start_is_register(self):
        return "clocked by" in self.start_what and "input port" not in self.start_what

    @property
    def skew(self):
        if self.capture_latency is None or self.launch_latency is None:
            return 0.0
        return self.capture_latency + self.crpr - self.launch_latency


# The lines of one path after its column header.
PIN = re.compile(r"^\s*(?:(\d+)\s+)?(" + NUM + r")\s+(" + NUM + r")\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
PIN_NOCELL = re.compile(r"^\s*(?:(\d+)\s+)?(" + NUM + r")\s+(" + NUM + r")\s+([\^v])\s+(\S+)\s*$")
TIMED = re.compile(r"^\s*(" + NUM + r")\s+(" + NUM + r")\s+(?:[\^v]\s+)?(.+?)\s*$")
TOTAL = re.compile(r"^\s*(" + NUM + r")\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(" + NUM + r")\s+slack \((MET|VIOLATED)\)\s*$")
REQ_PIN = re.compile(r"^\s*(" + NUM + r")\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
RULE = re.compile(r"^-{10,}\s*$")
HEADER = re.compile(r"^\s*(Fanout\s+)?(Delay\s+)?Time\s+Description\s*$")


def parse(text, name="report"):
    """Paths of a report, in order. Raises ReportError on anything unread."""
    paths = []
    path = None
    stage = None   # head, launch, data, capture, footer
    lines = text.splitlines()
    if not any(l.strip() for l in lines):
        raise ReportError(f"{name}: empty report")
    for number, line in enumerate(lines, 1):
        where = f"{name}:{number}: "
        stripped = line.strip()
        if stripped.startswith("Startpoint:"):
            if path is not None and path.slack is None:
                raise ReportError(where + "new path before the last one's slack")
            path = Path(number)
            paths.append(path)
            m = re.match(r"Startpoint: (\S+)(?: \((.*)\))?$", stripped)
            if not m:
                raise ReportError(where + "unread start: " + line)
            path.start, path.start_what = m.group(1), m.group(2) or ""
            stage = "head"
            continue
        if stripped in ("", "No paths found.") or stripped.startswith("Warning:") and path is None:
            continue
        if path is None:
            if stripped.startswith("====") or stripped.startswith("survey:"):
                continue
            raise ReportError(where + "line outside a path: " + line)
        if stage == "head":
            if stripped.startswith("(") and stripped.endswith(")"):
                # the start's or end's description on a line of its own
                if path.end is None:
                    path.start_what = stripped[1:-1]
                else:
                    path.end_what = stripped[1:-1]
                continue
            m = re.match(r"(Endpoint|Path Group|Path Type|Scene|Corner): (.*)$", stripped)
            if m:
                key, value = m.groups()
                if key == "Endpoint":
                    m2 = re.match(r"(\S+)(?: \((.*)\))?$", value)
                    path.end, path.end_what = m2.group(1), m2.group(2) or ""
                elif key == "Path Group":
                    path.group = value
                elif key == "Path Type":
                    path.kind = value
                continue
            if HEADER.match(line):
                if path.end is None or path.kind is None:
                    raise ReportError(where + "column header before Endpoint and Path Type")
                stage = "launch"
                continue
            if RULE.match(line):
                continue
            raise ReportError(where + "unread head line: " + line)
        if RULE.match(line):
            continue
        if stage == "footer":
            m = TOTAL.match(line)
            if m:
                continue
            m = SLACK.match(line)
            if m:
                path.slack = float(m.group(1))
                stage = None
                check(path, where)
                path = None
                continue
            raise ReportError(where + "unread footer line: " + line)
        m = TOTAL.match(line)
        if m:
            value = float(m.group(1))
            if m.group(2) == "data arrival time":
                if stage not in ("launch", "data"):
                    raise ReportError(where + "arrival time out of place")
                path.arrival = value
                stage = "capture"
            else:
                if stage != "capture":
                    raise ReportError(where + "required time out of place")
                path.required = value
                stage = "footer"
            continue
        m = PIN.match(line) or PIN_NOCELL.match(line)
        if m:
            delay = float(m.group(2))
            pin = m.group(5)
            cell = m.group(6) if m.re is PIN else None
            if stage == "launch":
                # the launch clock pin (no delay of the data path yet), or the
                # input port, whose delay is the driving cell's
                stage = "data"
                if cell in ("in", "inout"):
                    path.drive += delay
                continue
            if stage == "data":
                if cell is None:
                    raise ReportError(where + "pin without a cell in the data path: " + line)
                if cell in ("in", "out", "inout"):
                    path.wire += delay
                    continue
                instance, _, port = pin.rpartition("/")
                if is_output(port):
                    if path.cells and path.cells[-1][0] == instance:
                        # an arc inside one cell (a full adder's CON to SN): one stage
                        path.cells[-1] = (instance, cell, path.cells[-1][2] + delay)
                    else:
                        path.cells.append((instance, cell, delay))
                else:
                    path.wire += delay
                continue
            if stage == "capture":
                continue
            raise ReportError(where + "pin line out of place: " + line)
        m = REQ_PIN.match(line)
        if m and stage == "capture":
            continue
        m = TIMED.match(line)
        if m:
            delay, what = float(m.group(1)), m.group(3)
            if what.startswith("clock ") and ("(rise edge)" in what or "(fall edge)" in what):
                if stage == "capture":
                    path.period_edge = delay
                continue
            if what.startswith("clock network delay") or what == "clock source latency":
                if stage == "launch":
                    path.launch_latency = (path.launch_latency or 0.0) + delay
                elif stage == "capture":
                    path.capture_latency = (path.capture_latency or 0.0) + delay
                else:
                    raise ReportError(where + "clock latency in the data path")
                continue
            if what == "clock reconvergence pessimism":
                path.crpr += delay
                continue
            if what == "clock uncertainty":
                path.uncertainty += delay
                continue
            if what.startswith("library setup time") or what.startswith("library hold time") \
                    or what.startswith("library recovery time") or what.startswith("library removal time") \
                    or what.startswith("clock gating setup time") or what.startswith("clock gating hold time"):
                path.setup += delay
                continue
            if what == "input external delay":
                path.external_in = delay
                continue
            if what == "output external delay":
                path.external_out = delay
                continue
            if what in ("max_delay", "min_delay"):
                path.max_delay = delay
                continue
            if what in ("time borrowed from endpoint", "cycle adjustment"):
                continue
            raise ReportError(where + "unread timed line: " + line)
        raise ReportError(where + "unread line: " + line)
    if path is not None:
        raise ReportError(f"{name}: path at line {path.line} has no slack line (report cut short?)")
    return paths


def check(path, where):
    missing = [k for k in ("start", "end", "kind", "arrival", "required", "slack") if getattr(path, k) is None]
    if missing:
        raise ReportError(where + f"path from line {path.line} lacks " + ", ".join(missing))


OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def is_output(port):
    # ASAP7 outputs: Y, Q, QN, CON, SN, GCLK; SRAM macro outputs rd_out*
    return port in OUTPUTS or port.startswith("rd_out") or port.startswith("Q[") or port.startswith("dout")


REPEATER = re.compile(r"^(BUF|INV|HB)")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def register(pin):
    """A register (the instance of a report's Startpoint or Endpoint line) or
    port name without synthesis suffix or indices."""
    name = SUFFIX.sub("", pin)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(path):
    name = path.end if "/" in path.end else None
    if name is None:
        return "port"
    first = path.end.split("/", 1)[0]
    return first if first.startswith("u_") or "/" in path.end.split("/", 1)[1] else "top"


def classes(paths, failing_only=True):
    found = OrderedDict()
    for p in paths:
        if failing_only and p.slack >= 0:
            continue
        key = (unit(p), register(p.start) + " -> " + register(p.end))
        found.setdefault(key, []).append(p)
    rows = []
    for (u, pair), members in found.items():
        worst = min(members, key=lambda p: p.slack)
        cell = sum(p.cell for p in members)
        wire = sum(p.wire for p in members)
        skew = sum(p.skew for p in members)
        data = cell + wire
        rows.append(dict(unit=u, pair=pair, count=len(members), worst=worst.slack,
                         tns=sum(p.slack for p in members),
                         depth=max(p.depth for p in members), worst_depth=worst.depth,
                         cell_pct=100 * cell / data if data else 0.0,
                         rep_pct=100 * sum(p.repeater for p in members) / data if data else 0.0,
                         wire_pct=100 * wire / data if data else 0.0,
                         skew_ps=skew / len(members),
                         skew_pct=100 * skew / data if data else 0.0,
                         worst_path=worst))
    rows.sort(key=lambda r: r["worst"])
    return rows


def units(rows):
    found = OrderedDict()
    for r in rows:
        u = found.setdefault(r["unit"], dict(unit=r["unit"], classes=0, count=0, worst=0.0, tns=0.0))
        u["classes"] += 1
        u["count"] += r["count"]
        u["worst"] = min(u["worst"], r["worst"])
        u["tns"] += r["tns"]
    return sorted(found.values(), key=lambda u: u["worst"])


def table(headers, body):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in body)) if body else len(str(h)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for r in body:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    out.append(rule)
    return "\n".join(out)


def describe(p):
    stages = ", ".join(f"{c} {d:.1f}" for _, c, d in p.cells)
    return (f"start {p.start} ({p.start_what})\n  end {p.end} ({p.end_what})\n"
            f"  slack {p.slack:.1f} ps, arrival {p.arrival:.1f}, required {p.required:.1f}; depth {p.depth}; "
            f"cell {p.cell:.1f} ps (buffers and inverters {p.repeaters}, {p.repeater:.1f} ps), wire {p.wire:.1f} ps; launch latency {p.launch_latency}, capture latency "
            f"{p.capture_latency}, CRPR {p.crpr:.1f}, skew {p.skew:.1f} ps; uncertainty {p.uncertainty:.1f}, "
            f"setup/hold {p.setup:.1f}" + (f", max_delay {p.max_delay:.1f}" if p.max_delay is not None else "")
            + (f", external in {p.external_in:.1f}" if p.external_in is not None else "")
            + (f", external out {p.external_out:.1f}" if p.external_out is not None else "")
            + f"\n  stages: {stages}")


def signoff_tsv(path):
    """Endpoint slacks of a sign-off timing session's sta.tsv: (side, role,
    port, slack ps, end pin, start pin) rows, the worst lines and the clock of
    each register clock pin. Fails on a missing end, worst or slack line."""
    rows, worst, clocks, ended = [], {}, {}, False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{path}:{number}: slack line with {len(fields)} fields")
                _, side, role, port, slack, end, start = fields
                rows.append((side, role, port == "1", float(slack) * 1e3, end, start))
            elif kind == "worst":
                worst[fields[1]] = float(fields[2]) * 1e3
            elif kind == "sink":
                clocks.setdefault(fields[2].rsplit("/", 1)[0], set()).add(fields[1])
            elif kind == "end":
                ended = True
    if not ended or set(worst) != {"max", "min"} or not rows:
        raise ReportError(f"{path}: no end line, worst lines or slack lines (session cut short?)")
    return rows, worst, clocks


PORT_GROUPS = [("sym_in", r"^(sym_data|sym_valid)"), ("sym_out", r"^sym_ready$"), ("dac_out", r"^dac_"),
               ("obs_in", r"^obs_"), ("axi", r"^(s_axi_|irq$)"), ("scan", r"^scan_"), ("reset", r"^rst_")]


def group_of(row, clocks):
    side, role, port, slack, end, start = row
    for name, pattern in PORT_GROUPS:
        if "/" not in start and re.match(pattern, start):
            return name + " in"
        if port and re.match(pattern, end):
            return name + " out"
    launch = clocks.get(start.rsplit("/", 1)[0], {"?"})
    capture = clocks.get(end.rsplit("/", 1)[0], {"?"})
    if re.search(r"ICG", end) or end.endswith("/ENA") or end.endswith("/SE"):
        return "gate enable"
    return "/".join(sorted(launch)) + ">" + "/".join(sorted(capture)) + ("" if role in ("setup", "hold") else " " + role)


def family(cell):
    """FAx1_ASAP7_75t_R -> FA; the Vt flavour apart (R, L, SL)."""
    base, _, vt = cell.partition("_ASAP7_75t_")
    return re.sub(r"x\d+[a-z]*(p\d+)?[a-z]*$", "", base), vt


def reading(r):
    """One line on a class's worst path: ends, depth, where the time goes."""
    p = r["worst_path"]
    kinds, vts = OrderedDict(), OrderedDict()
    for _, cell, delay in p.cells[1 if p.start_is_register else 0:]:
        kind, vt = family(cell)
        k = kinds.setdefault(kind, [0, 0.0])
        k[0] += 1
        k[1] += delay
        vts[vt or "macro"] = vts.get(vt or "macro", 0) + 1
    top = sorted(kinds.items(), key=lambda kv: -kv[1][1])[:3]
    launch = p.cells[0][2] if p.start_is_register and p.cells else 0.0
    return (f"{p.start} -> {p.end}: {p.slack:.1f} ps, {p.depth} stages after the launch "
            f"(clock-to-output {launch:.1f} ps); "
            + ", ".join(f"{n} {k} {d:.0f} ps" for k, (n, d) in top)
            + f"; repeaters {p.repeaters} ({p.repeater:.0f} ps); wire {p.wire:.1f} ps; skew {p.skew:+.1f} ps; "
            + "Vt " + "/".join(f"{v} {n}" for v, n in vts.items()))


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("what", choices=["classes", "worst", "readings", "summary", "units", "signoff"])
    ap.add_argument("report")
    ap.add_argument("pair", nargs="?", help="class (start -> end), for 'worst'")
    ap.add_argument("--rst", action="store_true", help="reStructuredText table")
    ap.add_argument("--top", type=int, default=0, help="first N classes only")
    ap.add_argument("--all", action="store_true", help="passing paths too")
    args = ap.parse_args(argv)
    if args.what == "signoff":
        try:
            rows, worst, clocks = signoff_tsv(args.report)
        except ReportError as e:
            print(f"timing_survey: {e}", file=sys.stderr)
            return 2
        for side in ("max", "min"):
            mine = [r for r in rows if r[0] == side]
            bad = [r for r in mine if r[3] < 0]
            print(f"{side}: worst {worst[side]:.1f} ps, TNS {sum(r[3] for r in bad):.1f} ps, failing {len(bad)} of {len(mine)}")
            groups = OrderedDict()
            for r in mine:
                g = groups.setdefault(group_of(r, clocks), [0, 0, 0.0, None])
                g[0] += 1
                if r[3] < 0:
                    g[1] += 1
                    g[2] += r[3]
                if g[3] is None or r[3] < g[3][3]:
                    g[3] = r
            for name, (n, nbad, tns, w) in sorted(groups.items(), key=lambda kv: kv[1][3][3]):
                print(f"  {side}\t{name}\tendpoints {n}\tfailing {nbad}\ttns {tns:.1f}\tworst {w[3]:.1f}\t{w[5]} -> {w[4]} ({w[1]})")
        return 0
    with open(args.report) as f:
        text = f.read()
    try:
        paths = parse(text, args.report)
    except ReportError as e:
        print(f"timing_survey: {e}", file=sys.stderr)
        return 2
    failing = [p for p in paths if p.slack < 0]
    if args.what == "summary":
        worst = min((p.slack for p in paths), default=None)
        print(f"paths {len(paths)} failing {len(failing)} worst {worst} tns {sum(p.slack for p in failing):.1f}")
        return 0
    rows = classes(paths, failing_only=not args.all)
    if args.what == "units":
        body = [(u["unit"], u["classes"], u["count"], f"{u['worst']:.1f}", f"{u['tns']:.1f}") for u in units(rows)]
        print(table(["Unit", "Classes", "Endpoints", "Worst (ps)", "TNS (ps)"], body))
        return 0
    if args.what == "readings":
        for r in rows[:args.top or None]:
            if args.rst:
                p = r["worst_path"]
                text = reading(r).split(": ", 1)[1]
                line = (f"- ``{register(p.start)}`` to ``{register(p.end)}`` ({r['count']}): worst "
                        f"``{SUFFIX.sub('', p.start)}`` to ``{SUFFIX.sub('', p.end)}``, {text}.")
                print(textwrap.fill(line, width=78, subsequent_indent="  ", break_long_words=False,
                                    break_on_hyphens=False))
            else:
                print(f"{r['unit']}  {r['pair']}  ({r['count']})\n  {reading(r)}")
        return 0
    if args.what == "worst":
        for r in rows:
            if args.pair is None or r["pair"] == args.pair or args.pair in r["pair"]:
                print(f"{r['unit']}  {r['pair']}  count {r['count']}")
                print("  " + describe(r["worst_path"]))
        return 0
    if args.top:
        rows = rows[:args.top]
    if args.rst:
        # the common hierarchy of start and end as the module, the rest as the pair
        body = []
        for r in rows:
            start, end = r["pair"].split(" -> ")
            a, b = start.rsplit("/", 1), end.rsplit("/", 1)
            if len(a) == 2 and len(b) == 2 and a[0] == b[0]:
                module, pair = a[0], f"{a[1]} -> {b[1]}"
            else:
                module, pair = "(across)", r["pair"]
            body.append((module, pair, r["count"], f"{r['worst']:.1f}", f"{r['worst_depth']}/{r['depth']}",
                         f"{r['cell_pct']:.0f} ({r['rep_pct']:.0f})", f"{r['wire_pct']:.1f}",
                         f"{r['skew_ps']:+.1f} ({r['skew_pct']:+.1f})"))
        print(table(["Module", "Start -> end", "N", "Worst (ps)", "Depth", "Cell % (rep.)", "Wire %",
                     "Skew ps (%)"], body))
        return 0
    body = [(r["unit"], r["pair"], r["count"], f"{r['worst']:.1f}", f"{r['worst_depth']}/{r['depth']}",
             f"{r['cell_pct']:.0f} ({r['rep_pct']:.0f})", f"{r['wire_pct']:.0f}", f"{r['skew_ps']:.1f} ({r['skew_pct']:+.0f}%)")
            for r in rows]
    headers = ["Unit", "Start -> end", "Endpoints", "Worst (ps)", "Depth (worst/most)", "Cell % (repeaters)", "Wire %", "Skew ps (share)"]
    if args.rst:
        print(table(headers, body))
    else:
        print("\t".join(headers))
        for b in body:
            print("\t".join(str(c) for c in b))
    return 0


if __name__ == "__main__":
    sys.exit(main())

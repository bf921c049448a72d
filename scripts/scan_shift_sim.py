#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py : scan shift through every chain of a netlist
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from simulation import CheckError, Report, modules_in, result_lines, simulate, write_cell_models

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)x\w+_ASAP7_75t_\w+$")


# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0].lower() == "chain":
            continue
        if len(words) != 6 or not all(re.fullmatch(r"\d+", words[i]) for i in (0, 2, 3)):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        index = int(words[0])
        if index in chains or index >= CHAINS:
            raise CheckError(f"{path}:{number}: chain {index} repeated or out of range")
        chains[index] = {"clock": words[1], "length": int(words[2]), "inversions": int(words[3]),
                         "first": plain(words[4]), "last": plain(words[5])}
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        raise CheckError(f"{path}: no line for chains {missing}")
    return chains


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------
def read_netlist(path, top):
    text = Path(path).read_text()
    body = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path}: module {top} not found")
    instances = {}
    aliases = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        cell = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not cell or cell.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: plain(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", cell.group(3))}
        instances[plain(cell.group(2))] = (cell.group(1), pins)
    return instances, aliases


def walk_chains(instances, aliases):
    """Follow each scan_in through buffers, inverters and scan flops to its scan_out."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "B", "SI"):
                loads.setdefault(net, []).append((name, pin))
    for target, source in aliases.items():
        loads.setdefault(source, []).append((target, "alias"))

    def next_stage(net):
        """Scan inputs and scan outputs reached from a net, with inverter counts."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("out", int(port.group(1)), inversions))
            for name, pin in loads.get(current, []):
                if pin == "alias":
                    pending.append((name, inversions))
                    continue
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins.get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins.get("Y"), inversions + 1))
                elif SCAN_GATE.match(master):
                    pending.append((pins.get("Y"), inversions))
        return found

    chains = {}
    for index in range(CHAINS):
        flops = []
        inversions = 0
        reached = next_stage(f"scan_in[{index}]")
        while True:
            if len(reached) != 1:
                problem = "no scan load" if not reached else f"{len(reached)} scan loads"
                chains[index] = {"flops": flops, "inversions": inversions, "error": f"{problem} after "
                                 + (flops[-1] if flops else f"scan_in[{index}]")}
                break
            kind, target, added = reached[0]
            inversions += added
            if kind == "out":
                error = None if target == index else f"ends at scan_out[{target}]"
                chains[index] = {"flops": flops, "inversions": inversions, "error": error}
                break
            if target in flops:
                chains[index] = {"flops": flops, "inversions": inversions, "error": f"loops at {target}"}
                break
            flops.append(target)
            inversions += 1
            reached = next_stage(instances[target][1].get("QN"))
    return chains


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--top", default="okenite_dpd")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {args}")
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--exclude", nargs="*", default=[],
                        help="name patterns of spare flops, left out while their clock pin is on a tie cell")
    args = parser.parse_args()

    report = Report()
    work = Path(args.work)
    try:
        chains = read_chains(args.chains)
        report.check("chain report", True, f"{len(chains)} chains in {args.chains}")

        # Structure against the report
        instances, aliases = read_netlist(args.netlist, args.top)
        scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
        tie_nets = {net for master, pins in instances.values() if TIE.match(master) for net in pins.values()}
        spares = {name for name in scan_flops if any(fnmatch.fnmatchcase(name, p) for p in args.exclude)
                  and instances[name][1].get("CLK") in tie_nets}
        scan_flops -= spares
        floating = sorted(name for name, (master, pins) in instances.items()
                          if SCAN_FLOP.match(master) and any(fnmatch.fnmatchcase(name, p) for p in args.exclude)
                          and not pins.get("CLK"))
        report.check("spare flop clocks", not floating,
                     f"{len(spares)} scan flops matching {' '.join(args.exclude) or 'no pattern'} with the clock "
                     "pin on a tie cell are left out, the rest judged as every flop"
                     + (f", not {', '.join(floating[:3])} (clock pin open)" if floating else ""))
        walked = walk_chains(instances, aliases)
        on_chains = set()
        for index in range(CHAINS):
            expected = chains[index]
            found = walked[index]
            flops = found["flops"]
            on_chains.update(flops)
            differences = []
            if found["error"]:
                differences.append(found["error"])
            if len(flops) != expected["length"]:
                differences.append(f"{len(flops)} flops")
            if flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
                differences.append(f"runs from {flops[0]} to {flops[-1]}")
            # Repair after the stitch can add inverter pairs, so only the parity must agree.
            if found["inversions"] % 2 != expected["inversions"] % 2:
                differences.append(f"{found['inversions']} inversions")
            report.check(f"chain {index} structure", not differences,
                         f"{expected['length']} flops on {expected['clock']}, {expected['inversions']} inversions"
                         + (f"; netlist: {', '.join(differences)}" if differences
                            else f" ({found['inversions']} in the netlist)"))
        off_chains = sorted(scan_flops - on_chains)
        report.check("scan flops on chains", not off_chains and scan_flops,
                     f"{len(on_chains & scan_flops)} of {len(scan_flops)}"
                     + (f", not {', '.join(off_chains[:3])}" if off_chains else ""))

        # Shift simulation
        table = work / "chains.hex"
        work.mkdir(parents=True, exist_ok=True)
        table.write_text("".join(f"{(chains[i]['inversions'] % 2) << 31 | chains[i]['length']:08x}\n"
                                 for i in range(CHAINS)))
        cells = work / "asap7_cells.v"
        write_cell_models(args.kit, cells, modules_in(args.models))
        files = [args.testbench, args.netlist, *args.models, cells]
        status, log = simulate(args.simulator, "scan_shift_tb", files, [f"+chains={table}"],
                               work / "scan_shift.log", args.timeout)
        results, summary = result_lines(log)
        for index in range(CHAINS):
            lines = [(verdict, text) for verdict, text in results
                     if re.match(rf"chain\s+{index}\s", text)]
            if len(lines) != 1:
                report.check(f"chain {index} shift", False, f"{len(lines)} result lines in {work}/scan_shift.log")
            else:
                report.check(f"chain {index} shift", lines[0][0] == "PASS", lines[0][1].split(None, 2)[2])
        clean = summary is not None and (status == 0) == (int(summary.group(2)) == 0)
        report.check("simulation ended", clean and len(results) == CHAINS,
                     f"exit {status}" + (f", {summary.group(0)}" if summary else ", no closing count"))
    except (CheckError, OSError) as error:
        report.check("inputs readable", False, str(error))

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())

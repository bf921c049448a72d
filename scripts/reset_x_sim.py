#!/usr/bin/env python3
# ==============================================================================
# reset_x_sim.py : four-state reset simulation of the RTL or a netlist
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

from simulation import CheckError, Report, modules_in, result_lines, simulate, write_cell_models

OUTPUTS = ["sym_ready", "scan_out", "dac_valid", "dac_pa_en", "dac_i", "dac_q", "s_axi_awready",
           "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "irq"]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--design", default="design.json", help="design description with the RTL list")
    parser.add_argument("--root", default=".", help="folder that the RTL list is relative to")
    parser.add_argument("--netlist", help="gate-level netlist, simulated instead of the RTL")
    parser.add_argument("--kit", help="folder of the kit's Verilog cell models, for a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--testbench", default="tb/reset_x_tb.sv")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {args}")
    parser.add_argument("--timeout", type=int, default=120, help="seconds")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    report = Report()
    work = Path(args.work)
    try:
        if args.netlist:
            if not args.kit:
                raise CheckError("a netlist needs --kit")
            cells = work / "asap7_cells.v"
            write_cell_models(args.kit, cells, modules_in(args.models))
            design = [args.netlist, cells]
            source = args.netlist
        else:
            files = json.loads(Path(args.design).read_text())["files"]
            design = [Path(args.root, name) for name in files]
            source = f"RTL of {args.design} in {args.root}"

        status, log = simulate(args.simulator, "reset_x_tb", [args.testbench, *design, *args.models], [],
                               work / "reset_x.log", args.timeout)
        results, summary = result_lines(log)
        for name in OUTPUTS:
            lines = [(verdict, text) for verdict, text in results if text.split()[0] == name]
            if len(lines) != 1:
                report.check(name, False, f"{len(lines)} result lines in {work}/reset_x.log")
            else:
                report.check(name, lines[0][0] == "PASS", lines[0][1].split(None, 1)[1])
        clean = summary is not None and (status == 0) == (int(summary.group(2)) == 0)
        report.check("simulation ended", clean and len(results) == len(OUTPUTS),
                     f"{source}, exit {status}" + (f", {summary.group(0)}" if summary else ", no closing count"))
    except (CheckError, OSError, KeyError, ValueError) as error:
        report.check("inputs readable", False, str(error))

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())

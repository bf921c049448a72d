#!/usr/bin/env python3
# ==============================================================================
# unit_check.py : unit testbenches against the reference model
# ==============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

# A patched copy of the sources has no model/ or scripts/ of its own, so it is
# run from the project's root and takes them from there.
ROOT = Path(__file__).resolve().parents[2]
if not (ROOT / "model").is_dir():
    ROOT = Path.cwd()
sys.path.insert(0, str(ROOT / "scripts"))

from simulation import CheckError, Report, result_lines, simulate  # noqa: E402

MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x28.v"]
BLOCK_MODELS = MODELS + ["tb/models/fakeram7_128x64.v", "tb/models/ICGx2_ASAP7_75t_L.v"]

# Unit, testbench top, further testbench files, RTL files (None for the
# whole block as design.json lists it), models
UNITS = [
    ("tx_path", "tx_path_tb", [],
     ["tx_mapper.v", "tx_table.v", "tx_rrc.v", "tx_ramp.v", "sram_256x64.v", "sram_64x28.v"], MODELS),
    ("capture_search", "capture_search_tb", [], ["cap_ctrl.v", "align_corr.v", "sram_256x64.v"], MODELS),
    ("fit_side", "fit_side_tb", [],
     ["cap_ctrl.v", "fit_feed.v", "fit_array.v", "fit_column.v", "sram_256x64.v"], MODELS),
    ("result_peak", "result_peak_tb", ["tb/okenite_dpd_tb.sv"], None, BLOCK_MODELS),
    ("train_ctrl", "train_ctrl_tb", [], ["train_ctrl.v"], []),
    ("swap_pair", "swap_pair_tb", [], ["train_ctrl.v", "tx_table.v", "sram_256x64.v", "gate_enables.v", "clock_gate.v"],
     ["tb/models/fakeram_256x64.v", "tb/models/ICGx2_ASAP7_75t_L.v"]),
]

# The release's own units: result_peak compares RESULT_PEAK with RESULT_DELAY
# at every clk_core edge in the whole block, train_ctrl places SWAP commands
# around stage 7, and swap_pair holds train_ctrl and tx_table together, the
# tables behind the tx gate, since only tx_table's swap_done closes the swap
# handshake.
RELEASE_UNITS = ["tx_path", "capture_search", "fit_side", "result_peak", "train_ctrl", "swap_pair"]


def vector_cases(unit, folder, corrupt):
    command = [sys.executable, str(ROOT / "model/unit_vectors.py"), unit, "--out", str(folder)]
    if corrupt:
        command.append("--corrupt")
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"{unit} vectors: {run.stderr.strip() or run.stdout.strip()}")
    cases = [Path(line) for line in run.stdout.split()]
    if not cases:
        raise CheckError(f"{unit} vectors: no case written")
    return cases


def check_case(report, simulator, unit, top, files, case, log, timeout):
    arguments = [f"+vectors={case}"] + (case / "plusargs").read_text().split()
    status, text = simulate(simulator, top, files, arguments, log, timeout)
    results, summary = result_lines(text)
    failed = [line for verdict, line in results if verdict == "FAIL"]
    clean = (status == 0 and summary is not None and summary.group(0).startswith(f"{unit}: ")
             and int(summary.group(1)) == len(results) - len(failed) and int(summary.group(2)) == len(failed))
    detail = summary.group(0) if summary else f"no closing count, exit {status}"
    if failed:
        detail += f"; first: {' '.join(failed[0].split())}"
    report.check(f"{unit}/{case.name}", clean and results and not failed, f"{detail}, log {log}")


def rtl_files(source, rtl):
    if rtl is not None:
        return [source / "rtl" / name for name in rtl]
    names = json.loads((ROOT / "design.json").read_text())["files"]
    return [source / name for name in names]


def main():
    parser = argparse.ArgumentParser(description="Compare RTL units with the reference model, bit for bit.")
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {args}")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--corrupt", action="store_true", help="change one expected value of every case")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--source", default=str(ROOT),
                        help="tree whose rtl/ and tb/ are simulated (default: the project)")
    parser.add_argument("--unit", action="append", choices=[unit[0] for unit in UNITS],
                        help="unit to run, repeated (default: %s)" % ", ".join(RELEASE_UNITS))
    args = parser.parse_args()

    report = Report()
    work = Path(args.work).resolve()
    source = Path(args.source).resolve()
    chosen = args.unit or RELEASE_UNITS
    for unit, top, benches, rtl, models in UNITS:
        if unit not in chosen:
            continue
        try:
            files = [source / "tb/units" / f"{top}.sv"] + [source / name for name in benches]
            files += rtl_files(source, rtl) + [source / name for name in models]
            for case in vector_cases(unit, work / unit, args.corrupt):
                check_case(report, args.simulator, unit, top, files, case, work / unit / f"{case.name}.log",
                           args.timeout)
        except (CheckError, OSError, ValueError) as error:
            report.check(unit, False, str(error))
    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())

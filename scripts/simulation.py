# ==============================================================================
# simulation.py : cell models, simulator runs and result lines
# ==============================================================================

import os
import re
import shlex
import signal
import subprocess
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
THRESHOLDS = ["L", "R", "SL"]
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                  "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]

# The kit's models have zero delay. Flop outputs get 20 ps, so that a flop
# behind a deeper clock branch (ICG, clock buffers) still samples the old
# value of a flop on a shallower one.
CLOCK_TO_OUTPUT = "0.02"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def modules_in(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"(?m)^\s*module\s+(\w+)", Path(path).read_text()))
    return names


def convert(text, threshold, skip):
    text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
    text = re.sub(r"`timescale\s+1ns/10ps", "`timescale 1ns/1ps", text)
    kept = []
    for piece in re.split(r"(?m)^(?=`celldefine)", text):
        name = re.search(r"(?m)^module\s+(\w+)", piece)
        if name and name.group(1) in skip:
            continue
        if name and re.search(r"\baltos_dff", piece):
            piece = re.sub(r"(?m)^(\s*)buf \((QN?), (int_fwire_\w+)\);",
                           rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", piece)
        kept.append(piece)
    return "".join(kept)


def write_cell_models(kit, out, skip):
    """The kit's RVT models in all three threshold flavours, in one file."""
    try:
        sources = [Path(kit, name).read_text() for name in KIT_FILES]
    except OSError as error:
        raise CheckError(f"cell models: {error}")

    parts = [convert(text, threshold, skip) for threshold in THRESHOLDS for text in sources]

    # Physical cells without a function
    parts.append("`timescale 1ns/1ps\n")
    for threshold in THRESHOLDS:
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{threshold};\nendmodule\n")

    text = "\n".join(parts)
    delayed = text.count(f"buf #({CLOCK_TO_OUTPUT})")
    if delayed == 0:
        raise CheckError("cell models: no flop output found to delay")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    return len(re.findall(r"(?m)^module\s", text))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def simulate(template, top, files, arguments, log, timeout):
    """Run the simulator command template; {top}, {files} and {args} are filled in."""
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"simulation input missing: {path}")
    command = template.format(top=top, files=" ".join(shlex.quote(str(f)) for f in files),
                              args=" ".join(shlex.quote(a) for a in arguments))
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        output.write(f"# {command}\n")
        output.flush()
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The shell's children go too.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout} s, log {log}")
    return status, Path(log).read_text()


def result_lines(text):
    """PASS and FAIL lines of a testbench, and its closing count."""
    results = [(line[:4], line[6:].strip()) for line in text.splitlines()
               if line.startswith(("PASS  ", "FAIL  "))]
    summary = re.search(r"^\w+: (\d+) passed, (\d+) failed$", text, re.M)
    return results, summary


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<30} {detail}")
        if not passed:
            self.failed += 1

    def finish(self, path):
        summary = f"{len(self.lines) - self.failed} passed, {self.failed} failed"
        text = "\n".join(self.lines + [summary]) + "\n"
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(text)
        print(text, end="")
        return 1 if self.failed else 0

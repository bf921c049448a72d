#!/usr/bin/env python3
# ==============================================================================
# area_breakdown.py : cell area by unit and flops by purpose
# ==============================================================================
"""Reads the synthesis reports (cells by module, register record) and prints
the area of the fit feed and the solver side, and their flops grouped by
purpose. Fails on a missing report or a line it cannot read."""

import argparse
import collections
import re
import sys

SIDE = ["fit_feed", "solver_seq", "solver_rsqrt", "refresh_seq"]

# Flop groups, first match wins; the last group of each unit takes the rest
GROUPS = [
    ("u_fit_feed", "array operands and flags", r"/feed_(a|b|first|last|valid|flush)$"),
    ("u_fit_feed", "slot index copies", r"/(head_index|wait_index|f\d_index|line_index|t\d_index)$"),
    ("u_fit_feed", "transmitted sample copies", r"/(f1_x_re|f1_x_im|x_hold|t\d_x)$"),
    ("u_fit_feed", "normalized sample copies", r"/(f[5-8]_yn|line_yn|t\d_yn)$"),
    ("u_fit_feed", "observed sample", r"/f1_y_(re|im)$"),
    ("u_fit_feed", "h y partial products and result", r"/(rr|ii|ri|ir)_(low|high)$|/f[34]_yn_(re|im)$"),
    ("u_fit_feed", "power partial products and result", r"/sq_(re|im)_(low|high)$|/f6_power$"),
    ("u_fit_feed", "segment, offset and weight", r"/f7_(segment|offset|scale)$|/weight_(low|high)$|/f8_segment$"),
    ("u_fit_feed", "weight and segment delay line", r"/line_(weight|segment)$"),
    ("u_fit_feed", "tap products (T1)", r"/t1_(re|im)_(low|high)$|/t1_segment$"),
    ("u_fit_feed", "tap sums (T2)", r"/t2_(re|im|next_re|next_im|segment)$"),
    ("u_fit_feed", "basis values (T3)", r"/t3_(low|high|segment)$"),
    ("u_fit_feed", "sequence, selection, gain peak, stage flags", r"."),
    ("u_solver/u_rsqrt", "divider and square root", r"."),
    ("u_solver/u_refresh", "refresh sequence and operands", r"."),
    ("u_solver/u_eq", None, r"."),
    ("u_solver", "column cache", r"/cache$"),
    ("u_solver", "write queue and port", r"/(queue_addr|queue_data|queue_head|queue_tail|queue_count|push|push_addr|push_data|mem_addr|mem_wdata|mem_ce|mem_we)$"),
    ("u_solver", "array results at the boundary", r"/(r0_re|r0_im|r1_re|r1_im|r_valid|r_column)$"),
    ("u_solver", "gain pass sums and results", r"/(corr_re|corr_im|tx_energy|obs_energy|gain_re|gain_im|norm_re|norm_im|gain_square|norm_square|peak|energy_bits|steps|exponent|gain_result|gain_exponent|norm_gain|gain_ok)$"),
    ("u_solver", "divider operands", r"/root_(a|b|mode)$"),
    ("u_solver", "read preparation", r"/(prep_\w+|eq_data)$"),
    ("u_solver", "reduction shifter", r"/reduce_(re|im|valid)$"),
    ("u_solver", "lane outputs to the array", r"/sv_\w+$"),
    ("u_solver", "shifts, preload, row scale, sequence", r"."),
]


def read_modules(path):
    modules = {}
    current = None
    for line in open(path):
        match = re.match(r"=== (\S+|design hierarchy) ===", line)
        if match:
            current = match.group(1)
            modules[current] = {"cells": 0, "area": 0.0, "flops": 0, "flop_area": 0.0}
            continue
        if not line.strip() or re.match(r"\s+\d+\s+-\s+\S+", line) \
                or re.match(r"\s+(Chip area for (top )?module|of which used for sequential)", line):
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if match:
            modules[current]["cells"] = int(match.group(1))
            modules[current]["area"] = float(match.group(2))
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and current:
            if "DFF" in match.group(3):
                modules[current]["flops"] += int(match.group(1))
                modules[current]["flop_area"] += float(match.group(2))
            continue
        sys.exit(f"area_breakdown: unread line in {path}: {line.rstrip()}")
    return modules


def read_groups(path):
    counts = collections.OrderedDict()
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            sys.exit(f"area_breakdown: unread line in {path}: {line.rstrip()}")
        if fields[1] != "kept":
            continue
        name = re.sub(r"\[\d+\]", "", fields[0])
        for prefix, group, pattern in GROUPS:
            if name.startswith(prefix + "/") and re.search(pattern, name):
                if group:
                    counts[(prefix, group)] = counts.get((prefix, group), 0) + 1
                break
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modules", required=True)
    parser.add_argument("--registers", required=True)
    args = parser.parse_args()

    modules = read_modules(args.modules)
    missing = [name for name in SIDE + ["design hierarchy"] if name not in modules]
    if missing:
        sys.exit(f"area_breakdown: modules not in the report: {', '.join(missing)}")

    print(f"{'Unit':28s} {'Cells':>7s} {'Area um2':>9s} {'Flops':>6s} {'Flop um2':>9s}")
    side = {"cells": 0, "area": 0.0, "flops": 0, "flop_area": 0.0}
    for name in SIDE:
        unit = modules[name]
        print(f"{name:28s} {unit['cells']:7d} {unit['area']:9.1f} {unit['flops']:6d} {unit['flop_area']:9.1f}")
        for key in side:
            side[key] += unit[key]
    print(f"{'fit feed and solver side':28s} {side['cells']:7d} {side['area']:9.1f} {side['flops']:6d} {side['flop_area']:9.1f}")
    top = modules["design hierarchy"]
    print(f"{'block':28s} {top['cells']:7d} {top['area']:9.1f} {top['flops']:6d} {top['flop_area']:9.1f}")

    print()
    print(f"{'Flops by purpose':60s} {'Flops':>6s}")
    for (prefix, group), count in read_groups(args.registers).items():
        print(f"{prefix + ': ' + group:60s} {count:6d}")


if __name__ == "__main__":
    main()

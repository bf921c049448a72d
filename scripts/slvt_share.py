#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share and utilization of a placed layout
# ==============================================================================

import argparse
import re
import sys

from check_floorplan import core_box, read_def, read_lef_sizes
from simulation import Report

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of placed cells and report utilization.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.layout)

        # Threshold mix
        components = design["components"]
        unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
        report.check("cells placed", components and not unplaced,
                     f"{len(components) - len(unplaced)} of {len(components)} components"
                     + (f", not {', '.join(unplaced[:3])}" if unplaced else ""))
        cells = [c for c in components if c["status"] != "UNPLACED" and not PHYSICAL_ONLY.match(c["master"])]
        if not cells:
            raise ValueError(f"no placed cells in {args.layout}")
        counts = {vt: sum(1 for c in cells if c["master"].endswith(f"_ASAP7_75t_{vt}")) for vt in ("L", "R", "SL")}
        others = len(cells) - sum(counts.values())
        share = 100.0 * counts["SL"] / len(cells)
        report.check("SLVT share", share <= args.limit,
                     f"{share:.1f}% ({counts['SL']} of {len(cells)} placed cells, taps and fill left out), "
                     f"at most {args.limit:.0f}%; LVT {100.0 * counts['L'] / len(cells):.1f}%, "
                     f"RVT {100.0 * counts['R'] / len(cells):.1f}%, {others} SRAMs and other cells")

        # Utilization over the core rows, taps included and fill left out
        core = core_box(design, sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        counted = [c for c in components if not re.match(r"^(FILLER|DECAP)", c["master"])]
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in counted)
        utilization = 100.0 * area / core_area
        report.check("utilization", 0.0 < utilization <= 100.0,
                     f"{utilization:.1f}% ({area:,.0f} um2 of cells and SRAMs in a core of {core_area:,.0f} um2)")
    except (OSError, KeyError, ValueError, AttributeError, TypeError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : layers on which two GDS files differ
# ==============================================================================
"""Compare two GDS files layer by layer on their flattened top cells and name
the layers whose shapes differ, with the area of the difference. Layers are
named from a KLayout layer properties file. With --allow, every layer that
differs must be one of the given names, so a metal-only change can be held to
its metal and via layers.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
        words = name.split()
        if len(words) >= 5 and words[4] == "drawing":
            names[tuple(int(v) for v in source.split("/"))] = words[3]
    return names


def main():
    parser = argparse.ArgumentParser(description="Layers on which two GDS files differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file (.lyp)")
    parser.add_argument("--allow", nargs="*", help="names of the layers that may differ")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []
    failed = 0
    try:
        names = layer_names(args.layers)
        if not names:
            raise ValueError(f"no drawing layers named in {args.layers}")
        layouts = []
        for path in (args.before, args.after):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
        keys = set()
        for layout in layouts:
            keys |= {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}
        differing = []
        for key in sorted(keys):
            regions = []
            for layout in layouts:
                index = layout.find_layer(*key)
                region = db.Region()
                if index is not None:
                    region = db.Region(layout.top_cell().begin_shapes_rec(index))
                regions.append(region)
            difference = regions[0] ^ regions[1]
            name = names.get(key, f"{key[0]}/{key[1]}")
            if key[1] != 0 and key not in names:
                name = f"{names.get((key[0], 0), key[0])} {key[1]}"
            if difference.is_empty():
                lines.append(f"same     {name:<12} {key[0]}/{key[1]}")
            else:
                differing.append(name)
                lines.append(f"differs  {name:<12} {key[0]}/{key[1]}  {difference.area() / 1e6:.3f} um2 of difference")
        if args.allow is not None:
            outside = [name for name in differing if name not in args.allow]
            status = "PASS" if not outside else "FAIL"
            failed = bool(outside)
            lines.append(f"{status}  {len(differing)} layers differ ({', '.join(differing) or 'none'}), "
                         f"allowed {', '.join(args.allow)}" + (f"; not allowed: {', '.join(outside)}" if outside else ""))
        else:
            lines.append(f"{len(differing)} layers differ ({', '.join(differing) or 'none'})")
    except (OSError, ValueError, RuntimeError) as error:
        lines.append(f"FAIL  inputs readable: {type(error).__name__}: {error}")
        failed = True

    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

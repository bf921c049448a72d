#!/usr/bin/env python3
# ==============================================================================
# placed_view.py : a final DEF without its filler and decap cells
# ==============================================================================
"""Write a final DEF as the placed design it was routed from: the filler and
decap cells laid after placement are left out, and the component count is
set to what remains. Every other line is copied as it stands.
"""

import argparse
import re
import sys

FILL = re.compile(r"^\s*- \S+ (FILLER\w*|DECAP\w*) ")


def main():
    parser = argparse.ArgumentParser(description="Leave the filler and decap cells out of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        print(f"placed view: {args.def_file} has no COMPONENTS section")
        return 1
    kept, dropped, entry = [], 0, []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            if FILL.match(entry[0]):
                dropped += 1
            else:
                kept.extend(entry)
            entry = []
    if entry:
        print(f"placed view: unfinished component entry in {args.def_file}")
        return 1
    count = int(lines[start].split()[1])
    components = sum(1 for line in kept if line.lstrip().startswith("- "))
    if components + dropped != count:
        print(f"placed view: {components + dropped} components read, {count} declared")
        return 1
    with open(args.out, "w") as out:
        out.writelines(lines[:start])
        out.write(f"COMPONENTS {components} ;\n")
        out.writelines(kept)
        out.writelines(lines[end:])
    print(f"placed view: {args.out}, {components} components, {dropped} filler and decap cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

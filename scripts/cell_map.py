#!/usr/bin/env python3
# ==============================================================================
# cell_map.py : chosen cells on the layout as a PNG
# ==============================================================================
"""Draw a final DEF with some cells picked out (a change's cells, or the
spare cells).

Standard cells are grey, SRAMs dark blue, fill is left out. The chosen
cells (names matching the given patterns) are red squares, and each new net
between them and the start cells is drawn as a yellow line from the new cell
to every other cell on it.
"""

import argparse
import fnmatch
import re
import struct
import zlib

SCALE = 5
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def macro_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in open(path):
            if line.startswith("MACRO "):
                name = line.split()[1]
            size = SIZE.match(line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cells", nargs="+", required=True, help="name patterns of the cells to pick out")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    lines = open(args.def_file).read().splitlines()
    die = next(line for line in lines if line.startswith("DIEAREA")).split()
    width, height = int(die[6]) / 1000, int(die[7]) / 1000
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows)]

    def dot(x, y, colour, radius=0):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                column, row = int(x * SCALE) + dx, rows - 1 - int(y * SCALE) - dy
                if 0 <= column < columns and 0 <= row < rows:
                    pixels[row][column] = colour

    place, new = {}, set()
    section = None
    for line in lines:
        if line.startswith(("COMPONENTS", "NETS", "END")):
            section = line.split()[0] if not line.startswith("END") else None
        if section != "COMPONENTS":
            continue
        found = PLACED.match(line)
        if not found:
            continue
        name, master = found.group(1), found.group(2)
        x, y = int(found.group(3)) / 1000, int(found.group(4)) / 1000
        place[name] = (x, y)
        if master in sizes:
            w, h = sizes[master]
            for i in range(int(w * SCALE)):
                for j in range(int(h * SCALE)):
                    dot(x + i / SCALE, y + j / SCALE, (60, 70, 140))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            dot(x, y, (185, 185, 185))
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cells):
            new.add(name)
    if not new:
        raise SystemExit(f"cell_map: no cell of {args.def_file} matches {args.cells}")

    # nets of the new cells
    text = "\n".join(lines)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(";"):
        members = re.findall(r"\( (\S+) \S+ \)", entry)
        members = [m for m in members if m in place]
        for cell in [m for m in members if m in new]:
            x0, y0 = place[cell]
            for other in members:
                if other == cell:
                    continue
                x1, y1 = place[other]
                steps = int(max(abs(x1 - x0), abs(y1 - y0)) * SCALE) + 1
                for k in range(steps + 1):
                    dot(x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps, (235, 190, 30))
    for cell in new:
        dot(*place[cell], (210, 20, 20), radius=2)
    write_png(args.out, pixels, columns, rows)
    print(f"cell_map: {len(new)} cells drawn in {args.out}")


if __name__ == "__main__":
    main()

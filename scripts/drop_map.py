#!/usr/bin/env python3
# ==============================================================================
# drop_map.py : static drop map of one rail as a PNG
# ==============================================================================
"""Draw the pin voltages of a static drop solve as a map of the die.

Each 1 um square takes the largest drop of the pins in it, on a scale from
0 (blue) to the limit (red). Pins over the limit are drawn white. Feed
points are drawn black.
"""

import argparse
import csv
import re
import struct
import zlib

SCALE = 3


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", help="pin voltage table of the solve (csv)")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-mv", type=float, default=14.0)
    parser.add_argument("--sources", help="sources.txt of the solve, drawn as feed points")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supply = 0.7 if args.net == "VDD" else 0.0
    columns, rows = int(args.die[0]) + 1, int(args.die[1]) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltage) as table:
        for row in csv.DictReader(table):
            x, y = int(float(row["X location"])), int(float(row["Y location"]))
            drop = 1000 * abs(float(row["Voltage"]) - supply)
            if 0 <= x < columns and 0 <= y < rows:
                if worst[y][x] is None or drop > worst[y][x]:
                    worst[y][x] = drop
                count += 1
    if count == 0:
        raise SystemExit(f"drop_map: no pins in {args.voltage}")

    width, height = columns * SCALE, rows * SCALE
    pixels = [[(90, 90, 90)] * width for _ in range(height)]
    for y in range(rows):
        for x in range(columns):
            if worst[y][x] is not None:
                shade = colour(worst[y][x] / args.limit_mv)
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        pixels[height - 1 - (y * SCALE + dy)][x * SCALE + dx] = shade
    if args.sources:
        for line in open(args.sources):
            _, x, y = line.split()
            px, py = int(float(x) * SCALE), height - 1 - int(float(y) * SCALE)
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    if 0 <= px + dx < width and 0 <= py + dy < height:
                        pixels[py + dy][px + dx] = (0, 0, 0)
    write_png(args.out, pixels, width, height)
    peak = max(v for line in worst for v in line if v is not None)
    print(f"drop map: {args.net} {count} pins, worst {peak:.2f} mV, {args.out}")


if __name__ == "__main__":
    main()

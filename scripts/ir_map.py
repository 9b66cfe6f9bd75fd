#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py    Picture of the static IR drop from the final stage's maps
# ---------------------------------------------------------------------------
#
# The final stage writes the voltage at every cell supply pin of each rail
# (ir/VDD.voltage.csv and ir/VSS.voltage.csv) and the supply in
# reports/final_ir.rpt. This script draws the worst drop in each 2 um bin,
# VDD on the left and VSS on the right, on one colour scale from 0 (dark
# blue) to the specification's 2% of the supply (red). Bins above 2% are
# white, bins without a pin are black. A bar under each panel shows the
# scale. Only the Python standard library is used.

import argparse
import csv
import os
import re
import struct
import sys
import zlib

BIN_UM = 2.0
PIXELS_PER_BIN = 3
LIMIT_PCT = 2.0
BAR_PX = 12
GAP_PX = 10


def fail(message):
    sys.exit(f"IR MAP ERROR: {message}")


def read_supply(report):
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    found = re.search(r"Static IR drop at ([0-9.]+) V", text)
    if not found:
        fail(f"no supply voltage in {report}")
    return float(found.group(1))


def read_drops(path, reference):
    """Worst drop in mV by bin, from one rail's voltage map."""
    drops = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if rows.fieldnames is None or not needed <= set(rows.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(rows, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
            drop = abs(reference - volts) * 1e3
            key = (int(x // BIN_UM), int(y // BIN_UM))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def colour(fraction):
    """Dark blue through cyan, green and yellow to red."""
    stops = [(0.0, (0, 0, 128)), (0.25, (0, 128, 255)), (0.5, (0, 200, 0)),
             (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_dir", help="the flow's build folder, with ir/ and reports/")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    supply = read_supply(os.path.join(args.build_dir, "reports", "final_ir.rpt"))
    limit_mv = supply * LIMIT_PCT * 10.0
    panels = [read_drops(os.path.join(args.build_dir, "ir", "VDD.voltage.csv"), supply),
              read_drops(os.path.join(args.build_dir, "ir", "VSS.voltage.csv"), 0.0)]

    columns = max(key[0] for drops in panels for key in drops) + 1
    rows = max(key[1] for drops in panels for key in drops) + 1
    panel_w = columns * PIXELS_PER_BIN
    panel_h = rows * PIXELS_PER_BIN
    width = 2 * panel_w + GAP_PX
    height = panel_h + GAP_PX + BAR_PX
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, rgb):
        offset = (y * width + x) * 3
        pixels[offset:offset + 3] = bytes(rgb)

    for index, drops in enumerate(panels):
        left = index * (panel_w + GAP_PX)
        for column in range(columns):
            for row in range(rows):
                drop = drops.get((column, row))
                if drop is None:
                    rgb = (0, 0, 0)
                elif drop > limit_mv:
                    rgb = (255, 255, 255)
                else:
                    rgb = colour(drop / limit_mv)
                top = (rows - 1 - row) * PIXELS_PER_BIN
                for dy in range(PIXELS_PER_BIN):
                    for dx in range(PIXELS_PER_BIN):
                        put(left + column * PIXELS_PER_BIN + dx, top + dy, rgb)
        for x in range(panel_w):
            rgb = colour(x / max(panel_w - 1, 1))
            for y in range(panel_h + GAP_PX, height):
                put(left + x, y, rgb)

    write_png(args.out, width, height, pixels)
    for name, drops in zip(("VDD", "VSS"), panels):
        worst = max(drops.values())
        print(f"{name}: worst {worst:.2f} mV ({100 * worst / 1e3 / supply:.3f}% of {supply:.2f} V), "
              f"{len(drops)} bins")
    print(f"{args.out}: {width} x {height} pixels, scale 0 to {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()

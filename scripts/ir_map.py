#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py    Picture of the static IR drop from voltage maps
# ---------------------------------------------------------------------------
#
# Each analysis writes the voltage at every cell supply pin of each rail
# (VDD.voltage.csv and VSS.voltage.csv) and a report with the supply and the
# activity. The worst drop in each 2 um bin is drawn, VDD on the left and VSS
# on the right, on one colour scale from 0 (dark blue) to the
# specification's 2% of the supply (red). Bins above 2% are white, bins
# without a pin are black. A bar under each panel shows the scale, and a
# caption under it names the activity. Only the Python standard library is
# used, so the caption has its own 5 x 7 font.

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
TEXT_GAP_PX = 4

# Rows of each glyph from the top, bit 4 leftmost
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E",
    "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808",
    "g": "000F11110F010E", "h": "10101619111111", "i": "04000C0404040E",
    "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E",
    "p": "00001E111E1010", "q": "00000D130F0101", "r": "00001619101010",
    "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D",
    "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "-": "0000001F000000", ":": "000C0C000C0C00", "/": "00010204081000",
    "+": "0004041F040400", "=": "00001F001F0000",
}


def fail(message):
    sys.exit(f"IR MAP ERROR: {message}")


def read_report(report):
    """Supply voltage and activity from the analysis report."""
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    supply = re.search(r"Static IR drop at ([0-9.]+) V", text)
    if not supply:
        fail(f"no supply voltage in {report}")
    activity = re.search(r"^Activity: (.+)$", text, re.M)
    if not activity:
        fail(f"{report} does not name its activity")
    return float(supply.group(1)), activity.group(1).strip()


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


def text_rows(line, scale):
    """Pixel rows of one caption line, as lists of booleans."""
    rows = [[] for _ in range(7 * scale)]
    for char in line:
        if char not in FONT:
            fail(f"the caption cannot draw {char!r} in {line!r}")
        glyph = bytes.fromhex(FONT[char])
        for y in range(7):
            bits = [bool(glyph[y] >> (4 - x) & 1) for x in range(5)] + [False]
            row = [bit for bit in bits for _ in range(scale)]
            for repeat in range(scale):
                rows[y * scale + repeat].extend(row)
    return rows


def write_png(path, width, height, pixels, description):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Description\x00" + description.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--report", required=True, help="analysis report with the supply and the activity")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    supply, activity = read_report(args.report)
    limit_mv = supply * LIMIT_PCT * 10.0
    panels = [read_drops(os.path.join(args.maps, "VDD.voltage.csv"), supply),
              read_drops(os.path.join(args.maps, "VSS.voltage.csv"), 0.0)]
    worst = [max(drops.values()) for drops in panels]

    # Caption
    lines = [f"VDD left, VSS right, 0 to {limit_mv:.1f} mV ({LIMIT_PCT:g}% of {supply:.2f} V)",
             f"Worst {worst[0]:.2f} mV ({100 * worst[0] / 1e3 / supply:.3f}%) and "
             f"{worst[1]:.2f} mV ({100 * worst[1] / 1e3 / supply:.3f}%)",
             f"Activity: {activity}"]

    columns = max(key[0] for drops in panels for key in drops) + 1
    rows = max(key[1] for drops in panels for key in drops) + 1
    panel_w = columns * PIXELS_PER_BIN
    panel_h = rows * PIXELS_PER_BIN
    width = 2 * panel_w + GAP_PX
    scale = 2 if 6 * 2 * max(len(line) for line in lines) <= width else 1
    captions = [text_rows(line, scale) for line in lines]
    if max(len(caption[0]) for caption in captions) > width:
        fail(f"the caption is wider than the picture: {max(lines, key=len)}")
    text_h = len(lines) * (7 * scale + TEXT_GAP_PX)
    height = panel_h + GAP_PX + BAR_PX + GAP_PX + text_h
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
            for y in range(panel_h + GAP_PX, panel_h + GAP_PX + BAR_PX):
                put(left + x, y, rgb)

    top = panel_h + GAP_PX + BAR_PX + GAP_PX
    for caption in captions:
        for y, bits in enumerate(caption):
            for x, bit in enumerate(bits):
                if bit:
                    put(x, top + y, (0, 0, 0))
        top += 7 * scale + TEXT_GAP_PX

    write_png(args.out, width, height, pixels, " / ".join(lines))
    for name, drops, drop in zip(("VDD", "VSS"), panels, worst):
        print(f"{name}: worst {drop:.2f} mV ({100 * drop / 1e3 / supply:.3f}% of {supply:.2f} V), "
              f"{len(drops)} bins")
    print(f"Activity: {activity}")
    print(f"{args.out}: {width} x {height} pixels, scale 0 to {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()

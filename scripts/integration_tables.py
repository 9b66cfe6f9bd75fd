#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py    Generated tables of the integration notes
# ---------------------------------------------------------------------------

import argparse
import csv
import difflib
import hashlib
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

BEGIN      = re.compile(r"^\.\. begin generated (\w+): run (\S+), sign-off run (\S+)$")
END        = ".. end generated {}"
REGIONS    = ["outline", "pins", "bands", "supply", "clocks", "ir", "scan"]

SIDES      = ["west", "east", "south", "north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
CORNERS    = {"slow": "SS", "fast": "FF"}


class TableError(Exception):
    pass


# ---------------------------------------------------------------------------
# Formatting and files
# ---------------------------------------------------------------------------


def um(value, units):
    return f"{value / units:.3f}"


def rst_table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def prose(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False)


def spoken_list(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def require_file(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")


# The own checks' reports name no database, so their dates stand in for it
def require_not_older(path, reference):
    if os.path.getmtime(path) < os.path.getmtime(reference):
        raise TableError(f"{path} is older than {reference}, so it describes an earlier build")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

PIN_NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+")
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def parse_pin(text):
    name = PIN_NAME.match(text)
    if not name:
        raise TableError(f"unparsed pin in the DEF: {text[:80]!r}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    places = PIN_PLACE.findall(text)
    shapes = PIN_SHAPE.findall(text)
    if len(places) != 1 or not shapes:
        raise TableError(f"pin {name.group(1)} has {len(places)} placements and {len(shapes)} shapes")
    kind, x, y, orientation = places[0]
    if orientation != "N":
        raise TableError(f"pin {name.group(1)} is placed {orientation}; only N is read")
    rectangles = [(layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
                  for layer, x0, y0, x1, y1 in shapes]
    return {
        "name": name.group(1),
        "direction": direction.group(1) if direction else "INPUT",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": rectangles,
    }


def read_def(path):
    require_file(path)
    layout = {"rows": [], "tracks": {}, "pins": [], "blockages": []}
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section == "PINS":
                if words[0] == "END":
                    section = None
                    continue
                pending += line
                if line.rstrip().endswith(";"):
                    layout["pins"].append(parse_pin(pending))
                    pending = ""
                continue
            if section == "BLOCKAGES":
                if words[0] == "END":
                    section = None
                    continue
                found = BLOCKAGE.match(line)
                if found:
                    layer, *box = found.groups()
                    layout["blockages"].append((layer, *map(int, box)))
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise TableError(f"unparsed DIEAREA in {path}: {line.strip()}")
                layout["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((x, y, count, step))
            elif words[0] == "TRACKS":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[8:-1]:
                    layout["tracks"].setdefault((layer, words[1]), (start, count, step))
            elif words[0] == "PINS":
                section = "PINS"
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    for key in ("units", "die"):
        if key not in layout:
            raise TableError(f"{path} gives no {key}")
    if not layout["rows"] or not layout["pins"]:
        raise TableError(f"{path} has no rows or no pins")
    return layout


def pin_side(shape, die):
    layer, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "area"


def signal_pins(layout):
    pins = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = pin_side(shape, layout["die"])
        if side == "area":
            raise TableError(f"pin {pin['name']} does not touch the die edge")
        layer, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        pins.append({
            "name": pin["name"],
            "port": bus.group(1) if bus else pin["name"],
            "bit": int(bus.group(2)) if bus else None,
            "direction": pin["direction"],
            "side": side,
            "layer": layer,
            "along": along,
            "box": (x0, y0, x1, y1),
        })
    return pins


def supply_pins(layout):
    supplies = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise TableError("the DEF has no supply pins")
    return supplies


def core_box(layout):
    rows = layout["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise TableError("the DEF has a single row height, so the core height is unknown")
    height = min(steps)
    x0 = min(x for x, _, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    return x0, heights[0], x1, heights[-1] + height


def even_pitch(values, what, units):
    gaps = {upper - lower for lower, upper in zip(values, values[1:])}
    if len(gaps) != 1:
        spread = ", ".join(um(gap, units) for gap in sorted(gaps))
        raise TableError(f"{what} are not at an even pitch (gaps {spread} um)")
    return gaps.pop()


def reserved_bands(layout):
    die = layout["die"]
    full = [entry for entry in layout["blockages"] if entry[2] <= die[1] and entry[4] >= die[3]]
    layers = sorted({entry[0] for entry in full})
    if len(layers) != 1:
        raise TableError(f"expected full-height blockages on one layer, found {layers or 'none'}")
    layer = layers[0]
    bands = sorted((x0, x1) for _, x0, _, x1, _ in full)
    if len(bands) < 2:
        raise TableError(f"only {len(bands)} {layer} band in the DEF")
    widths = {x1 - x0 for x0, x1 in bands}
    if len(widths) != 1:
        raise TableError(f"the {layer} bands differ in width")
    return layer, bands


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(path):
    require_file(path)
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise TableError(f"{path} gives no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            box = re.match(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", line)
            if box:
                pins.setdefault(name, []).append((layer, *map(float, box.groups())))
    obstructions = defaultdict(list)
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not block:
        raise TableError(f"{path} has no OBS")
    layer = None
    for line in block.group(1).splitlines():
        found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        box = re.match(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", line)
        if box:
            obstructions[layer].append(tuple(map(float, box.groups())))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


# The abstract is what the top level routes against, so its outline, pins
# and open bands must be those of the DEF that the tables are written from.
def compare_lef(lef, layout, layer, bands):
    units = layout["units"]
    die = layout["die"]
    tolerance = 1.5 / units
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(lef["size"][0] - width) > tolerance or abs(lef["size"][1] - height) > tolerance:
        raise TableError(f"the LEF SIZE {lef['size'][0]} x {lef['size'][1]} differs from the DEF's die")
    for pin in layout["pins"]:
        shapes = lef["pins"].get(pin["name"])
        if shapes is None:
            raise TableError(f"pin {pin['name']} of the DEF is missing from the LEF")
        expected = sorted((shape[0], *(value / units for value in shape[1:])) for shape in pin["shapes"])
        if len(shapes) != len(expected) or any(
                a[0] != b[0] or any(abs(p - q) > tolerance for p, q in zip(a[1:], b[1:]))
                for a, b in zip(sorted(shapes), expected)):
            raise TableError(f"pin {pin['name']} differs between the LEF and the DEF")
    extra = sorted(set(lef["pins"]) - {pin["name"] for pin in layout["pins"]})
    if extra:
        raise TableError(f"the LEF has pins that the DEF lacks: {extra[:5]}")
    covered = sorted((x0, x1) for x0, y0, x1, y1 in lef["obstructions"].get(layer, []))
    if not covered:
        raise TableError(f"the LEF has no {layer} obstruction")
    gaps = []
    edge = 0.0
    for x0, x1 in covered:
        if x0 > edge + tolerance:
            gaps.append((edge, x0))
        edge = max(edge, x1)
    if edge < width - tolerance:
        gaps.append((edge, width))
    expected = [(x0 / units, x1 / units) for x0, x1 in bands]
    if len(gaps) != len(expected) or any(
            abs(a - c) > tolerance or abs(b - d) > tolerance for (a, b), (c, d) in zip(gaps, expected)):
        raise TableError(f"the {layer} openings of the LEF differ from the DEF's {len(expected)} bands")


# ---------------------------------------------------------------------------
# Reports of the sign-off run and the own checks
# ---------------------------------------------------------------------------

def read_signoff(path, database):
    require_file(path)
    report = json.load(open(path))
    made_from = [digest for name, digest in report.get("inputs", {}).items()
                 if os.path.basename(name) == os.path.basename(database)]
    if not made_from:
        raise TableError(f"{path} names no {os.path.basename(database)} among its inputs")
    if made_from[0] != file_hash(database):
        raise TableError(f"{path} was made from another {os.path.basename(database)} than {database}")
    return report


def signoff_ir(report):
    check = report["checks"].get("ir")
    if not check or check["status"] != "pass":
        raise TableError(f"the sign-off's ir check did not pass ({check['status'] if check else 'missing'})")
    rails = {}
    for item in check["items"]:
        rail = re.fullmatch(r"drop/(\w+)", item["name"])
        text = re.fullmatch(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at .*\(([-0-9.]+), ([-0-9.]+)\)",
                            item["text"])
        if not rail or not text:
            raise TableError(f"unparsed ir item: {item['name']}: {item['text']}")
        rails[rail.group(1)] = tuple(float(value) for value in text.groups())
    feeds = [re.search(r"over its (\d+) pin shapes on (\w+)", note) for note in check.get("notes", [])]
    feeds = [found for found in feeds if found]
    if not rails or not feeds:
        raise TableError("the sign-off's ir check gives no drop per rail or no supply pins")
    total = re.search(r"corner (\w+)",
                      next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), ""))
    if not total or "power_mw" not in report["figures"]:
        raise TableError("the sign-off report gives no workload power")
    return rails, feeds[0].groups(), report["figures"]["power_mw"], total.group(1)


def signoff_arrivals(report):
    arrivals = defaultdict(dict)
    for name, value in report["figures"].items():
        found = re.fullmatch(r"clock_arrival_(.+)_func_([A-Z]+)_ns", name)
        if found:
            arrivals[found.group(1)][found.group(2)] = value * 1000
    if not arrivals:
        raise TableError("the sign-off report gives no clock arrival")
    return arrivals


def read_port_skew(path, database):
    require_file(path)
    require_not_older(path, database)
    lines = open(path).read().splitlines()
    if "PORT SKEW PASS" not in " ".join(lines):
        raise TableError(f"{path} has no PORT SKEW PASS")
    line_format = re.compile(r"^SKEW (slow|fast) (\S+) (\S+): (\d+) registers, insertion ([-0-9.]+) to ([-0-9.]+) ps, "
                             r"skew [-0-9.]+ ps, ([-0-9.]+) ps from the mean ([-0-9.]+) ps$")
    groups = {}
    for line in lines:
        found = line_format.match(line)
        if not found:
            continue
        corner, interface, clock, count, low, high, offset, mean = found.groups()
        entry = groups.setdefault(interface, {"clock": clock, "registers": int(count)})
        entry[CORNERS[corner]] = (float(low), float(high), float(offset), float(mean))
    if not groups or any(set(CORNERS.values()) - set(entry) for entry in groups.values()):
        raise TableError(f"{path} lacks the slow or fast figures of some interface")
    return groups


def read_scan_shift(path, database):
    require_file(path)
    require_not_older(path, database)
    text = open(path).read()
    header = re.search(r"^(\S+): (\d+) cells, (\d+) scan flops, (\d+) chains traced$", text, re.M)
    verdict = re.search(r"^SCAN SHIFT PASS: (\d+) chains, (\d+) bits each", text, re.M)
    if not header or not verdict:
        raise TableError(f"{path} has no chain trace or no SCAN SHIFT PASS")
    chains = [(int(chain), clock, int(length), int(inverted))
              for chain, clock, length, inverted in re.findall(r"^\s*(\d+) (\S+)\s+(\d+)\s+([01])$", text, re.M)]
    if len(chains) != int(header.group(4)):
        raise TableError(f"{path} lists {len(chains)} chains of {header.group(4)}")
    return {"flops": int(header.group(3)), "chains": chains, "bits": int(verdict.group(2))}


def read_liberty(path, database, clocks):
    require_file(path)
    require_not_older(path, database)
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?(\S+?)\"?\s*\)", text, re.M)
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not library or not unit:
        raise TableError(f"{path} gives no library name or time unit")
    corner = library.group(1).rsplit("_", 1)[-1]
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    paths = {}
    for clock in clocks:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            raise TableError(f"{path} has no pin {clock}")
        depth = 0
        end = start
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[start:end]
        found = dict(re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*"
                                r"values\(\"([-0-9.eE+]+)\"\)", body, re.S))
        if set(found) != {"min", "max"}:
            raise TableError(f"{path} gives no min and max clock tree path on {clock}")
        paths[clock] = (float(found["min"]) * scale, float(found["max"]) * scale)
    return corner, paths


# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

def region_outline(data, runs):
    layout = data["layout"]
    units = layout["units"]
    die = layout["die"]
    core = core_box(layout)
    margins = {core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]}
    margin = f"{um(margins.pop(), units)} um on each side" if len(margins) == 1 else \
        "west {} um, south {} um, east {} um, north {} um".format(
            um(core[0] - die[0], units), um(core[1] - die[1], units), um(die[2] - core[2], units), um(die[3] - core[3], units))
    pins = data["signals"]
    by_layer = defaultdict(list)
    for pin in pins:
        by_layer[pin["layer"]].append(pin["side"])
    layer_text = spoken_list(
        f"{len(sides)} on {layer} ({spoken_list(side for side in SIDES if side in sides)})"
        for layer, sides in sorted(by_layer.items()))
    supplies = data["supplies"]
    supply_text = spoken_list(
        f"{supply['name']} ({len(supply['shapes'])} straps on {supply['shapes'][0][0]})" for supply in supplies)
    rows = [
        ["Die", f"{um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um"],
        ["Core", f"{um(core[2] - core[0], units)} x {um(core[3] - core[1], units)} um, "
                 f"lower-left corner at ({um(core[0], units)}, {um(core[1], units)})"],
        ["Core margin", margin],
        ["Signal pins", f"{len(pins)}, {layer_text}"],
        ["Supply pins", supply_text],
    ]
    return prose(f"The outline of the final DEF of run {runs[0]} is given below. Positions in this document are "
                 "in um from the lower-left corner of the die, with the block unrotated (R0).") + \
        [""] + rst_table(["Item", "Value"], rows)


def region_pins(data, runs):
    units = data["layout"]["units"]
    pins = data["signals"]
    lines = prose(f"The pins of the final DEF of run {runs[0]} are listed below by edge, one row for each port in "
                  "order along the edge. Positions are pin centres, in y on the west and east edges and in x on the "
                  "south and north edges, and a bus gives the span of its bits.")
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin["side"], pin["layer"], pin["port"])].append(pin)
    for side in SIDES:
        on_side = {key: members for key, members in groups.items() if key[0] == side}
        if not on_side:
            continue
        layers = sorted({key[1] for key in on_side})
        rows = []
        for (_, layer, port), members in sorted(on_side.items(), key=lambda item: min(p["along"] for p in item[1])):
            low = min(pin["along"] for pin in members)
            high = max(pin["along"] for pin in members)
            position = um(low, units) if len(members) == 1 else f"{um(low, units)} to {um(high, units)}"
            directions = sorted({DIRECTIONS.get(pin["direction"], pin["direction"].lower()) for pin in members})
            row = [port, "/".join(directions), str(len(members)), position]
            if len(layers) > 1:
                row.insert(1, layer)
            rows.append(row)
        headers = ["Port", "Dir", "Bits", "Position (um)"]
        if len(layers) > 1:
            headers.insert(1, "Layer")
        lines += [""] + prose(f"The {side} edge holds the following ports on {spoken_list(layers)}.") + [""]
        lines += rst_table(headers, rows)

    sizes = defaultdict(set)
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        sizes[pin["layer"]].add((x1 - x0, y1 - y0))
    size_text = spoken_list(
        f"{' or '.join(f'{um(w, units)} x {um(h, units)} um' for w, h in sorted(shapes))} on {layer}"
        for layer, shapes in sorted(sizes.items()))
    spacing = min(
        upper - lower
        for side in SIDES
        for positions in [sorted(pin["along"] for pin in pins if pin["side"] == side)]
        for lower, upper in zip(positions, positions[1:]))
    lines += [""] + prose(f"Each signal pin is a rectangle of {size_text}, drawn inward from the die edge. "
                          f"Neighbouring pins on an edge are at least {um(spacing, units)} um apart, centre to centre.")

    buses = defaultdict(list)
    for pin in pins:
        if pin["bit"] is not None:
            buses[pin["port"]].append((pin["bit"], pin["along"]))
    unordered = 0
    for members in buses.values():
        positions = [along for _, along in sorted(members)]
        steps = [upper - lower for lower, upper in zip(positions, positions[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            unordered += 1
    if unordered:
        lines += [""] + prose(f"The bits of {unordered} of the {len(buses)} buses are not in index order along the "
                              "edge, because the pins were placed for the shortest wires inside the block. The top "
                              "level takes the position of each bit from the pin list of the hand-off or from the LEF.")
    else:
        lines += [""] + prose(f"The bits of each of the {len(buses)} buses are in index order along the edge.")
    return lines


def region_bands(data, runs):
    layout = data["layout"]
    units = layout["units"]
    layer, bands = data["bands"]
    if (layer, "X") not in layout["tracks"]:
        raise TableError(f"the DEF has no vertical tracks on {layer}")
    start, count, step = layout["tracks"][(layer, "X")]
    tracks = [start + index * step for index in range(count)]
    inside = [sum(1 for x in tracks if x0 <= x <= x1) for x0, x1 in bands]
    if len(set(inside)) != 1:
        raise TableError(f"the {layer} bands hold different numbers of tracks: {sorted(set(inside))}")
    pitch = even_pitch([x0 for x0, _ in bands], f"the {layer} bands", units)
    width = bands[0][1] - bands[0][0]
    share = 100.0 * sum(inside) / count
    rows = [
        ["Bands", str(len(bands))],
        ["Width", f"{um(width, units)} um, {inside[0]} tracks"],
        ["Pitch", f"{um(pitch, units)} um, {round(pitch / step)} tracks"],
        ["First band", f"x = {um(bands[0][0], units)} to {um(bands[0][1], units)} um"],
        ["Last band", f"x = {um(bands[-1][0], units)} to {um(bands[-1][1], units)} um"],
        [f"{layer} tracks in the bands", f"{sum(inside):,} of {count:,} ({share:.1f}%)"],
    ]
    return prose(f"The final DEF of run {runs[0]} holds the following routing blockages on {layer}, each the "
                 f"full height of the die. The LEF abstract of the same run leaves these bands open and obstructs "
                 f"the rest of {layer}.") + \
        [""] + rst_table(["Item", "Value"], rows) + [""] + \
        prose(f"Band k, for k = 0 to {len(bands) - 1}, spans x = {um(bands[0][0], units)} + {um(pitch, units)}k "
              f"to {um(bands[0][1], units)} + {um(pitch, units)}k um. The {layer} tracks lie at "
              f"x = {um(start, units)} + {um(step, units)}n um.")


def region_supply(data, runs):
    units = data["layout"]["units"]
    rows = []
    for supply in data["supplies"]:
        layers = {shape[0] for shape in supply["shapes"]}
        widths = {shape[3] - shape[1] for shape in supply["shapes"]}
        if len(layers) != 1 or len(widths) != 1:
            raise TableError(f"the {supply['name']} pin mixes layers or widths")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in supply["shapes"])
        pitch = even_pitch(centres, f"the {supply['name']} straps", units)
        low = min(shape[2] for shape in supply["shapes"])
        high = max(shape[4] for shape in supply["shapes"])
        rows.append([supply["name"], layers.pop(), str(len(centres)), um(widths.pop(), units), um(pitch, units),
                     f"{um(centres[0], units)} to {um(centres[-1], units)}", f"{um(low, units)} to {um(high, units)}"])
    return prose(f"The supply pins of the final DEF of run {runs[0]} are the vertical straps below.") + \
        [""] + rst_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)", "Span y (um)"],
                            rows)


def region_clocks(data, runs):
    skew = data["port_skew"]
    rows = []
    for interface, entry in skew.items():
        rows.append([interface, entry["clock"], str(entry["registers"])] +
                    [f"{entry[corner][0]:.1f} to {entry[corner][1]:.1f}" for corner in ("SS", "FF")])
    lines = prose(f"The port skew check of run {runs[0]} measured the clock arrival at the port registers of each "
                  "interface, with extracted parasitics and propagated clocks, as given below.") + \
        [""] + rst_table(["Interface", "Clock", "Registers", "SS (ps)", "FF (ps)"], rows)

    arrivals = data["arrivals"]
    corners = [corner for corner in ("SS", "TT", "FF") if all(corner in values for values in arrivals.values())]
    lines += [""] + prose(f"The port budgets count from the mean clock arrival over all registers of each clock, "
                          f"which sign-off run {runs[1]} gives below.") + [""]
    lines += rst_table(["Clock"] + [f"{corner} (ps)" for corner in corners],
                       [[clock] + [f"{values[corner]:.1f}" for corner in corners]
                        for clock, values in sorted(arrivals.items())])

    liberty = data["liberty"]
    lib_corners = [corner for corner in ("SS", "TT", "FF") if corner in liberty]
    clocks = sorted(next(iter(liberty.values())))
    lines += [""] + prose(f"The Liberty models of run {runs[0]} give the least and the greatest clock latency "
                          "inside the block below, for the rising edge at the clock pin (min_clock_tree_path and "
                          "max_clock_tree_path). A top-level clock tree takes them as the insertion delay of the "
                          "block.") + [""]
    lines += rst_table(["Clock"] + [f"{corner} {side} (ps)" for corner in lib_corners for side in ("min", "max")],
                       [[clock] + [f"{value:.1f}" for corner in lib_corners for value in liberty[corner][clock]]
                        for clock in clocks])

    if "data_in" not in skew:
        raise TableError("the port skew report has no data_in interface")
    data_in = skew["data_in"]
    lines += [""] + prose(f"The data_in port registers reach up to {data_in['SS'][2]:.1f} ps from the mean at SS and "
                          f"{data_in['FF'][2]:.1f} ps at FF (run {runs[0]}), which is set by the registers that are "
                          "clocked late on purpose.")
    return lines


def region_ir(data, runs):
    rails, feed, power, corner = data["ir"]
    # The supply is recovered from the drop in mV and in percent, to 10 mV
    voltages = {10 * round(10.0 * millivolts / percent) for percent, _, millivolts, _, _ in rails.values()}
    if len(voltages) != 1:
        raise TableError(f"the rails give different supply voltages: {sorted(voltages)} mV")
    supply = voltages.pop()
    rows = []
    for rail, (percent, limit, millivolts, x, y) in sorted(rails.items()):
        left = limit - percent
        rows.append([rail, f"{percent:.2f}% ({millivolts:.2f} mV)", f"({x:.3f}, {y:.3f})",
                     f"{left:.2f}% ({left * supply / 100.0:.2f} mV)"])
    limit = {value[1] for value in rails.values()}.pop()
    return prose(f"Sign-off run {runs[1]} gives the static drop below at the workload's activity ({power:.1f} mW at "
                 f"{corner}, {supply / 1000.0:.2f} V), with each of the {feed[0]} {feed[1]} pin shapes of a rail "
                 f"held at the supply. The specification's limit of {limit:g}% covers the block and the top level "
                 "together, so the top level may lose what the block leaves.") + \
        [""] + rst_table(["Rail", "Block", "Worst at (um)", "Left to the top level"], rows)


def region_scan(data, runs):
    scan = data["scan"]
    groups = defaultdict(list)
    for chain, clock, length, inverted in scan["chains"]:
        groups[(clock, length, inverted)].append(chain)
    rows = [[", ".join(str(chain) for chain in chains), clock, str(length), "inverted" if inverted else "as shifted in"]
            for (clock, length, inverted), chains in sorted(groups.items(), key=lambda item: item[1][0])]
    return prose(f"The scan shift check of run {runs[0]} traced the chains of the final netlist as given below. A "
                 "chain with an odd number of flops inverts, since each link runs from QN to SI.") + \
        [""] + rst_table(["Chains", "Clock", "Flops", "scan_out"], rows) + [""] + \
        prose(f"In all {scan['flops']:,} flops are stitched, and {scan['bits']} bits passed through each chain in "
              "the shift simulation.")


RENDER = {
    "outline": region_outline,
    "pins": region_pins,
    "bands": region_bands,
    "supply": region_supply,
    "clocks": region_clocks,
    "ir": region_ir,
    "scan": region_scan,
}


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

def split_document(path):
    require_file(path)
    lines = open(path).read().split("\n")
    regions = {}
    index = 0
    while index < len(lines):
        found = BEGIN.match(lines[index])
        if found:
            name = found.group(1)
            if name in regions:
                raise TableError(f"{path}: region {name} appears twice")
            try:
                end = lines.index(END.format(name), index + 1)
            except ValueError:
                raise TableError(f"{path}: region {name} has no end marker")
            regions[name] = {"begin": index, "end": end, "runs": found.group(2, 3)}
            index = end
        index += 1
    missing = [name for name in REGIONS if name not in regions]
    if missing:
        raise TableError(f"{path}: no region {', '.join(missing)}")
    return lines, regions


def gather(args):
    layout = read_def(args.def_file)
    require_not_older(args.def_file, args.database)
    data = {"layout": layout, "signals": signal_pins(layout), "supplies": supply_pins(layout),
            "bands": reserved_bands(layout)}
    require_not_older(args.lef, args.database)
    compare_lef(read_lef(args.lef), layout, *data["bands"])
    report = read_signoff(args.signoff_report, args.database)
    data["ir"] = signoff_ir(report)
    data["arrivals"] = signoff_arrivals(report)
    data["port_skew"] = read_port_skew(args.port_skew, args.database)
    data["scan"] = read_scan_shift(args.scan_shift, args.database)
    clocks = sorted({entry["clock"] for entry in data["port_skew"].values()})
    data["liberty"] = dict(read_liberty(path, args.database, clocks) for path in args.liberty)
    return data


def render(data, name, runs):
    return [f".. begin generated {name}: run {runs[0]}, sign-off run {runs[1]}", ""] + \
        RENDER[name](data, runs) + ["", END.format(name)]


def write_document(args):
    if not re.fullmatch(r"\S+", args.flow_run or "") or not re.fullmatch(r"\S+", args.signoff_run or ""):
        raise TableError("name the flow run and the sign-off run that the build holds (FLOW_RUN=... SIGNOFF_RUN=...)")
    lines, regions = split_document(args.document)
    data = gather(args)
    for name in sorted(regions, key=lambda name: regions[name]["begin"], reverse=True):
        region = regions[name]
        lines[region["begin"]:region["end"] + 1] = render(data, name, (args.flow_run, args.signoff_run))
    with open(args.document, "w") as output:
        output.write("\n".join(lines))
    print(f"INTEGRATION WRITTEN: {len(regions)} regions of {args.document} from run {args.flow_run} "
          f"and sign-off run {args.signoff_run}")


def check_document(args):
    lines, regions = split_document(args.document)
    data = gather(args)
    differing = []
    for name in REGIONS:
        region = regions[name]
        present = lines[region["begin"]:region["end"] + 1]
        expected = render(data, name, region["runs"])
        if present != expected:
            differing.append(name)
            print(f"INTEGRATION FAIL: region {name} of {args.document} differs from the build")
            for line in list(difflib.unified_diff(present, expected, "document", "build", lineterm="", n=0))[2:10]:
                print(f"    {line}")
    if differing:
        print("refresh with: make integration-doc FLOW_RUN=... SIGNOFF_RUN=...")
        return 1
    print(f"INTEGRATION PASS: {len(REGIONS)} regions of {args.document} match the build")
    return 0


def write_pin_list(args):
    layout = read_def(args.def_file)
    units = layout["units"]
    with open(args.csv, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["pin", "direction", "side", "layer", "x_um", "y_um", "width_um", "height_um"])
        pins = signal_pins(layout)
        for pin in sorted(pins, key=lambda pin: (SIDES.index(pin["side"]), pin["along"])):
            x0, y0, x1, y1 = pin["box"]
            table.writerow([pin["name"], pin["direction"].lower(), pin["side"], pin["layer"],
                            um((x0 + x1) / 2, units), um((y0 + y1) / 2, units), um(x1 - x0, units), um(y1 - y0, units)])
        for supply in supply_pins(layout):
            for layer, x0, y0, x1, y1 in sorted(supply["shapes"], key=lambda shape: shape[1]):
                table.writerow([supply["name"], supply["direction"].lower(), "area", layer,
                                um((x0 + x1) / 2, units), um((y0 + y1) / 2, units), um(x1 - x0, units),
                                um(y1 - y0, units)])
    print(f"{args.csv}: {len(pins)} signal pins and the supply straps of {args.def_file}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generated tables of the integration notes")
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="write the pin list of a DEF as CSV")
    pins.add_argument("def_file", metavar="DEF")
    pins.add_argument("--csv", required=True)

    for name, text in (("write", "rewrite the generated regions of the notes"),
                       ("check", "compare the generated regions of the notes with the build")):
        command = commands.add_parser(name, help=text)
        command.add_argument("document")
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--database", required=True, help="final database, to which every input must belong")
        command.add_argument("--lef", required=True)
        command.add_argument("--liberty", action="append", required=True)
        command.add_argument("--signoff-report", required=True)
        command.add_argument("--port-skew", required=True)
        command.add_argument("--scan-shift", required=True)
        if name == "write":
            command.add_argument("--flow-run", default="")
            command.add_argument("--signoff-run", default="")
    args = parser.parse_args()

    try:
        if args.command == "pins":
            write_pin_list(args)
            return 0
        require_file(args.database)
        if args.command == "write":
            write_document(args)
            return 0
        return check_document(args)
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"INTEGRATION FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

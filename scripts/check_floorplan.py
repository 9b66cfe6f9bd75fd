#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Placed design and settings against the floorplan plan
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.03
MACRO_ORIENTATION = "R0"
MACRO_CHANNEL_MIN = 6.5
MACRO_COLUMNS = [
    ["u_rowbuf0"], ["u_rowbuf1"], ["u_rowbuf2"], ["u_rowbuf3"],
    ["u_gain0"], ["u_gain1"], ["u_rope_table"], ["u_softmax_stats", "u_rope_state"],
]
PIN_SIDES = {
    "in_*": "west",
    "out_*": "east",
    "scal_*": "east",
    "desc_*": "south",
    "ahb_*": "south",
    "core_clk": "south",
    "core_rst_n": "south",
    "fabric_clk": "south",
    "scan_*": "south",
}
SCAN_CHAINS = {"core_clk": 15, "fabric_clk": 1}
ROUTING_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"
RESERVED_LAYER = "M7"
RESERVED_FRACTION = 1.0 / 3.0
RESERVED_TOLERANCE = 0.01
TRACK_PITCH = 0.064


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passes += 1
            print(f"ok    {what}")
        else:
            self.failures += 1
            print(f"FAIL  {what}" + (f": {detail}" if detail else ""))


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def plan_side(port):
    for pattern, side in PIN_SIDES.items():
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


def find_macro(macros, name):
    found = [m for m in macros if re.search(rf"(^|[./]){re.escape(name)}([./]|$)", m["name"])]
    return found[0] if len(found) == 1 else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_outline(check, report):
    settings = report["settings"]
    x0, y0, x1, y1 = report["core"]
    core_area = (x1 - x0) * (y1 - y0)
    used = report["cell_area"] + report["tap_area"] + report["macro_area"]
    utilization = used / core_area
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(settings["utilization"] == UTILIZATION, "settings: utilization", f"{settings['utilization']} against {UTILIZATION}")
    check.expect(settings["aspect_ratio"] == ASPECT_RATIO, "settings: aspect ratio", f"{settings['aspect_ratio']} against {ASPECT_RATIO}")
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"utilization {utilization:.3f}",
                 f"plan {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    check.expect(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f}",
                 f"plan {ASPECT_RATIO} +/- {ASPECT_TOLERANCE}")


def check_macros(check, report):
    settings = report["settings"]
    macros = report["macros"]
    core_left, _, _, core_top = report["core"]
    halo = settings["macro_halo"]
    check.expect(settings["macro_orientation"] == MACRO_ORIENTATION, "settings: macro orientation", settings["macro_orientation"])
    check.expect(settings["macro_columns"] == MACRO_COLUMNS, "settings: macro row order", str(settings["macro_columns"]))
    check.expect(len(macros) == sum(len(column) for column in MACRO_COLUMNS), f"{len(macros)} macros")

    previous_right = core_left
    for column in MACRO_COLUMNS:
        placed = [find_macro(macros, name) for name in column]
        if None in placed:
            check.expect(False, f"column {column}", "macro not found, or found twice")
            continue
        left = min(m["box"][0] for m in placed)
        right = max(m["box"][2] for m in placed)
        check.expect(left - previous_right >= MACRO_CHANNEL_MIN, f"column {column[0]} channel {left - previous_right:.2f} um",
                     f"plan at least {MACRO_CHANNEL_MIN} um on the west side")
        check.expect(abs(placed[0]["box"][3] - core_top) < 0.5, f"column {column[0]} on the north edge",
                     f"top at {placed[0]['box'][3]}, core top {core_top}")
        for upper, lower in zip(placed, placed[1:]):
            check.expect(upper["box"][1] >= lower["box"][3], f"{upper['name']} stacked over {lower['name']}")
        for macro in placed:
            check.expect(macro["orient"] == MACRO_ORIENTATION and macro["fixed"], f"{macro['name']} {macro['orient']} and fixed")
            tight = {side: value for side, value in macro["clearance"].items() if value < halo - 0.005}
            check.expect(not tight, f"{macro['name']} keep-out of {halo} um", f"rows closer on {tight}")
        previous_right = right


def check_pins(check, report):
    settings = report["settings"]
    low, high = (layer_number(name) for name in ROUTING_LAYERS)
    for group, spec in settings["pin_groups"].items():
        sides = {plan_side(pattern) for pattern in spec["patterns"]}
        check.expect(sides == {spec["side"]}, f"settings: pin group {group} on the {spec['side']} edge",
                     f"plan puts {spec['patterns']} on {sorted(s or 'no edge' for s in sides)}")
    misplaced, off_layer, supplies = [], [], []
    for pin in report["pins"]:
        if pin["signal"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if pin["side"] != plan_side(pin["name"]):
            misplaced.append(f"{pin['name']} on {pin['side']}")
        if not low <= layer_number(pin["layer"]) <= high:
            off_layer.append(f"{pin['name']} on {pin['layer']}")
    check.expect(not misplaced, "signal pins on their planned edges", ", ".join(misplaced[:8]))
    check.expect(not off_layer, f"signal pins within {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}", ", ".join(off_layer[:8]))
    wrong = [f"{pin['name']} on {pin['layer']}" for pin in supplies if pin["layer"] != SUPPLY_PIN_LAYER]
    check.expect(supplies and not wrong, f"supply pins on {SUPPLY_PIN_LAYER}", ", ".join(wrong[:4]) or "none found")


def check_scan(check, report):
    settings = report["settings"]
    chains = report["chains"]
    check.expect(settings["scan_chains"] == SCAN_CHAINS, "settings: scan chains", str(settings["scan_chains"]))
    check.expect(len(chains) == sum(SCAN_CHAINS.values()), f"{len(chains)} scan ports", f"plan {sum(SCAN_CHAINS.values())}")
    domains = {}
    for chain in chains:
        clocks = list(chain["clocks"])
        name = chain["input"]
        expected_output = name.replace("scan_in", "scan_out")
        problems = []
        if chain["length"] == 0 or chain["output"] != expected_output:
            problems.append(f"ends at '{chain['output']}' after {chain['length']} flops")
        if len(clocks) != 1:
            problems.append(f"crosses domains {chain['clocks']}")
        if chain["crossing_end"]:
            problems.append("ends on the first stage of a crossing")
        check.expect(not problems, f"chain {name}: {chain['length']} flops of {'/'.join(clocks) or 'no clock'}", "; ".join(problems))
        if len(clocks) == 1:
            domains.setdefault(clocks[0], []).append(chain["length"])
    counts = {clock: len(lengths) for clock, lengths in domains.items()}
    check.expect(counts == SCAN_CHAINS, "chains by domain", f"{counts} against {SCAN_CHAINS}")
    for clock, lengths in domains.items():
        check.expect(max(lengths) - min(lengths) <= 2, f"{clock} chains balanced", f"{min(lengths)} to {max(lengths)} flops")
    stitched = sum(chain["length"] for chain in chains)
    check.expect(stitched == report["scan_flops"], f"{stitched} of {report['scan_flops']} scan flops on a chain")


def check_layers(check, report):
    settings = report["settings"]
    layers = (settings["min_routing_layer"], settings["max_routing_layer"])
    check.expect(layers == ROUTING_LAYERS, f"settings: routing on {layers[0]} to {layers[1]}", f"plan {ROUTING_LAYERS}")
    check.expect(settings["reserved_layer"] == RESERVED_LAYER, f"settings: reserved layer {settings['reserved_layer']}")
    check.expect(abs(settings["reserved_fraction"] - RESERVED_FRACTION) < 1e-6, "settings: reserved fraction",
                 str(settings["reserved_fraction"]))
    share = report["reserved_tracks"] / report["tracks"]
    check.expect(abs(share - RESERVED_FRACTION) <= RESERVED_TOLERANCE,
                 f"{RESERVED_LAYER} tracks reserved {report['reserved_tracks']} of {report['tracks']} ({share:.3f})")
    bands = sorted(report["reserved_bands"])
    _, die_bottom, _, die_top = report["die"]
    check.expect(len(bands) >= 2, f"{len(bands)} reserved bands")
    pitches = [b[0] - a[0] for a, b in zip(bands, bands[1:])]
    check.expect(pitches and max(pitches) - min(pitches) <= TRACK_PITCH / 2, "bands at an even pitch",
                 f"{min(pitches, default=0):.3f} to {max(pitches, default=0):.3f} um")
    full = all(band[1] <= die_bottom and band[3] >= die_top for band in bands)
    check.expect(full, "bands span the block from south to north")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--settings", action="append", default=[], help="more settings, read after flow/settings.tcl")
    parser.add_argument("--report", default="build/roraima_vpu/reports/floorplan_facts.json")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"no database at {args.database}")
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    environment = dict(os.environ,
                       FLOORPLAN_SETTINGS=" ".join(["flow/settings.tcl"] + args.settings),
                       FLOORPLAN_DB=args.database,
                       FLOORPLAN_REPORT=args.report)
    subprocess.run(["openroad", "-exit", "-no_init", "scripts/floorplan_report.tcl"],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    with open(args.report) as handle:
        report = json.load(handle)

    check = Check()
    check_outline(check, report)
    check_macros(check, report)
    check_pins(check, report)
    check_scan(check, report)
    check_layers(check, report)
    print(f"floorplan check: {check.passes} passed, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

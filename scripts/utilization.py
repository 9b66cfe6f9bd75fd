#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py    Core utilization and outline aspect ratio
# ---------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.03
TIME_LIMIT_S = 600


class CheckError(Exception):
    pass


# Physical-only fill is left out, taps are counted
AREA_SCRIPT = """
source flow/settings.tcl
set design_file {%s}
if {[string match *.def $design_file]} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $lef_dir/$master.lef }
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts "OUTLINE $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]\
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
set area [dict create standard 0.0 macro 0.0 tap 0.0 fill 0.0]
set count [dict create standard 0 macro 0 tap 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } else {
        set kind standard
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
}
foreach kind {standard macro tap fill} {
    puts "AREA $kind [dict get $count $kind] [dict get $area $kind]"
}
puts "AREAS END"
"""


def read_areas(design):
    if not shutil.which("openroad"):
        raise CheckError("openroad not found")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(AREA_SCRIPT % os.path.abspath(design))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {TIME_LIMIT_S} s on {design}")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "AREAS END" not in lines:
        tail = (result.stdout + result.stderr).splitlines()[-10:]
        raise CheckError(f"openroad could not read {design}:\n" + "\n".join(tail))

    outlines = {}
    areas = {}
    for line in lines:
        fields = line.split()
        try:
            if fields[:1] == ["OUTLINE"]:
                outlines[fields[1]] = [float(value) for value in fields[2:6]]
            elif fields[:1] == ["AREA"]:
                areas[fields[1]] = (int(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            raise CheckError(f"line not understood: {line}")
    for kind in ("die", "core"):
        if kind not in outlines or len(outlines[kind]) != 4:
            raise CheckError(f"no {kind} outline in {design}")
    for kind in ("standard", "macro", "tap", "fill"):
        if kind not in areas:
            raise CheckError(f"no {kind} area from {design}")
    return outlines, areas


def main():
    parser = argparse.ArgumentParser(description="Core utilization and aspect ratio of a placed design")
    parser.add_argument("design", help="OpenROAD database (.odb) or DEF (.def)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    problems = []
    try:
        if not os.path.isfile(args.design):
            raise CheckError(f"{args.design} is missing")
        if not args.design.endswith((".odb", ".def")):
            raise CheckError(f"{args.design} is neither a database nor a DEF")
        outlines, areas = read_areas(args.design)

        sizes = {}
        for kind, (x0, y0, x1, y1) in outlines.items():
            if x1 <= x0 or y1 <= y0:
                raise CheckError(f"the {kind} outline is empty")
            sizes[kind] = (x1 - x0, y1 - y0)
        core_area = sizes["core"][0] * sizes["core"][1]
        used = sum(areas[kind][1] for kind in ("standard", "macro", "tap"))
        if areas["standard"][0] == 0:
            raise CheckError(f"{args.design} holds no standard cell")
        utilization = used / core_area
    except CheckError as error:
        print(f"UTILIZATION FAIL: {error}")
        return 1

    print(f"{args.design}")
    print(f"{'outline':8} {'width um':>10} {'height um':>10} {'area um2':>11} {'aspect':>7}")
    for kind in ("die", "core"):
        width, height = sizes[kind]
        print(f"{kind:8} {width:>10.3f} {height:>10.3f} {width * height:>11.1f} {width / height:>7.3f}")
    print()
    print(f"{'cells':8} {'count':>10} {'area um2':>11} {'of core':>8}")
    for kind in ("standard", "macro", "tap", "fill"):
        count, area = areas[kind]
        print(f"{kind:8} {count:>10} {area:>11.1f} {100.0 * area / core_area:>7.2f}%")
    print(f"{'used':8} {'':>10} {used:>11.1f} {100.0 * utilization:>7.2f}%")
    print()

    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
        problems.append(f"utilization {100.0 * utilization:.2f}% is outside "
                        f"{100.0 * UTILIZATION:.0f}% +/- {100.0 * UTILIZATION_TOLERANCE:.0f} points")
    for kind in ("die", "core"):
        width, height = sizes[kind]
        if abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE + 1e-9:
            problems.append(f"{kind} aspect ratio {width / height:.3f} is outside "
                            f"{ASPECT_RATIO} +/- {ASPECT_TOLERANCE} (width over height)")
    for problem in problems:
        print(f"UTILIZATION FAIL: {problem}")
    if problems:
        return 1
    print(f"UTILIZATION PASS: {100.0 * utilization:.2f}% of the core, die aspect "
          f"{sizes['die'][0] / sizes['die'][1]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_table.py    Size table by unit for the specification
# ---------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import textwrap

BEGIN = ".. unit table begin"
END = ".. unit table end"


def fail(message):
    sys.exit(f"UNIT TABLE ERROR: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_cells(libraries):
    """Area of every cell, and the names of those with an ff group."""
    areas = {}
    flops = set()
    for path in libraries:
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
            if not area:
                fail(f"{path}: cell {name} has no area")
            areas[name] = float(area.group(1))
            if re.search(r"^\s*ff\s*\(", body, re.M):
                flops.add(name)
    if not flops:
        fail("no flip-flop cell in the Liberty")
    return areas, flops


def flat_count(report, macros):
    """Standard cells of the flat synthesis, from its statistics report."""
    text = read_text(report)
    total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    if not total:
        fail(f"no cell count in {report}")
    count = int(total.group(1))
    for master in macros:
        found = re.search(r"^\s*(\d+)\s+\S+\s+%s$" % re.escape(master), text, re.M)
        if found:
            count -= int(found.group(1))
    return count


def rtl_commit(files):
    """Last commit of the RTL, which must have no local changes."""
    try:
        changed = subprocess.run(["git", "status", "--porcelain", "--"] + files,
                                 capture_output=True, text=True, check=True).stdout
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--"] + files,
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot ask git for the RTL's commit: {error}")
    if changed.strip():
        fail(f"the RTL has local changes, so no commit names it:\n{changed.rstrip()}")
    if not commit:
        fail("git names no commit of the RTL")
    return commit


def unit_rows(stat, top, macros, areas, flops):
    """Cells, flops and area of each unit instance, and of the top's own logic."""
    modules = {name.lstrip("\\"): values for name, values in stat.get("modules", {}).items()}
    if top not in modules:
        fail(f"the statistics hold no module {top}")

    def count(types):
        cells = flop_count = 0
        area = 0.0
        for kind, number in types.items():
            if kind in macros:
                continue
            if kind not in areas:
                fail(f"cell {kind} is in no Liberty")
            cells += number
            flop_count += number if kind in flops else 0
            area += number * areas[kind]
        return {"cells": cells, "flops": flop_count, "area": area}

    rows = []
    own = {}
    prefix = f"{top}."
    for kind, number in modules[top].get("num_cells_by_type", {}).items():
        if kind not in modules or kind in macros:
            own[kind] = number
            continue
        module, _, path = kind.partition("$")
        if number != 1 or not path.startswith(prefix):
            fail(f"module {kind} is not one instance of {top}")
        types = modules[kind].get("num_cells_by_type", {})
        nested = [name for name in types if name in modules and name not in macros]
        if nested:
            fail(f"{kind} keeps the submodules {nested}")
        rows.append({"instance": path[len(prefix):], "module": module, **count(types)})
    rows.append({"instance": "(top level)", "module": top, **count(own)})
    return rows


def group(rows):
    """Instances of one array become one row."""
    groups = {}
    for row in rows:
        found = re.fullmatch(r"(.+)\[(\d+)\]", row["instance"])
        key = (found.group(1) if found else row["instance"], row["module"])
        entry = groups.setdefault(key, {"instance": key[0], "module": key[1], "count": 0, "indices": [],
                                        "cells": 0, "flops": 0, "area": 0.0})
        entry["count"] += 1
        if found:
            entry["indices"].append(int(found.group(2)))
        for field in ("cells", "flops", "area"):
            entry[field] += row[field]
    result = []
    for entry in groups.values():
        if entry["indices"]:
            entry["instance"] += f"[{min(entry['indices'])}:{max(entry['indices'])}]"
        result.append(entry)
    return sorted(result, key=lambda entry: -entry["cells"])


def table(rows):
    total_cells = sum(row["cells"] for row in rows)
    lines = []
    header = ["Instance", "Module", "Count", "Cells", "Flops", "Area (um2)", "Share"]
    body = [[row["instance"], row["module"], str(row["count"]), f"{row['cells']:,}", f"{row['flops']:,}",
             f"{row['area']:,.0f}", f"{100 * row['cells'] / total_cells:.1f}%"] for row in rows]
    body.append(["Total", "", "", f"{total_cells:,}", f"{sum(row['flops'] for row in rows):,}",
                 f"{sum(row['area'] for row in rows):,.0f}", "100.0%"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def render(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines += [rule, render(header), rule]
    lines += [render(cells) for cells in body]
    lines += [rule]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Size table by unit for the specification")
    parser.add_argument("stat", help="JSON statistics of the synthesis that keeps the units")
    parser.add_argument("--lib", required=True, nargs="+", help="cell Liberty of the synthesis")
    parser.add_argument("--flat", required=True, help="statistics report of the flat synthesis")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--spec", required=True, help="document whose unit table is replaced")
    args = parser.parse_args()

    design = json.loads(read_text(args.design))
    top = design["top"]
    macros = set(design["macros"])
    try:
        stat = json.loads(read_text(args.stat))
    except json.JSONDecodeError as error:
        fail(f"{args.stat} cannot be read: {error}")
    areas, flops = read_cells(args.lib)

    rows = group(unit_rows(stat, top, macros, areas, flops))
    hierarchical = sum(row["cells"] for row in rows)
    design_types = stat.get("design", {}).get("num_cells_by_type", {})
    leaves = sum(number for kind, number in design_types.items() if kind in areas)
    if hierarchical != leaves:
        fail(f"the units hold {hierarchical} cells, the design {leaves}")
    flat = flat_count(args.flat, sorted(macros))
    difference = hierarchical - flat
    commit = rtl_commit(design["files"] + [args.design])

    intro = (f"The following table gives the standard cells, flip-flops and cell area of each unit"
             f" instance for the RTL of commit {commit}. It is written by ``make units`` from a synthesis"
             f" that keeps the top's unit instances and flattens everything below them, with the Liberty"
             f" and the mapping of the flat synthesis. No optimization crosses the kept boundaries, and"
             f" ABC maps each unit with the synthesis driver and load at its ports, so the total differs"
             f" from the {flat:,} cells of the flat synthesis of the same RTL by {difference:+,} cells. The"
             f" SRAM macros are left out of the counts and areas.")
    text = [BEGIN, "", textwrap.fill(intro, width=79), ""] + table(rows) + ["", END]

    spec = read_text(args.spec)
    if spec.count(BEGIN) != 1 or spec.count(END) != 1 or spec.index(BEGIN) > spec.index(END):
        fail(f"{args.spec} must hold one '{BEGIN}' line and one '{END}' line after it")
    start = spec.index(BEGIN)
    end = spec.index(END) + len(END)
    with open(args.spec, "w") as handle:
        handle.write(spec[:start] + "\n".join(text) + spec[end:])
    print("\n".join(text))
    print(f"{args.spec}: {len(rows)} rows, {hierarchical:,} cells against {flat:,} flat ({difference:+,})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py    Threshold-voltage mix of the standard cells
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

SLVT_LIMIT = 0.28
TIME_LIMIT_S = 600

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri|assign)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((.*)\)$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def netlist_masters(path):
    text = strip_comments(open(path).read())
    counts = Counter()
    modules = 0
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        modules += 1
        statements = body.split(";")
        # The first statement is the module header
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement or DECLARATION.match(statement):
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise CheckError(f"{path}: statement not understood: {statement[:120]}")
            counts[found.group(1)] += 1
    if modules == 0:
        raise CheckError(f"{path}: no module found")
    return counts


# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

DATABASE_SCRIPT = """
read_db {%s}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
    puts "MASTER $master $count"
}
puts "MASTERS END"
"""


def database_masters(path):
    if not shutil.which("openroad"):
        raise CheckError("openroad not found")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DATABASE_SCRIPT % os.path.abspath(path))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {TIME_LIMIT_S} s on {path}")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS END" not in lines:
        raise CheckError(f"openroad could not read {path}:\n" + "\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    counts = Counter()
    for line in lines:
        if line.startswith("MASTER "):
            fields = line.split()
            if len(fields) != 3 or not fields[2].isdigit():
                raise CheckError(f"line not understood: {line}")
            counts[fields[1]] = int(fields[2])
    return counts


# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

def vt_counts(masters):
    flavors = Counter()
    macros = 0
    physical = 0
    for master, count in masters.items():
        if master.startswith("fakeram"):
            macros += count
            continue
        found = CELL_NAME.match(master)
        if not found or found.group(1) not in FLAVORS:
            raise CheckError(f"cell {master} belongs to no known threshold-voltage flavor")
        if PHYSICAL_ONLY.match(master):
            physical += count
            continue
        flavors[FLAVORS[found.group(1)]] += count
    return flavors, macros, physical


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT, LVT and RVT standard cells")
    parser.add_argument("design", help="OpenROAD database (.odb) or structural netlist (.v)")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.design):
            raise CheckError(f"{args.design} is missing")
        if args.design.endswith(".odb"):
            masters = database_masters(args.design)
        elif args.design.endswith(".v"):
            masters = netlist_masters(args.design)
        else:
            raise CheckError(f"{args.design} is neither a database nor a netlist")
        flavors, macros, physical = vt_counts(masters)
        cells = sum(flavors.values())
        if cells == 0:
            raise CheckError(f"{args.design} holds no standard cell")
    except CheckError as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    print(f"{args.design}: {cells} standard cells, {macros} macros and {physical} physical-only cells left out")
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:8} {flavors[name]:>8} {100.0 * flavors[name] / cells:>7.2f}%")
    share = flavors["SLVT"] / cells
    if share > SLVT_LIMIT:
        print(f"VT SHARE FAIL: SLVT is {100.0 * share:.2f}% of the standard cells, above {100.0 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"VT SHARE PASS: SLVT {100.0 * share:.2f}%, limit {100.0 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

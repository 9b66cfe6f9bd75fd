#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# loop_report.py    Accumulator loop paths at the slow and fast corners
# ---------------------------------------------------------------------------

import argparse
import os
import sys

from corner_run import CORNERS, run_check, run_corner

SCRIPT = "scripts/loop_report.tcl"
SECTIONS = ("Loop registers", "Setup paths", "Hold paths", "Worst slack by loop", "Worst slack by register",
            "Worst setup path", "Worst hold path")
CHECKS = ("setup", "hold")
THRESHOLDS = ("LVT", "SLVT", "RVT")


class ListError(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_paths(file_name):
    """Reads one corner's path list as written by loop_report.tcl. Raises
    ListError on any line that does not parse or on a list cut short."""
    paths = {check: [] for check in CHECKS}
    listing = {"registers": [], "paths": paths}
    ended = False
    with open(file_name) as lines:
        for line_number, line in enumerate(lines, 1):
            where = f"{file_name}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ListError(f"{where}: text after the end line")
                if kind in ("design", "database", "constraints", "parasitics", "clocks") and len(fields) == 2:
                    listing[kind] = fields[1]
                elif kind == "corner" and len(fields) == 3:
                    listing["corner"], listing["liberty"] = fields[1:]
                elif kind == "register" and len(fields) == 4:
                    listing["registers"].append({"bus": fields[1], "loop": fields[2], "flops": int(fields[3])})
                elif kind == "path" and len(fields) == 9 and fields[1] in CHECKS:
                    check = fields[1]
                    if int(fields[2]) != len(paths[check]) + 1:
                        raise ListError(f"{where}: {check} path {fields[2]} out of order")
                    paths[check].append({"check": check, "loop": fields[3], "kind": fields[4],
                                         "slack": float(fields[5]), "start": fields[6], "end": fields[7],
                                         "count": int(fields[8]), "stages": []})
                elif kind == "stage" and len(fields) == 11 and fields[1] in CHECKS:
                    check = fields[1]
                    if not paths[check] or int(fields[2]) != len(paths[check]):
                        raise ListError(f"{where}: stage of no {check} path {fields[2]}")
                    if fields[5] not in THRESHOLDS:
                        raise ListError(f"{where}: threshold voltage {fields[5]}")
                    paths[check][-1]["stages"].append({
                        "instance": fields[3], "cell": fields[4], "vt": fields[5], "from": fields[6],
                        "to": fields[7], "wire": number(fields[8]), "gate": number(fields[9]),
                        "arrival": float(fields[10])})
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ListError(f"{where}: unreadable line")
            except ValueError:
                raise ListError(f"{where}: unreadable number")

    if not ended:
        raise ListError(f"{file_name}: no end line, the list is cut short")
    for key in ("design", "corner", "database", "constraints", "parasitics", "clocks"):
        if key not in listing:
            raise ListError(f"{file_name}: no {key} line")
    for check in CHECKS:
        for path in paths[check]:
            if len(path["stages"]) != path["count"] or path["count"] < 2:
                raise ListError(f"{file_name}: {check} path to {path['end']} has {len(path['stages'])} "
                                f"of {path['count']} stages")
    return listing


def main():
    parser = argparse.ArgumentParser(description="Slack and cell chain of every accumulator loop path")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--sdc", default="constraints/roraima_vpu.func.sdc", help="functional constraints")
    parser.add_argument("--out", default="build/checks/loop_report", help="report folder")
    args = parser.parse_args()

    def corner_run(corner):
        report = os.path.join(args.out, f"loop_{corner}.txt")
        listing = os.path.join(args.out, f"loop_{corner}.tsv")
        log = os.path.join(args.out, f"loop_{corner}.log")
        environment = dict(os.environ, LOOP_DATABASE=args.database, LOOP_CORNER=corner, LOOP_REPORT=report,
                           LOOP_PATHS=listing, LOOP_SDC=args.sdc, LOOP_SPEF=args.spef or "")
        problems = run_corner(SCRIPT, "LOOP", corner, environment, report, log, SECTIONS,
                              "a loop path has no positive slack")
        if problems and not os.path.isfile(listing):
            return problems
        try:
            read_paths(listing)
        except (OSError, ListError) as error:
            problems.append(f"{corner}: {error}")
        return problems

    if run_check("LOOP REPORT", SCRIPT, [args.database, args.sdc, args.spef], args.out, corner_run):
        return 1
    print(f"LOOP REPORT PASS: every loop path has positive slack at {' and '.join(CORNERS)}, "
          f"reports and path lists in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_skew.py    Port register clock arrival at both corners
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast")
SCRIPT = "scripts/port_skew.tcl"
TIME_LIMIT_S = 900


# One corner a session, because with both loaded a propagated clock mixes
# their latencies
def run_corner(args, corner):
    report = os.path.join(args.out, f"port_skew_{corner}.txt")
    log = os.path.join(args.out, f"port_skew_{corner}.log")
    environment = dict(os.environ, SKEW_DATABASE=args.database, SKEW_CORNER=corner, SKEW_REPORT=report,
                       SKEW_SPEF=args.spef or "", SKEW_EDIT=args.edit or "")
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", SCRIPT],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return [f"{corner}: openroad ran past {TIME_LIMIT_S} s (log {log})"]

    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("SKEW ") or line.startswith("data in ports"):
            print(line)
    verdicts = [line for line in lines if re.match(rf"^SKEW {corner} (PASS|FAIL)$", line)]
    if not verdicts:
        return [f"{corner}: openroad stopped with status {result.returncode} and no verdict (log {log}):"] + lines[-8:]
    if not os.path.isfile(report):
        return [f"{corner}: no report written"]
    if "== Port registers" not in open(report).read().splitlines():
        return [f"{corner}: the report {report} has no port register table"]
    if verdicts[-1] != f"SKEW {corner} PASS" or result.returncode != 0:
        return [f"{corner}: an interface could not be measured, see {report}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew at the port registers of each interface")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--edit", help="OpenROAD Tcl applied to the database as read")
    parser.add_argument("--out", default="build/checks/port_skew", help="report folder")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    problems = []
    if not shutil.which("openroad"):
        problems.append("openroad not found")
    for file in [args.database, SCRIPT, args.spef, args.edit]:
        if file and not os.path.isfile(file):
            problems.append(f"{file} is missing")
    if not problems:
        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        for corner in CORNERS:
            problems += run_corner(args, corner)

    for problem in problems:
        print(f"PORT SKEW FAIL: {problem}")
    if problems:
        return 1
    print(f"PORT SKEW PASS: every interface measured at {' and '.join(CORNERS)}, reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# loop_report.py    Accumulator loop paths at the slow and fast corners
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast")
SCRIPT = "scripts/loop_report.tcl"
TIME_LIMIT_S = 900


# One corner a session, because with both loaded a propagated clock mixes
# their latencies
def run_corner(args, corner):
    report = os.path.join(args.out, f"loop_{corner}.txt")
    log = os.path.join(args.out, f"loop_{corner}.log")
    environment = dict(os.environ, LOOP_DATABASE=args.database, LOOP_CORNER=corner, LOOP_REPORT=report,
                       LOOP_SDC=args.sdc, LOOP_SPEF=args.spef or "")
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
        if line.startswith("LOOP "):
            print(line)
    verdicts = [line for line in lines if re.match(rf"^LOOP {corner} (PASS|FAIL)$", line)]
    if not verdicts:
        return [f"{corner}: openroad stopped with status {result.returncode} and no verdict (log {log}):"] + lines[-8:]
    if not os.path.isfile(report):
        return [f"{corner}: no report written"]
    sections = [line for line in open(report).read().splitlines() if line.startswith("== ")]
    for section in ("== Setup paths", "== Setup cell chains", "== Hold paths", "== Hold cell chains",
                    "== Worst slack by register", "== Worst setup path"):
        if section not in sections:
            return [f"{corner}: the report {report} has no section '{section[3:]}'"]
    if verdicts[-1] != f"LOOP {corner} PASS" or result.returncode != 0:
        return [f"{corner}: a loop path has no positive slack, see {report}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Slack and cell chain of every accumulator loop path")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--sdc", default="constraints/roraima_vpu.func.sdc", help="functional constraints")
    parser.add_argument("--out", default="build/checks/loop_report", help="report folder")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    problems = []
    if not shutil.which("openroad"):
        problems.append("openroad not found")
    for file in [args.database, args.sdc, SCRIPT, args.spef]:
        if file and not os.path.isfile(file):
            problems.append(f"{file} is missing")
    if not problems:
        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        for corner in CORNERS:
            problems += run_corner(args, corner)

    for problem in problems:
        print(f"LOOP REPORT FAIL: {problem}")
    if problems:
        return 1
    print(f"LOOP REPORT PASS: every loop path has positive slack at {' and '.join(CORNERS)}, reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# loop_report.py    Accumulator loop paths at the slow and fast corners
# ---------------------------------------------------------------------------

import argparse
import os
import sys

from corner_run import CORNERS, run_check, run_corner

SCRIPT = "scripts/loop_report.tcl"
SECTIONS = ("Setup paths", "Setup cell chains", "Hold paths", "Hold cell chains",
            "Worst slack by register", "Worst setup path")


def main():
    parser = argparse.ArgumentParser(description="Slack and cell chain of every accumulator loop path")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--sdc", default="constraints/roraima_vpu.func.sdc", help="functional constraints")
    parser.add_argument("--out", default="build/checks/loop_report", help="report folder")
    args = parser.parse_args()

    def corner_run(corner):
        report = os.path.join(args.out, f"loop_{corner}.txt")
        log = os.path.join(args.out, f"loop_{corner}.log")
        environment = dict(os.environ, LOOP_DATABASE=args.database, LOOP_CORNER=corner, LOOP_REPORT=report,
                           LOOP_SDC=args.sdc, LOOP_SPEF=args.spef or "")
        return run_corner(SCRIPT, "LOOP", corner, environment, report, log, SECTIONS,
                          "a loop path has no positive slack")

    if run_check("LOOP REPORT", SCRIPT, [args.database, args.sdc, args.spef], args.out, corner_run):
        return 1
    print(f"LOOP REPORT PASS: every loop path has positive slack at {' and '.join(CORNERS)}, reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

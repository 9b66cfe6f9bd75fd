#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_skew.py    Port register clock arrival at both corners
# ---------------------------------------------------------------------------

import argparse
import os
import sys

from corner_run import CORNERS, run_check, run_corner

SCRIPT = "scripts/port_skew.tcl"
SECTIONS = ("Port registers",)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew at the port registers of each interface")
    parser.add_argument("database", help="placed or routed database")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--edit", help="OpenROAD Tcl applied to the database as read")
    parser.add_argument("--out", default="build/checks/port_skew", help="report folder")
    args = parser.parse_args()

    def corner_run(corner):
        report = os.path.join(args.out, f"port_skew_{corner}.txt")
        log = os.path.join(args.out, f"port_skew_{corner}.log")
        environment = dict(os.environ, SKEW_DATABASE=args.database, SKEW_CORNER=corner, SKEW_REPORT=report,
                           SKEW_SPEF=args.spef or "", SKEW_EDIT=args.edit or "")
        return run_corner(SCRIPT, "SKEW", corner, environment, report, log, SECTIONS,
                          "an interface could not be measured")

    if run_check("PORT SKEW", SCRIPT, [args.database, args.spef, args.edit], args.out, corner_run):
        return 1
    print(f"PORT SKEW PASS: every interface measured at {' and '.join(CORNERS)}, reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

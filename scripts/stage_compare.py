#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_compare.py    Change of a pin figure between two stages
# ---------------------------------------------------------------------------

import argparse
import sys


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"STAGE COMPARE ERROR: {path}:{number}: unreadable line")
            figures[fields[0]] = float(fields[1])
    if not figures:
        sys.exit(f"STAGE COMPARE ERROR: {path} is empty")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Change of a pin figure from an earlier stage to a later one")
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--below", type=float, help="only pins whose earlier figure is below this")
    args = parser.parse_args()

    earlier = read(args.earlier)
    later = read(args.later)
    pins = [pin for pin in earlier if pin in later and (args.below is None or earlier[pin] < args.below)]
    if not pins:
        sys.exit("STAGE COMPARE ERROR: no pin in both files")
    changes = sorted(later[pin] - earlier[pin] for pin in pins)
    print(f"pins in both: {len(pins)} (earlier only {len(earlier.keys() - later.keys())}, "
          f"later only {len(later.keys() - earlier.keys())})")
    for share in (0.0, 0.001, 0.01, 0.5, 0.99, 0.999, 1.0):
        print(f"change at {100 * share:5.1f}%: {changes[round(share * (len(changes) - 1))]:+8.2f} ps")
    worst = sorted(pins, key=lambda pin: later[pin] - earlier[pin])
    print("most negative changes:")
    for pin in worst[:8]:
        print(f"  {pin:60s} {earlier[pin]:8.1f} {later[pin]:8.1f} {later[pin] - earlier[pin]:+8.1f}")
    print("most positive changes:")
    for pin in worst[-4:]:
        print(f"  {pin:60s} {earlier[pin]:8.1f} {later[pin]:8.1f} {later[pin] - earlier[pin]:+8.1f}")


if __name__ == "__main__":
    main()

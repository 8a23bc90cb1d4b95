#!/usr/bin/env python3
"""Clock arrival at every register of two layouts, compared pin by pin against a bound."""

import argparse
import csv
import sys


def read(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source))
    except OSError as error:
        raise SystemExit(f"clock_compare: ERROR {error}")
    if not rows or rows[0] != ["pin", "slow_late_ns", "fast_early_ns"]:
        raise SystemExit(f"clock_compare: ERROR {path} is not a table of clock arrivals")
    arrivals = {}
    for row in rows[1:]:
        try:
            arrivals[row[0]] = (float(row[1]), float(row[2]))
        except (IndexError, ValueError):
            raise SystemExit(f"clock_compare: ERROR cannot read the row {row} of {path}")
    if not arrivals:
        raise SystemExit(f"clock_compare: ERROR {path} lists no clock pin")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--bound-ns", type=float, default=0.005)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    faults = [f"{pin} only in {args.before}" for pin in sorted(set(before) - set(after))]
    faults += [f"{pin} only in {args.after}" for pin in sorted(set(after) - set(before))]
    worst = (0.0, None, None)
    for pin in sorted(set(before) & set(after)):
        for index, corner in enumerate(("slow", "fast")):
            shift = after[pin][index] - before[pin][index]
            if abs(shift) > abs(worst[0]):
                worst = (shift, pin, corner)
            if abs(shift) > args.bound_ns:
                faults.append(f"{pin} {corner}: {before[pin][index]:.4f} -> {after[pin][index]:.4f} ns")
    for fault in faults[:20]:
        print(f"clock_compare: {fault}")
    shift, pin, corner = worst
    where = f" ({pin}, {corner})" if pin else ""
    print(f"clock_compare: {len(before)} clock pins, largest shift {shift * 1000:+.2f} ps{where}, "
          f"{len(faults)} past {args.bound_ns * 1000:.1f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

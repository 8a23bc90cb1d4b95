#!/usr/bin/env python3
"""Worst setup and hold through the ECO's nets, per mode and corner, against a least slack."""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KINDS = ("setup", "hold")
LINE = re.compile(r"^eco_paths: (\w+) (\w+) (\w+) worst slack through the changed nets (-?\d+\.\d+)$")


def read(paths):
    slacks = {}
    for path in paths:
        try:
            with open(path) as log:
                lines = [line.rstrip("\n") for line in log if line.startswith("eco_paths:")]
        except OSError as error:
            raise SystemExit(f"eco_paths: ERROR {error}")
        for line in lines:
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"eco_paths: ERROR cannot read the line '{line}' of {path}")
            mode, corner, kind, slack = match.groups()
            key = (mode, corner, kind)
            if key in slacks:
                raise SystemExit(f"eco_paths: ERROR {mode} {corner} {kind} is given twice")
            slacks[key] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--least-ns", type=float, default=0.0)
    args = parser.parse_args()

    slacks = read(args.logs)
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                key = (mode, corner, kind)
                if key not in slacks:
                    faults.append(f"no {kind} slack for {mode} at the {corner} corner")
                    continue
                verdict = "met" if slacks[key] >= args.least_ns else "MISSED"
                if verdict != "met":
                    faults.append(f"{mode} {corner} {kind} {slacks[key]:+.3f} ns")
                print(f"eco_paths: {mode:5} {corner:4} {kind:5} {slacks[key]:+8.3f} ns  {verdict}")
    for fault in faults:
        print(f"eco_paths: {fault}")
    print(f"eco_paths: {'PASS' if not faults else 'FAIL'}, {len(faults)} of 8 figures missing or under "
          f"{args.least_ns:+.3f} ns")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

"""Writes the design file of a speed grade from design.json."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"design_grade: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as target:
        json.dump(design, target, indent=1)
        target.write("\n")


if __name__ == "__main__":
    main()

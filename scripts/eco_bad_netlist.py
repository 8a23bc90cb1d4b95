#!/usr/bin/env python3
"""Copy of the 1.3 netlist in which one counter load takes the masked bit next to its own."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", default="eco13_missed_6", help="masked bit whose load is moved")
    parser.add_argument("--to", default="eco13_missed_7", help="masked bit that takes the load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    for name in (args.net, args.to):
        if not re.search(rf"\b{re.escape(name)}\b", text):
            print(f"eco_bad_netlist: no net {name} in {args.netlist}")
            return 2
    # The first connection to the net that is not its driver's output.
    pins = list(re.finditer(rf"\.(\w+)\(\s*{re.escape(args.net)}\s*\)", text))
    loads = [match for match in pins if match.group(1) not in ("Y", "X", "Q")]
    if not loads:
        print(f"eco_bad_netlist: {args.net} has no load")
        return 2
    match = loads[0]
    text = text[:match.start()] + f".{match.group(1)}({args.to})" + text[match.end():]
    Path(args.out).write_text(text)
    print(f"eco_bad_netlist: pin {match.group(1)} moved from {args.net} to {args.to} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

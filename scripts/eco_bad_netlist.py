#!/usr/bin/env python3
"""Copy the ECO netlist with bit 3 of the count read into bit 4 of cfg_rdata."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
statements = text.split(";")
target = re.compile(r"\.X\(\\eco_missed_rdata_d_eco\[4\] \)")
good = r"\u_report.missed_bursts[4] "
bad = r"\u_report.missed_bursts[3] "
changed = 0
for index, statement in enumerate(statements):
    if target.search(statement) and good in statement:
        statements[index] = statement.replace(good, bad)
        changed += 1
if changed != 1:
    sys.exit(f"eco_bad_netlist: found {changed} cells that drive bit 4 of the read data from bit 4 of the count, expected 1")
open(args.out, "w").write(";".join(statements))
print(f"eco_bad_netlist: {args.out} reads bit 3 of the count into bit 4 of cfg_rdata")

#!/usr/bin/env python3
"""Count the cells of a synthesis report: usage count_cells.py cells.rpt"""
import re
import sys


def count(lines):
    totals = {"logic": 0, "buffers": 0, "ties": 0, "registers": 0, "macros": 0,
              "cell_area": 0.0, "macro_area": 0.0}
    for line in lines:
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell == "cells":
            continue
        if cell.startswith("RM_IHPSG13"):
            totals["macros"] += number
            totals["macro_area"] += area
            continue
        totals["cell_area"] += area
        if cell.startswith("sg13g2_buf_"):
            totals["buffers"] += number
        elif cell.startswith("sg13g2_tie"):
            totals["ties"] += number
        else:
            totals["logic"] += number
            if re.match(r"sg13g2_s?df", cell):
                totals["registers"] += number
    return totals


if __name__ == "__main__":
    with open(sys.argv[1]) as report:
        totals = count(report)
    print("stage synth cells {logic} buffers {buffers} ties {ties} registers {registers} "
          "macros {macros} cell_area {cell_area:.0f} macro_area {macro_area:.0f}".format(**totals))

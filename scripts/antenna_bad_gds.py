#!/usr/bin/env python3
"""A GDS that breaks the Metal1 antenna rule: one sg13g2_inv_1 whose input
pin carries a 1 mm Metal1 strip, with no diode and no driver on that net."""
import argparse

import klayout.db as db

METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        raise SystemExit("antenna_bad_gds: no sg13g2_inv_1 in the cell library")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # Input pin A is the Metal1 box (310,1520;625,1850) in nm; the strip
    # runs west from it at y 1560 to 1810, clear of both rails.
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.Box(-1_000_000, 1560, 400, 1810))
    for index in [c.cell_index() for c in layout.each_cell() if c.name not in ("antenna_bad",)]:
        if index != inverter.cell_index() and layout.cell(index).parent_cells() == 0:
            layout.delete_cell(index)
    layout.write(args.out)
    print(f"antenna_bad_gds: {args.out}, sg13g2_inv_1 with a 1,000 x 0.25 um Metal1 strip on A")


if __name__ == "__main__":
    main()

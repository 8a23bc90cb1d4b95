"""Copies a GDS with one rectangle added to the top cell, on a named layer, where that layer has no shape."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_layer_compare import BASE, INTERCONNECT  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="Metal4, Activ and so on, datatype 0")
    parser.add_argument("--top", default="bsync")
    parser.add_argument("--size", type=float, default=2.0, help="edge of the rectangle in um")
    args = parser.parse_args()

    number = {**INTERCONNECT, **BASE}.get(args.layer)
    if number is None:
        sys.exit(f"gds_add_shape: no layer {args.layer} in the kit's table")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_add_shape: no cell {args.top} in {args.gds}")
    layer = layout.layer(number, 0)

    # FREE SPOT
    # Scanned from the middle outwards on a 10 um grid, so that the
    # rectangle's whole area shows in the XOR.
    edge = int(round(args.size / layout.dbu))
    step = int(round(10.0 / layout.dbu))
    extent = top.bbox()
    centre = extent.center()
    for ring in range(max(extent.width(), extent.height()) // step):
        spots = [(dx, dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1) if max(abs(dx), abs(dy)) == ring]
        for dx, dy in spots:
            box = db.Box(centre.x + dx * step, centre.y + dy * step, centre.x + dx * step + edge, centre.y + dy * step + edge)
            if extent.contains(box.p1) and extent.contains(box.p2) and \
                    top.begin_shapes_rec_touching(layer, box).at_end():
                top.shapes(layer).insert(box)
                layout.write(args.out)
                print(f"gds_add_shape: {args.out}, {args.layer} ({number}/0) rectangle {box.to_dtype(layout.dbu)} um")
                return 0
    sys.exit(f"gds_add_shape: no free spot on {args.layer} in {args.top}")


if __name__ == "__main__":
    sys.exit(main())

"""Compares two GDS files layer by layer: the XOR of every layer and datatype under the top cell, flattened."""

import argparse
import csv
import decimal
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# INTERCONNECT
# Every datatype of these GDS layers (drawing, pin, label, text, fill,
# resistor marks) belongs to the interconnect, by the kit's layer table.
INTERCONNECT = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
    "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}

# BASE LAYERS
# The kit's layers below Metal1 and those that no metal mask holds: wells,
# diffusion, poly, contacts, implants, cell and device marks, MIM, passivation.
# A layer in neither list counts as base too.
BASE = {
    "Activ": 1, "BiWind": 3, "GatPoly": 5, "Cont": 6, "nSD": 7, "Passiv": 9, "BasPoly": 13, "pSD": 14,
    "NLDB": 15, "DigiBnd": 16, "RES": 24, "SRAM": 25, "TRANS": 26, "IND": 27, "SalBlock": 28,
    "NWell": 31, "nBuLay": 32, "EmWind": 33, "DeepCo": 35, "MIM": 36, "EdgeSeal": 39, "Substrate": 40,
    "ThickGateOx": 44, "PLDB": 45, "PWell": 46, "IC": 48, "DigiSub": 60, "NoDRC": 62, "TEXT": 63,
    "Recog": 99, "EXTBlock": 111, "PolyRes": 128, "Vmim": 129, "nBuLayCut": 131, "prBoundary": 189,
}

DEFAULT_LYP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class CompareError(Exception):
    pass


def kit_names(path):
    """(layer, datatype) to (name, purpose) from the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer table {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        found = re.fullmatch(r"(\d+)/(\d+)", (properties.findtext("source") or "").strip())
        if found and "." in name:
            names[(int(found.group(1)), int(found.group(2)))] = tuple(name.split(".", 1))
    if len(names) < 100:
        raise CompareError(f"only {len(names)} layers in {path}")
    for layer, number in {**INTERCONNECT, **BASE}.items():
        if (number, 0) not in names or names[(number, 0)][0] != layer:
            raise CompareError(f"{path} does not give {layer} as layer {number}")
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def flat_texts(top, index):
    texts = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def present(layout, top):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            pairs[(info.layer, info.datatype)] = index
    return pairs


SIDES = []


def compare_layer(job):
    pair, (name, purpose), held = job
    store = db.DeepShapeStore()
    regions = []
    texts = []
    for layout, top, layers in SIDES:
        # A layer missing on one side is read from a new empty layer,
        # since a deep region XORs only with another deep one.
        index = layers[pair] if pair in layers else layout.layer()
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(flat_texts(top, index))
    # Areas in database units squared, turned to um2 exactly.
    square = decimal.Decimal(str(SIDES[0][0].dbu)) ** 2
    xor_area = (regions[0] ^ regions[1]).area()
    # Merging takes most of the time; with no XOR the areas are equal.
    areas = [regions[0].area()]
    areas.append(regions[1].area() if xor_area > 0 else areas[0])
    areas = [area * square for area in areas]
    text_changes = len(texts[0] ^ texts[1])
    return {
        "layer": name, "purpose": purpose, "gds": f"{pair[0]}/{pair[1]}",
        "class": "interconnect" if pair[0] in INTERCONNECT.values() else "base",
        "held": "yes" if name in held or f"{name}.{purpose}" in held else "no",
        "shapes_before": regions[0].count(), "shapes_after": regions[1].count(),
        "area_before_um2": f"{areas[0]:.6f}", "area_after_um2": f"{areas[1]:.6f}",
        "texts_before": len(texts[0]), "texts_after": len(texts[1]),
        "xor_area_um2": f"{xor_area * square:.6f}", "text_changes": text_changes,
        "differs": "yes" if xor_area > 0 or text_changes else "no",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="bsync")
    parser.add_argument("--held", nargs="*", default=[], metavar="LAYER",
                        help="layers that must not change: Metal4 for all its datatypes, Metal4.pin for one")
    parser.add_argument("--lyp", default=DEFAULT_LYP, help="the kit's layer properties, for the names")
    parser.add_argument("--report", required=True, help="CSV file")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.monotonic()

    try:
        names = kit_names(args.lyp)
        known = {name for name, _ in names.values()} | {".".join(pair) for pair in names.values()}
        unknown = [name for name in args.held if name not in known]
        if unknown:
            raise CompareError(f"held layers not in the kit's table: {' '.join(unknown)}")
        before, before_top = read_gds(args.before, args.top)
        after, after_top = read_gds(args.after, args.top)
        if before.dbu != after.dbu:
            raise CompareError(f"database units differ: {before.dbu} and {after.dbu}")
    except CompareError as error:
        print(f"gds_layer_compare: ERROR {error}")
        return 2

    print("gds_layer_compare: base layers, which must not change: "
          + " ".join(f"{name} {number}" for name, number in sorted(BASE.items(), key=lambda item: item[1]))
          + ", and any layer in no list")
    print(f"gds_layer_compare: held layers: {' '.join(args.held) or 'none'}")

    sides = [(before, before_top, present(before, before_top)), (after, after_top, present(after, after_top))]
    pairs = sorted(set(sides[0][2]) | set(sides[1][2]))
    held = set(args.held)
    jobs = [(pair, names.get(pair, (f"{pair[0]}/{pair[1]}", "unlisted")), held) for pair in pairs]

    # LAYER BY LAYER
    # One process a layer, forked after both files are read, so that each
    # shares the layouts and the load stays within the given threads.
    global SIDES
    SIDES = sides
    try:
        with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
            rows = pool.map(compare_layer, jobs, chunksize=1)
    except Exception as error:
        print(f"gds_layer_compare: ERROR the compare stopped: {error}")
        return 2

    if not rows:
        print("gds_layer_compare: ERROR no layer under the top cell in either file")
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w", newline="") as report:
        writer = csv.DictWriter(report, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    # SUMMARY
    changed = [row for row in rows if row["differs"] == "yes"]
    failures = [row for row in changed if row["held"] == "yes" or row["class"] == "base"]
    print(f"gds_layer_compare: {args.after} against {args.before}, top {args.top}, {len(rows)} layers, {len(changed)} differ")
    if changed:
        print(f"  {'layer':<20} {'gds':>7}  {'class':<12} {'held':<4} {'xor um2':>12} {'texts':>6}  verdict")
        for row in changed:
            verdict = "FAIL" if row in failures else "allowed"
            print(f"  {row['layer'] + '.' + row['purpose']:<20} {row['gds']:>7}  {row['class']:<12} {row['held']:<4} "
                  f"{row['xor_area_um2']:>12} {row['text_changes']:>6}  {verdict}")
    elapsed = time.monotonic() - started
    print(f"gds_layer_compare: report {args.report}, {elapsed:.0f} s")
    if failures:
        print("gds_layer_compare: FAIL, held or base layers differ: "
              + " ".join(row["layer"] + "." + row["purpose"] for row in failures))
        return 1
    print("gds_layer_compare: PASS, no held or base layer differs")
    return 0

if __name__ == "__main__":
    sys.exit(main())

"""Read the hand-off GDS back with the platform's technology and check it against the kit and the abstract."""

import argparse
import glob
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_layers(technology):
    """(layer, datatype) to name, from the technology's layer properties."""
    path = technology.eff_layer_properties_file()
    if not os.path.isabs(path):
        path = os.path.join(technology.base_path(), path)
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        found = re.match(r"(\d+)/(\d+)", source)
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    return names


def lef_size(path):
    with open(path) as lef:
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
    if not found:
        sys.exit(f"handoff_gds: no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def content_hashes(layout):
    """Cell name to a hash of its shapes, texts and instances, child cells taken by content, not by name."""
    hashes = {}
    layers = [(index, (info.layer, info.datatype)) for index, info in zip(layout.layer_indexes(), layout.layer_infos())]
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        digest = hashlib.sha256()
        for layer, pair in sorted(layers, key=lambda item: item[1]):
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            items = sorted(str(shape.text) if shape.is_text() else str(shape.polygon) for shape in shapes.each())
            digest.update(f"{pair}:{'|'.join(items)};".encode())
        children = sorted(f"{hashes[layout.cell(instance.cell_index).name]} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                          for instance in cell.each_inst())
        digest.update("|".join(children).encode())
        hashes[cell.name] = digest.hexdigest()
    return hashes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, for the outline")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--kit-gds", action="append", required=True, help="the kit's cell and SRAM layouts, or folders of them")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(f"handoff_gds: {text}")

    def fail(text):
        failures.append(text)
        print(f"handoff_gds: FAIL {text}")

    technology = db.Technology()
    technology.load(args.lyt)
    names = kit_layers(technology)
    if len(names) < 50:
        sys.exit(f"handoff_gds: only {len(names)} layers in the technology of {args.lyt}")

    layout = db.Layout()
    layout.read(args.gds, technology.load_layout_options)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_gds: FAIL no cell {args.top} in {args.gds}")
    note(f"top cell {args.top}, {layout.cells()} cells")

    # LAYERS
    # Only the kit's layers, and none of TopMetal2, which is the chip's.
    present = sorted((info.layer, info.datatype) for info in layout.layer_infos()
                     if not top.begin_shapes_rec(layout.layer(info)).at_end())
    unknown = [f"{layer}/{datatype}" for layer, datatype in present if (layer, datatype) not in names]
    if unknown:
        fail(f"layers not in the kit: {' '.join(unknown)}")
    chip_layers = [names[pair] for pair in present if names.get(pair, "").startswith(("TopMetal2", "TopVia2"))]
    if chip_layers:
        fail(f"shapes on the chip's layers: {' '.join(chip_layers)}")
    fill = [names[pair] for pair in present if "filler" in names.get(pair, "").lower()]
    note(f"{len(present)} layers, all the kit's: {' '.join(names.get(pair, '?') for pair in present)}")
    note(f"fill layers: {' '.join(fill) if fill else 'none'}")

    # OUTLINE
    width, height = lef_size(args.lef)
    outline = db.DBox(0, 0, width, height)
    boundary = layout.find_layer(189, 4)
    if boundary is None or top.shapes(boundary).is_empty():
        fail("no prBoundary.boundary shape in the top cell")
    elif top.dbbox_per_layer(boundary) != outline:
        fail(f"prBoundary {top.dbbox_per_layer(boundary)} differs from the abstract's SIZE {outline}")
    if top.dbbox() != outline:
        fail(f"layout extent {top.dbbox()} differs from the abstract's SIZE {outline}")
    note(f"outline {top.dbbox()} equals the abstract's SIZE {width} x {height}")

    # CELL NAMES
    # A cell that bears a kit cell's name must hold that cell's content. The
    # kit's SRAM layouts give some names to cells of different content; such
    # a cell comes in renamed (NAME$1) and is listed, because the chip's GDS
    # merge must not join it by name with the kit's.
    kit = {}
    kit_files = []
    for path in args.kit_gds:
        kit_files += sorted(glob.glob(os.path.join(path, "*.gds"))) if os.path.isdir(path) else [path]
    if len(kit_files) < 2:
        sys.exit(f"handoff_gds: only {len(kit_files)} kit layouts in {' '.join(args.kit_gds)}")
    for path in kit_files:
        kit_layout = db.Layout()
        kit_layout.read(path)
        if kit_layout.dbu != layout.dbu:
            fail(f"{path} has a database unit of {kit_layout.dbu}, the block {layout.dbu}")
        for name, digest in content_hashes(kit_layout).items():
            kit.setdefault(name, {}).setdefault(digest, []).append(os.path.basename(path))
    own = []
    renamed = []
    shared = []
    for name, digest in content_hashes(layout).items():
        if name == args.top:
            continue
        base = re.sub(r"\$\d+$", "", name)
        if name in kit:
            if digest not in kit[name]:
                fail(f"cell {name} differs from every kit cell of that name ({' '.join(sorted({path for paths in kit[name].values() for path in paths}))})")
            elif len(kit[name]) > 1:
                shared.append(name)
        elif base in kit and digest in kit[base]:
            renamed.append(name)
        else:
            own.append(name)
    note(f"{len(own)} cells of the block's own, none named like a kit cell: {' '.join(sorted(own)[:4])} ...")
    note(f"{len(shared)} kit cells whose name the kit also gives to other content: {' '.join(sorted(shared))}")
    note(f"{len(renamed)} kit cells renamed for that reason: {' '.join(sorted(renamed))}")

    with open(args.report, "w") as report:
        report.write(f"Read-back of {args.gds} with {args.lyt}, against {args.lef} and {len(kit_files)} kit layouts\n")
        report.write("\n".join(lines) + "\n")
        report.writelines(f"FAIL {failure}\n" for failure in failures)
    if failures:
        sys.exit(1)
    print("handoff_gds: passed")


if __name__ == "__main__":
    main()

"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The map file is given by full path, because the technology's own LEF
    # and map paths would count from the DEF's folder.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # CELL LAYOUTS
    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no top cell {args.top} in {args.def_file}")

    # Every placed master must come from a drawn layout, not a LEF abstract.
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"def2gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

    # Cells that nothing places are left out of the stream.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"def2gds: {args.out} top {args.top}, {len(masters)} masters, {layout.cells()} cells")


if __name__ == "__main__":
    main()

"""Broken copies of the hand-off views, which every read-back check must refuse."""

import argparse
import os
import re
import sys

import klayout.db as db

from handoff_bound import pin_blocks, shift_tables, timing_groups


def lowered_setup(text, path, shift):
    """The view with the setup constraints of dec_valid lowered by shift."""
    pin = [block for block in pin_blocks(text, path) if block[2] == "dec_valid"]
    if len(pin) != 1:
        sys.exit(f"handoff_bad_views: no pin dec_valid in {path}")
    start, end, _ = pin[0]
    block = text[start:end]
    setup = [group for group in timing_groups(block) if group[3] == "setup_rising"]
    if len(setup) != 1:
        sys.exit(f"handoff_bad_views: no single setup arc of dec_valid in {path}")
    group_start, group_end = setup[0][:2]
    lowered, count = shift_tables(block[group_start:group_end], ("rise_constraint", "fall_constraint"), -shift)
    if count != 2:
        sys.exit(f"handoff_bad_views: no rise and fall constraint in the setup arc of dec_valid in {path}")
    return text[:start] + block[:group_start] + lowered + block[group_end:] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's SDC, to which a multicycle on a loop is added")
    parser.add_argument("--as-written", required=True, help="the slow view as written, before its margins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def source(name):
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_bad_views: no {path}; run make handoff first")
        return path

    def target(name):
        return os.path.join(args.out, name)

    with open(source("bsync.lef")) as lef:
        text = lef.read()

    # LEF cut in half
    with open(target("bsync_truncated.lef"), "w") as out:
        out.write(text[: len(text) // 2])

    # LEF with dec_valid on Metal2 instead of the DEF's layer
    pin = re.search(r"^  PIN dec_valid\n.*?^  END dec_valid\n", text, re.S | re.M)
    if not pin or "LAYER Metal3 ;" not in pin.group(0):
        sys.exit("handoff_bad_views: no pin dec_valid on Metal3 in the abstract")
    moved = pin.group(0).replace("LAYER Metal3 ;", "LAYER Metal2 ;")
    with open(target("bsync_pin_layer.lef"), "w") as out:
        out.write(text[: pin.start()] + moved + text[pin.end():])

    # Liberty without the pin dec_valid
    with open(source("bsync_slow.lib")) as liberty:
        text = liberty.read()
    pin = re.search(r'^    pin\("dec_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
    if not pin:
        sys.exit("handoff_bad_views: no pin dec_valid in the slow view")
    with open(target("bsync_slow_no_port.lib"), "w") as out:
        out.write(text[: pin.start()] + text[pin.end():])

    # Liberty whose setup constraint of dec_valid is 0.05 ns lower
    with open(target("bsync_slow_optimistic.lib"), "w") as out:
        out.write(lowered_setup(text, source("bsync_slow.lib"), 0.05))

    # The view as written, again without clk_core's setup uncertainty, as
    # it would come out if the uncertainty were in the setup arc of dec_valid
    with open(args.as_written) as liberty:
        written = liberty.read()
    with open(target("bsync_slow_no_uncertainty.lib"), "w") as out:
        out.write(lowered_setup(written, args.as_written, 0.21))

    # GDS with a kit cell that holds one more Metal1 shape
    layout = db.Layout()
    layout.read(source("bsync.gds"))
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        sys.exit("handoff_bad_views: no sg13g2_inv_1 in the GDS")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 200, 200))
    layout.write(target("bsync_changed_cell.gds"))

    # Constraints with a multicycle on the NCO phase loop
    with open(args.sdc) as sdc, open(target("func_multicycle.sdc"), "w") as out:
        out.write(sdc.read() + "set_multicycle_path 2 -setup -to [get_cells u_nco.phase_q*]\n")
    print(f"handoff_bad_views: seven broken inputs in {args.out}")


if __name__ == "__main__":
    main()

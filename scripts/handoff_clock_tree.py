"""Timing view whose clock tree paths give the flat block's mean register arrival at the clock port's transition."""

import argparse
import bisect
import re
import sys

from handoff_bound import pin_blocks, timing_groups
from handoff_views import read_clocks

TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")


def templates(text):
    """Index of every one-dimensional table template over the input transition."""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{\n(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        index = re.search(r'index_1\("([^"]+)"\);', body)
        if variables == ["input_net_transition"] and index:
            found[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    return found


def value_at(index, values, transition):
    """The table's value at the transition, linear between its points."""
    if not index[0] <= transition <= index[-1]:
        raise ValueError(f"transition {transition} outside {index[0]} to {index[-1]}")
    at = min(max(bisect.bisect_left(index, transition), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (transition - low) / (high - low)


def move_tables(group, index_of, mean, transition, where):
    """The group with each delay table shifted to read the mean at the transition, and the shifts."""
    shifts = []

    def move(match):
        template, numbers = match.group(2), match.group(3)
        if template not in index_of:
            sys.exit(f"handoff_clock_tree: {where}: table {template} is not over the input transition")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != len(index_of[template]):
            sys.exit(f"handoff_clock_tree: {where}: {len(values)} values for {len(index_of[template])} points")
        try:
            shift = mean - value_at(index_of[template], values, transition)
        except ValueError as error:
            sys.exit(f"handoff_clock_tree: {where}: {error}")
        shifts.append(shift)
        return match.group(1) + ",".join(f"{value + shift:.5f}" for value in values) + match.group(4)

    moved, count = re.subn(r'((?:cell_rise|cell_fall)\((\w+)\) \{\n\s*values\(")([^"]+)("\);)', move, group)
    if count != 2:
        sys.exit(f"handoff_clock_tree: {where}: {count} delay tables, not a rise and a fall")
    return moved, shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view-lib", required=True, help="the view as written from the layout")
    parser.add_argument("--clocks", required=True, help="clock arrivals of the flat block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.view_lib) as liberty:
        text = liberty.read()
    clocks = read_clocks(args.clocks, "handoff_clock_tree")
    index_of = templates(text)
    pieces = []
    last = 0
    lines = []
    for start, end, name in pin_blocks(text, args.view_lib):
        if name not in clocks:
            continue
        mean, _, _, transition = clocks[name]
        block = text[start:end]
        out = []
        at = 0
        kinds = []
        for group_start, group_end, _, kind, _ in timing_groups(block):
            if kind not in TREE_PATHS:
                continue
            where = f"{kind} of {name} in {args.view_lib}"
            group, shifts = move_tables(block[group_start:group_end], index_of, mean, transition, where)
            out.append(block[at:group_start] + group)
            at = group_end
            kinds.append(kind)
            lines.append(f"handoff_clock_tree: {name} {kind} {mean:.3f} ns at {transition:.3f} ns, "
                         f"moved {min(shifts):+.3f} to {max(shifts):+.3f} ns")
        if sorted(kinds) != sorted(TREE_PATHS):
            sys.exit(f"handoff_clock_tree: {name} has {len(kinds)} clock tree paths in {args.view_lib}, not a min and a max")
        out.append(block[at:])
        pieces.append(text[last:start] + "".join(out))
        last = end
        del clocks[name]
    if clocks:
        sys.exit(f"handoff_clock_tree: no clock pin {' '.join(sorted(clocks))} in {args.view_lib}")
    pieces.append(text[last:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print("\n".join(lines))


if __name__ == "__main__":
    main()

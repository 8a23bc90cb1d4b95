"""Timing view with the margin that makes its port slacks bound those of the flat block."""

import argparse
import math
import re
import sys

from handoff_views import read_slacks

CHECKS = ("setup", "hold")
STEP = 0.01  # ns, margins are rounded up to this


def pin_blocks(text, path):
    """(start, end, name) of every pin group of the cell."""
    blocks = [(match.start(), match.end(), match.group(1))
              for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', text, re.S | re.M)]
    if not blocks:
        sys.exit(f"handoff_bound: no pins in {path}")
    return blocks


def timing_groups(block):
    """(start, end, related pin, timing type, early) of every timing group of a pin."""
    groups = []
    for match in re.finditer(r"^      timing\(\) \{\n(.*?)^      \}\n", block, re.S | re.M):
        body = match.group(1)
        related = re.search(r'^\s*related_pin : "([^"]+)";', body, re.M)
        kind = re.search(r"^\s*timing_type : (\w+);", body, re.M)
        if not kind:
            continue
        groups.append((match.start(), match.end(), related.group(1) if related else None, kind.group(1),
                       "sdf_cond" in body))
    return groups


def shift_tables(group, tables, margin):
    """The timing group with margin added to every value of the named tables."""
    def shift_values(match):
        numbers = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + margin:.5f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    def shift_table(match):
        return re.sub(r'(values\()(.*?)(\);)', shift_values, match.group(0), flags=re.S)

    pattern = rf"^\s*({'|'.join(tables)})\([\w]+\) \{{\n.*?^\s*\}}\n"
    shifted, count = re.subn(pattern, shift_table, group, flags=re.S | re.M)
    return shifted, count


def port_clocks(text, path):
    """Clock of the setup check or the clock-to-output arc of every port bit."""
    clocks = {}
    for start, end, name in pin_blocks(text, path):
        related = {group[2] for group in timing_groups(text[start:end])
                   if group[3] in ("setup_rising", "hold_rising", "rising_edge") and group[2]}
        if len(related) > 1:
            sys.exit(f"handoff_bound: {name} has arcs to {' and '.join(sorted(related))} in {path}")
        if related:
            clocks[name] = related.pop()
    return clocks


def group_of(port, direction, clock):
    return (clock, direction, port)


def margins(ports, clocks, readings, guard):
    """Margin of each port bit and check: its worst view minus block over every reading, with the guard, rounded up."""
    worst = {}
    for label, view, block in readings:
        for port, direction in ports.items():
            if port not in clocks:
                continue
            key = group_of(port, direction, clocks[port])
            for side, check in enumerate(CHECKS):
                if block[port][side] is None:
                    continue
                if view[port][side] is None:
                    sys.exit(f"handoff_bound: {label} times no {check} of {port}, which the block times")
                difference = view[port][side] - block[port][side]
                if (key, check) not in worst or difference > worst[(key, check)][0]:
                    worst[(key, check)] = (difference, port, label)
    return {item: (max(0.0, math.ceil(round((difference + guard) / STEP, 6)) * STEP), difference, port, label)
            for item, (difference, port, label) in worst.items()}


def bound_view(text, path, ports, clocks, margin_of):
    """The view with each margin folded into its group's arcs."""
    pieces = []
    last = 0
    shifted = 0
    for start, end, name in pin_blocks(text, path):
        if name not in clocks or name not in ports:
            continue
        key = group_of(name, ports[name], clocks[name])
        block = text[start:end]
        out = []
        at = 0
        for group_start, group_end, related, kind, early in timing_groups(block):
            group = block[group_start:group_end]
            if kind == "setup_rising" and (key, "setup") in margin_of:
                group, count = shift_tables(group, ("rise_constraint", "fall_constraint"), margin_of[(key, "setup")])
            elif kind == "hold_rising" and (key, "hold") in margin_of:
                group, count = shift_tables(group, ("rise_constraint", "fall_constraint"), margin_of[(key, "hold")])
            elif kind == "rising_edge" and not early and (key, "setup") in margin_of:
                group, count = shift_tables(group, ("cell_rise", "cell_fall"), margin_of[(key, "setup")])
            elif kind == "rising_edge" and early and (key, "hold") in margin_of:
                group, count = shift_tables(group, ("cell_rise", "cell_fall"), -margin_of[(key, "hold")])
            else:
                continue
            if count == 0:
                sys.exit(f"handoff_bound: no table in a {kind} arc of {name} in {path}")
            shifted += count
            out.append(block[at:group_start] + group)
            at = group_end
        out.append(block[at:])
        pieces.append(text[last:start] + "".join(out))
        last = end
    pieces.append(text[last:])
    return "".join(pieces), shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--view-lib", required=True, help="the view with its clock tree paths at the mean arrival")
    parser.add_argument("--compare", nargs=4, action="append", required=True, metavar=("COLUMN", "LABEL", "VIEW", "BLOCK"),
                        help="port slacks of the view in one reading and of the flat block under the same constraints")
    parser.add_argument("--guard", type=float, required=True, help="ns kept beyond the worst difference")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margins", required=True, help="table of the margins")
    parser.add_argument("--out", required=True, help="the bounded view")
    args = parser.parse_args()

    with open(args.ports) as lines:
        ports = dict(line.split()[:2] for line in lines if line.strip())
    with open(args.view_lib) as liberty:
        text = liberty.read()
    if not re.match(r"(/\*.*?\*/\s*)?library \(", text, re.S):
        sys.exit(f"handoff_bound: {args.view_lib} is no Liberty view")
    clocks = port_clocks(text, args.view_lib)
    readings = [(f"{column}, {label}", read_slacks(view, ports), read_slacks(block, ports))
                for column, label, view, block in args.compare]

    timed = {port for _, _, block in readings for port in ports if any(value is not None for value in block[port])}
    unclocked = sorted(timed - set(clocks))
    if unclocked:
        sys.exit(f"handoff_bound: {len(unclocked)} timed ports have no arc in {args.view_lib}: {' '.join(unclocked[:10])}")

    found = margins(ports, clocks, readings, args.guard)
    margin_of = {item: values[0] for item, values in found.items()}
    bounded, shifted = bound_view(text, args.view_lib, ports, clocks, margin_of)
    with open(args.out, "w") as out:
        out.write(bounded)

    lines = [f"Margins of the {args.corner} view (ns): the worst view minus block of each port bit over every reading,",
             f"with {args.guard:.3f} ns of guard, rounded up to {STEP:.2f} ns. A setup margin is added to the setup",
             "constraints and to the late clock-to-output arcs, a hold margin to the hold constraints and taken from",
             "the early clock-to-output arcs. The readings derate no arc of the view.", "",
             f"Readings: {'; '.join(label for label, _, _ in readings)}.", "",
             f"{'clock':<9} {'dir':<7} {'port':<22} {'check':<6} {'worst':>7}  {'reading':<40} {'margin':>6}"]
    for (key, check), (margin, difference, port, label) in sorted(found.items(), key=lambda item: (item[0][0][0], item[0][0][1], list(ports).index(item[0][0][2]), item[0][1])):
        clock, direction, _ = key
        lines.append(f"{clock:<9} {direction:<7} {port:<22} {check:<6} {difference:>+7.3f}  {label:<40} {margin:>6.2f}")
    lines.append(f"\n{shifted} tables shifted in {args.out}")
    with open(args.margins, "w") as out:
        out.write("\n".join(lines) + "\n")
    largest = max(found.items(), key=lambda item: item[1][0])
    data = [values[0] for (key, _), values in found.items() if not key[2].startswith("rst_")]
    print(f"handoff_bound: {args.corner}, {len(found)} margins, {min(data):.2f} to {max(data):.2f} ns at the data and scan ports, "
          f"largest {largest[1][0]:.2f} ns ({largest[0][1]} of {largest[0][0][2]}), {shifted} tables shifted")


if __name__ == "__main__":
    main()

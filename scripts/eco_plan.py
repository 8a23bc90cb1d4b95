#!/usr/bin/env python3
"""Cells by kind that the patched RTL's synthesis adds against the 1.0 synthesis."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+|\d+'[bh][0-9a-fA-F]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class Netlist:
    def __init__(self, path):
        self.kind = {}
        self.inputs = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(open(path).read()):
            name = name.strip().lstrip("\\")
            self.kind[name] = master
            self.inputs[name] = []
            for pin, net in PIN.findall(pins):
                net = net.strip().lstrip("\\")
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = name
                else:
                    self.inputs[name].append((pin, net))
        if not self.kind:
            raise ValueError(f"{path}: no cells read")

    def is_boundary(self, name):
        kind = self.kind[name]
        return "df" in kind or kind.startswith("RM_")

    def flops_of(self, register):
        """Flops whose instance name starts with the register's name and a bit index."""
        found = [name for name in self.kind if self.is_boundary(name) and re.match(re.escape(register) + r"\[\d+\]\$", name)]
        return sorted(found)

    def cone(self, name, pins=("D",)):
        """Combinational cells behind the given pins of a flop, up to flops, macros and ports."""
        seen = set()
        nets = [net for pin, net in self.inputs[name] if pin in pins]
        while nets:
            net = nets.pop()
            cell = self.driver.get(net)
            if cell is None or cell in seen or self.is_boundary(cell):
                continue
            seen.add(cell)
            nets.extend(net for pin, net in self.inputs[cell])
        return seen


def count(netlist, cells):
    return collections.Counter(netlist.kind[cell] for cell in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--after", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--new-register", action="append", required=True, help="register that only the patch has")
    parser.add_argument("--changed-register", action="append", required=True, help="register whose next state changes")
    args = parser.parse_args()

    try:
        before = Netlist(args.before)
        after = Netlist(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_plan: {error}")

    added_flops = [flop for register in args.new_register for flop in after.flops_of(register)]
    if not added_flops or any(flop in before.kind for flop in added_flops):
        sys.exit("eco_plan: the new registers are missing from the patched netlist or present in 1.0")
    new_cone = set().union(*(after.cone(flop) for flop in added_flops))
    changed = [flop for register in args.changed_register for flop in after.flops_of(register)]
    if not changed or any(flop not in before.kind for flop in changed):
        sys.exit("eco_plan: a changed register is missing from one of the netlists")
    cone_before = set().union(*(before.cone(flop) for flop in changed))
    cone_after = set().union(*(after.cone(flop) for flop in changed)) - new_cone

    rows = [
        ("new registers", count(after, added_flops)),
        ("their next-state logic", count(after, new_cone)),
        ("read cone, 1.0", count(before, cone_before)),
        ("read cone, patched", count(after, cone_after)),
        ("whole netlist, 1.0", collections.Counter(before.kind.values())),
        ("whole netlist, patched", collections.Counter(after.kind.values())),
    ]
    for label, counter in rows:
        kinds = ", ".join(f"{kind.removeprefix('sg13g2_')} {n}" for kind, n in sorted(counter.items(), key=lambda item: -item[1])[:12])
        print(f"{label:24s} {sum(counter.values()):6d}  {kinds}")
    whole = collections.Counter(after.kind.values())
    whole.subtract(before.kind.values())
    moved = {kind: n for kind, n in whole.items() if n}
    print(f"{'whole netlist, change':24s} {sum(moved.values()):+6d}  " +
          ", ".join(f"{kind.removeprefix('sg13g2_')} {n:+d}" for kind, n in sorted(moved.items(), key=lambda item: -abs(item[1]))[:12]))


if __name__ == "__main__":
    main()

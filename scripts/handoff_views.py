"""Worst port slacks of the timing views against those of the flat block, by port group."""

import argparse
import re
import sys

GROUPS = ("dec", "eq", "fft", "mac", "scan", "rst")


def read_slacks(path, ports):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                sys.exit(f"handoff_views: {path}:{number}: cannot read '{line.strip()}'")
            try:
                slacks[words[0]] = tuple(None if word == "none" else float(word) for word in words[2:])
            except ValueError:
                sys.exit(f"handoff_views: {path}:{number}: cannot read '{line.strip()}'")
    missing = [port for port in ports if port not in slacks]
    if missing:
        sys.exit(f"handoff_views: {path} lacks {len(missing)} ports: {' '.join(missing[:10])}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--block", required=True, help="port slacks of the flat block")
    parser.add_argument("--clocks", required=True, help="mean clock arrival of the flat block")
    parser.add_argument("--view", action="append", required=True, help="READER=FILE, port slacks of the view read by READER")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.ports) as lines:
        ports = dict(line.split() for line in lines if line.strip())
    block = read_slacks(args.block, ports)
    views = []
    for item in args.view:
        reader, _, path = item.partition("=")
        views.append((reader, read_slacks(path, ports)))
    with open(args.clocks) as lines:
        clocks = dict(line.split() for line in lines if line.strip())

    # A port bit that the block times must have an arc in every view.
    failures = []
    extra = []
    for reader, slacks in views:
        for port in ports:
            for check, side in (("setup", 0), ("hold", 1)):
                if block[port][side] is not None and slacks[port][side] is None:
                    failures.append(f"{reader}: no {check} arc of {port}")
                if block[port][side] is None and slacks[port][side] is not None:
                    extra.append(f"{reader}: {check} of {port}")

    rows = {}
    for port, direction in ports.items():
        group = port.split("_")[0]
        if group in GROUPS:
            rows.setdefault((GROUPS.index(group), group, direction), []).append(port)

    lines = [f"Port slacks at the {args.corner} corner (ns): the flat block with its SPEF against the view in a wrapper, "
             "both under constraints/func.sdc. Difference is view minus block, at the group's worst bit and the range over its bits.",
             f"Mean clock arrival at the block's registers: {', '.join(f'{clock} {value} ns' for clock, value in clocks.items())}.", ""]
    for check, side in (("setup", 0), ("hold", 1)):
        header = f"{'group':<6} {'dir':<4} {'bits':>4} {'block':>7}"
        for reader, _ in views:
            header += f" | {reader:>12} {'diff':>7} {'range':>15}"
        lines += [f"{check.capitalize()}", header, "-" * len(header)]
        for (_, group, direction), members in sorted(rows.items()):
            timed = [port for port in members if block[port][side] is not None]
            if not timed:
                continue
            worst = min(block[port][side] for port in timed)
            line = f"{group + '_*':<6} {direction[:3]:<4} {len(timed):>4} {worst:>7.3f}"
            for reader, slacks in views:
                values = [slacks[port][side] for port in timed if slacks[port][side] is not None]
                if len(values) < len(timed):
                    line += f" | {'missing':>12} {'':>7} {'':>15}"
                    continue
                differences = [slacks[port][side] - block[port][side] for port in timed]
                view_worst = min(values)
                line += f" | {view_worst:>12.3f} {view_worst - worst:>+7.3f} {min(differences):>+7.3f}..{max(differences):<+7.3f}"
            lines.append(line)
        lines.append("")
    if extra:
        lines.append(f"Timed in a view only: {', '.join(extra)}")
    lines += [f"FAIL {failure}" for failure in failures]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for check, side in (("setup", 0), ("hold", 1)):
        for reader, slacks in views:
            differences = [slacks[port][side] - block[port][side] for port in ports
                           if block[port][side] is not None and slacks[port][side] is not None and not port.startswith("rst_")]
            print(f"handoff_views: {args.corner} {check}, {reader}: view minus block {min(differences):+.3f} to {max(differences):+.3f} ns"
                  " over the data and scan ports")
    if failures:
        print(f"handoff_views: FAIL {len(failures)} arcs missing, first {failures[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()

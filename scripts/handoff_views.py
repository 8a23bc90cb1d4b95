"""Worst port slacks of the timing views against those of the flat block, by port group."""

import argparse
import sys

GROUPS = ("dec", "eq", "fft", "mac", "scan", "rst")
CHECKS = (("setup", 0), ("hold", 1))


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


def read_clocks(path, program="handoff_views"):
    """{clock: (mean arrival, reference early, reference late, port transition)} of the flat block."""
    clocks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if len(words) != 5:
                    raise ValueError
                clocks[words[0]] = tuple(float(word) for word in words[1:])
            except ValueError:
                sys.exit(f"{program}: {path}:{number}: cannot read '{line.strip()}'")
    if not clocks:
        sys.exit(f"{program}: {path} names no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--clocks", required=True, help="clock arrivals of the flat block")
    parser.add_argument("--compare", nargs=4, action="append", required=True, metavar=("COLUMN", "LABEL", "VIEW", "BLOCK"),
                        help="port slacks of the view in one reading and of the flat block under the same constraints; "
                             "readings of one COLUMN share a column of the report")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bound", type=float, help="ns that a view may read above the block at any timed bit")
    parser.add_argument("--pessimism", type=float, help="ns that a view may read below the block at a data or scan bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.pessimism is not None and args.bound is None:
        parser.error("--pessimism needs --bound")

    with open(args.ports) as lines:
        ports = dict(line.split() for line in lines if line.strip())
    clocks = read_clocks(args.clocks)
    readings = [(column, label, read_slacks(view, ports), read_slacks(block, ports))
                for column, label, view, block in args.compare]
    columns = list(dict.fromkeys(column for column, _, _, _ in readings))

    # A port bit that the block times must have an arc in every view.
    failures = []
    extra = set()
    for column, label, view, block in readings:
        for port in ports:
            for check, side in CHECKS:
                if block[port][side] is not None and view[port][side] is None:
                    failures.append(f"{column}, {label}: no {check} arc of {port}")
                if block[port][side] is None and view[port][side] is not None:
                    extra.add(f"{check} of {port}")

    # BOUND
    # Every timed bit at setup and hold. The reset bits are held to the
    # bound but not to the pessimism, since their view arcs are recovery
    # checks against the block's one-period bound.
    bound_failures = []
    if args.bound is not None:
        for column, label, view, block in readings:
            for port in ports:
                for check, side in CHECKS:
                    if block[port][side] is None or view[port][side] is None:
                        continue
                    difference = view[port][side] - block[port][side]
                    values = f"(view {view[port][side]:.3f}, block {block[port][side]:.3f}, {column}, {label})"
                    if difference > args.bound + 1e-9:
                        bound_failures.append(f"{check} of {port} {difference:+.3f} ns, optimistic beyond {args.bound:.3f} {values}")
                    elif args.pessimism is not None and difference < -args.pessimism - 1e-9 and not port.startswith("rst_"):
                        bound_failures.append(f"{check} of {port} {difference:+.3f} ns, more pessimistic than "
                                              f"{args.pessimism:.3f} {values}")
    failures += bound_failures

    rows = {}
    for port, direction in ports.items():
        group = port.split("_")[0]
        if group in GROUPS:
            rows.setdefault((GROUPS.index(group), group, direction), []).append(port)

    lines = [f"Port slacks at the {args.corner} corner (ns): each view in a wrapper against the flat block with its SPEF, "
             "under the same constraints. Each column covers both readers and both drive conditions of its grade and "
             "clock mode, and gives view minus block over the group's bits.",
             "Flat block, mean clock arrival at the registers and the reference register's early and late arrival: "
             + ", ".join(f"{clock} {mean:.3f} ({early:.3f}, {late:.3f})" for clock, (mean, early, late, _) in clocks.items()) + ".",
             f"Readings: {'; '.join(f'{column}, {label}' for column, label, _, _ in readings)}."]
    if args.bound is not None:
        limit = f", nor more than {args.pessimism:.3f} ns below it at a data or scan bit" if args.pessimism is not None else ""
        lines.append(f"Bound: no timed bit may read more than {args.bound:.3f} ns above the block{limit}.")
    lines.append("")
    for check, side in CHECKS:
        header = f"{'group':<6} {'dir':<4} {'bits':>4} {'block':>7}" + "".join(f" | {column:>22}" for column in columns)
        lines += [check.capitalize(), header, "-" * len(header)]
        for (_, group, direction), members in sorted(rows.items()):
            timed = [port for port in members if any(block[port][side] is not None for _, _, _, block in readings)]
            if not timed:
                continue
            worst = min(block[port][side] for _, _, _, block in readings[:1] for port in timed if block[port][side] is not None)
            line = f"{group + '_*':<6} {direction[:3]:<4} {len(timed):>4} {worst:>7.3f}"
            for name in columns:
                differences = [view[port][side] - block[port][side] for column, _, view, block in readings if column == name
                               for port in timed if block[port][side] is not None and view[port][side] is not None]
                line += f" | {min(differences):>+10.3f}..{max(differences):<+10.3f}" if differences else f" | {'missing':>22}"
            lines.append(line)
        lines.append("")
    if extra:
        lines.append(f"Timed in a view only: {', '.join(sorted(extra))}")
    lines += [f"FAIL {failure}" for failure in failures]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    for name in columns:
        for check, side in CHECKS:
            differences = [view[port][side] - block[port][side] for column, _, view, block in readings if column == name
                           for port in ports if block[port][side] is not None and view[port][side] is not None
                           and not port.startswith("rst_")]
            print(f"handoff_views: {args.corner} {name} {check}: view minus block {min(differences):+.3f} to "
                  f"{max(differences):+.3f} ns over the data and scan ports")
    if bound_failures:
        print(f"handoff_views: FAIL {len(bound_failures)} checks out of bound, first {bound_failures[0]}")
    if len(failures) > len(bound_failures):
        print(f"handoff_views: FAIL {len(failures) - len(bound_failures)} arcs missing, first {failures[0]}")
    if failures:
        sys.exit(1)
    if args.bound is not None:
        print(f"handoff_views: {args.corner} bound holds over {len(readings)} readings")


if __name__ == "__main__":
    main()

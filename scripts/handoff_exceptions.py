"""Exceptions, case analysis and clock uncertainty of the constraints, and what leaving each out changes in the view and in the flat block."""

import argparse
import os
import re
import sys

COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
            "set_disable_timing", "set_case_analysis")
OUTSIDE = ("set_clock_uncertainty",)  # the chip applies its own, so no arc may hold it


def constraint_lines(paths):
    """(file:line, text) of every exception, case analysis or clock uncertainty in the files."""
    found = []
    for path in paths:
        with open(path) as sdc:
            for number, line in enumerate(sdc, 1):
                if line.split() and line.split()[0] in COMMANDS + OUTSIDE:
                    found.append((f"{os.path.basename(path)}:{number}", line.strip()))
    return found


def read_by_mode(mode_sdc):
    """The constraint files that a mode's SDC reads: itself and those it sources, at any depth."""
    files = [mode_sdc]
    with open(mode_sdc) as sdc:
        for line in sdc:
            found = re.match(r"\s*source\s+(constraints/\S+)", line)
            if found and found.group(1) not in files:
                files += [path for path in read_by_mode(found.group(1)) if path not in files]
    return files


def pin_groups(path):
    """Pin name to the text of its group, with table templates written out, so that renumbered templates compare equal."""
    with open(path) as liberty:
        text = liberty.read()
    templates = {name: " ".join(body.split()) for name, body in
                 re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", text)}
    if "cell" not in text or not templates:
        sys.exit(f"handoff_exceptions: {path} is no Liberty view")
    pins = {}
    name = None
    depth = 0
    body = []
    for line in text.splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if name is None and found:
            name = found.group(1)
            depth = 0
            body = []
        if name is not None:
            body.append(re.sub(r"\((template_\d+)\)", lambda match: f"({templates.get(match.group(1), match.group(1))})", line.strip()))
            depth += line.count("{") - line.count("}")
            if depth == 0:
                pins[name] = "\n".join(body)
                name = None
    if not pins:
        sys.exit(f"handoff_exceptions: no pins in {path}")
    return pins


def port_slacks(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"handoff_exceptions: cannot read '{line.strip()}' in {path}")
            slacks[words[0]] = tuple(words[2:])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="file:line of each line that the views' mode reads")
    listing.add_argument("--mode-sdc", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--mode-sdc", required=True)
    compare.add_argument("--sdc", nargs="+", required=True, help="every constraint file")
    compare.add_argument("--handoff", required=True, help="folder of the views")
    compare.add_argument("--checks", required=True, help="folder of the block's port slacks and the exceptions/ runs")
    compare.add_argument("--corner", action="append", required=True)
    compare.add_argument("--out", required=True)
    args = parser.parse_args()

    read = read_by_mode(args.mode_sdc)
    if args.command == "list":
        for where, _ in constraint_lines(read):
            print(where)
        return

    checks = args.checks
    lines = [f"Each exception, case analysis and clock uncertainty that {args.mode_sdc} reads is left out in turn. The view is",
             "written again and compared pin by pin with the hand-off view; the flat block is timed at every port bit again.",
             "A line whose absence leaves the view unchanged is not in the view. Where it still changes the",
             "block's port slacks, the view misses a port arc's constraint. A clock uncertainty must be in no arc",
             "of a data or reset pin, since the chip applies its own.", ""]
    affected = []
    inside = []
    for corner in args.corner:
        view = pin_groups(os.path.join(args.handoff, f"bsync_{corner}.lib"))
        block = port_slacks(os.path.join(checks, f"flat_{corner}.ports"))
        lines += [f"{corner.capitalize()} corner", ""]
        for where, text in constraint_lines(read):
            name = f"{corner}_{where.replace(':', '_').replace('.', '_')}"
            dropped_view = pin_groups(os.path.join(checks, "exceptions", f"{name}.lib"))
            dropped_block = port_slacks(os.path.join(checks, "exceptions", f"{name}.ports"))
            pins = sorted(pin for pin in set(view) | set(dropped_view) if view.get(pin) != dropped_view.get(pin))
            ports = []
            for port, slacks in block.items():
                if port not in dropped_block:
                    sys.exit(f"handoff_exceptions: {name}.ports lacks {port}")
                for check, before, after in zip(("setup", "hold"), slacks, dropped_block[port]):
                    if before != after:
                        ports.append(f"{port} {check} {before} -> {after}")
            in_view = "yes" if pins else "no"
            lines += [f"{where}  {text}",
                      f"    in the view: {in_view}" + (f" (pins {' '.join(pins[:8])}{' ...' if len(pins) > 8 else ''})" if pins else ""),
                      f"    block port slacks without it: {'; '.join(ports[:6]) + (' ...' if len(ports) > 6 else '') if ports else 'unchanged'}"]
            if text.split()[0] in OUTSIDE:
                # The clock pins' minimum period keeps the block's own uncertainty, as its internal paths were closed with it.
                arcs = [pin for pin in pins if "clock : true;" not in view.get(pin, dropped_view.get(pin, ""))]
                lines.append(f"    port arcs affected: {'FAIL, ' + ' '.join(arcs[:8]) if arcs else 'none, the chip applies its own'}")
                if arcs:
                    inside.append(f"{corner} {where}")
            elif not pins and ports:
                lines.append(f"    port arcs affected: {' '.join(sorted({entry.split()[0] for entry in ports}))}")
                affected.append(f"{corner} {where}")
            else:
                lines.append("    port arcs affected: none")
        lines.append("")

    others = [(where, text) for where, text in constraint_lines(sorted(set(args.sdc) - set(read)))]
    if others:
        lines.append(f"Read by other modes only, so in no view: {'; '.join(f'{where} {text}' for where, text in others)}")
    lines.append(f"Left out of the views with port arcs affected: {', '.join(affected) if affected else 'none'}")
    if inside:
        lines.append(f"FAIL clock uncertainty in the views: {', '.join(inside)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_exceptions: {lines[-1]}")
    if inside:
        sys.exit(1)


if __name__ == "__main__":
    main()

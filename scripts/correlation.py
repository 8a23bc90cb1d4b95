#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

ROLES = {"slow": "max", "fast": "min"}
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


# SIGN-OFF RUN
# Each timing session's script names the Liberty and the SPEF that it read,
# with the absolute paths of the run. They are taken relative to the run
# folder given, so that a copied run still reads its own files.

def quoted(text, variable):
    match = re.search(r'^set ::so::%s (.*)$' % variable, text, re.M)
    if not match:
        raise InputError(f"the session script sets no ::so::{variable}")
    return re.findall(r'"([^"]*)"', match.group(1))


def signoff_session(run, mode, role):
    base = os.path.join(run, "timing", mode)
    if not os.path.isdir(base):
        raise InputError(f"{base}: no timing sessions of mode {mode}")
    for corner in sorted(os.listdir(base)):
        script = os.path.join(base, corner, "sta.tcl")
        if not os.path.isfile(script):
            continue
        text = open(script).read()
        variables = quoted(text, "vars")
        settings = dict(zip(variables[::2], variables[1::2]))
        if settings.get("SIGNOFF_ROLE") != role:
            continue
        here = quoted(text, "here")[0]
        origin = os.path.dirname(os.path.dirname(os.path.dirname(here)))
        local = lambda path: os.path.join(run, os.path.relpath(path, origin)) if path.startswith(origin + "/") else path
        units = re.search(r"^\s*set_cmd_units (.*)$", text, re.M)
        if not units:
            raise InputError(f"{script}: no set_cmd_units, so the units of its constraints are unknown")
        session = {"corner": corner, "folder": os.path.join(base, corner), "units": units.group(1).strip(),
                   "sdc": os.path.join(base, corner, "effective.sdc"),
                   "liberty": [local(path) for path in quoted(text, "libs")],
                   "spef": local(quoted(text, "spef")[0])}
        for path in session["liberty"] + [session["spef"], session["sdc"]]:
            if not os.path.isfile(path):
                raise InputError(f"{path}: read by sign-off's {corner} session, and missing")
        return session
    raise InputError(f"{base}: no session with the role {role}")


def signoff_slacks(session, delay):
    path = os.path.join(session["folder"], "sta.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    slacks = {}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: a slack line of {len(fields)} fields")
            slacks[fields[5]] = (float(fields[4]), fields[6])
    if not ended or not slacks:
        raise InputError(f"{path}: cut short, or no {delay} slack in it")
    return slacks


# Worst endpoints, one for each bus of registers.
def family(name):
    return re.sub(r"\[\d+\]", "[]", name)


def signoff_worst(slacks, count):
    chosen, seen = [], set()
    for end, (slack, start) in sorted(slacks.items(), key=lambda item: item[1][0]):
        key = (family(end), family(start))
        if key in seen:
            continue
        seen.add(key)
        chosen.append((f"signoff_{len(chosen) + 1}", start, end))
        if len(chosen) == count:
            break
    return chosen


def flow_classes(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    classes = []
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^(\S+)\s+(-?[0-9.]+|none)(?:\s+(\S+) -> (\S+))?\s*$", line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        name, slack, start, end = match.groups()
        if slack != "none":
            classes.append((name, start, end))
    if not classes:
        raise InputError(f"{path}: no class has a path")
    return classes


# SPEF
def spef_units(path):
    scale = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                scale[match.group(1)] = float(match.group(2)) * UNITS[match.group(3).upper()]
            if line.startswith("*NAME_MAP") or len(scale) == 2:
                break
    if len(scale) != 2:
        raise InputError(f"{path}: no C_UNIT or R_UNIT in the header")
    return scale


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_nets(path, wanted):
    scale = spef_units(path)
    names, nets = {}, {}
    section, current = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = unescape(names.get(key, key))
                if current in wanted:
                    nets[current] = [float(total) * scale["C"] * 1e3, 0.0]
                else:
                    current = None
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif section == "map" and re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*"):
                section = None
            elif section == "res" and current and line.strip():
                nets[current][1] += float(line.split()[-1]) * scale["R"]
    missing = wanted - set(nets)
    if missing:
        raise InputError(f"{path}: no parasitics for {len(missing)} nets, {sorted(missing)[0]} among them")
    return nets


def sum_over(nets, names, index):
    return sum(nets[name][index] for name in names)


# SESSIONS
# One session a setting and corner. The ECO's own SPEF is read first, as the
# stages' repair read it, then the final layout extracted at the kit's via
# resistance, as the final checks and the hand-off read it, which is the
# flow's reading that is judged. From there to
# sign-off's setting one input is changed at a time: the cells' Liberty,
# the SRAMs' Liberty, the corners' scaling of wire resistance, the
# extraction itself, and the constraints as sign-off held them, with its
# second reading of the SPEF after them.
SETTINGS = ("eco", "flow", "cells", "macros", "resistance", "extraction", "signoff")


def is_macro(path):
    return "RM_IHPSG13" in os.path.basename(path)


def session_inputs(setting, session, spefs):
    cells = " ".join(path for path in session["liberty"] if not is_macro(path))
    macros = " ".join(path for path in session["liberty"] if is_macro(path))
    return {
        "eco": {"CORRELATION_SPEF": spefs["eco"]},
        "flow": {"CORRELATION_SPEF": spefs["flow"]},
        "cells": {"CORRELATION_CELLS": cells, "CORRELATION_SPEF": spefs["flow"]},
        "macros": {"CORRELATION_CELLS": cells, "CORRELATION_MACROS": macros, "CORRELATION_SPEF": spefs["flow"]},
        "resistance": {"CORRELATION_CELLS": cells, "CORRELATION_MACROS": macros, "CORRELATION_SPEF": spefs["resistance"]},
        "extraction": {"CORRELATION_CELLS": cells, "CORRELATION_MACROS": macros, "CORRELATION_SPEF": session["spef"]},
        "signoff": {"CORRELATION_CELLS": cells, "CORRELATION_MACROS": macros, "CORRELATION_SPEF": session["spef"],
                    "CORRELATION_SDC": session["sdc"], "CORRELATION_SDC_UNITS": session["units"],
                    "CORRELATION_REREAD": "1"},
    }[setting]


def run_tool(args, name, variables):
    log = os.path.join(args.work, f"{name}.log")
    environment = {key: value for key, value in os.environ.items() if not key.startswith("CORRELATION_")}
    environment.update(variables, FLOW_OUT=args.flow_out)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.run) + ["flow/correlation.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().strip().splitlines()[-3:]
        raise InputError(f"{name} session ended with {status}: " + " | ".join(tail))


def run_session(args, corner, setting, inputs, paths):
    out = os.path.join(args.work, f"{corner}_{setting}.tsv")
    if os.path.exists(out):
        os.remove(out)
    run_tool(args, f"{corner}_{setting}", dict(inputs, CORRELATION_CORNER=corner, CORRELATION_PATHS=paths,
                                                CORRELATION_OUT=out))
    rows, nets = {}, {}
    with open(out) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if fields[0] == "path":
                rows[fields[1]] = dict(zip(("slack", "arrival", "required", "launch", "capture", "crpr", "check"),
                                           map(float, fields[5:12])))
            elif fields[0] == "nets":
                nets[fields[1]] = fields[3:]
    return rows, nets


# CORNER
def correlate(args, corner):
    delay = ROLES[corner]
    session = signoff_session(args.signoff, args.mode, corner)
    own = signoff_slacks(session, delay)
    classes = flow_classes(os.path.join(args.flow_out, "reports", f"final_{corner}_{delay}.classes"))
    chosen = signoff_worst(own, args.count) + classes

    paths = os.path.join(args.work, f"{corner}_paths.tsv")
    with open(paths, "w") as table:
        for name, start, end in chosen:
            table.write(f"{name}\t{delay}\t{start}\t{end}\n")

    # Sign-off scales its extraction by the SPEF's units, capacitance alone.
    # The flow's corner SPEF is brought to the same scaling for the
    # resistance step.
    extracted = args.extracted
    flow_spef = os.path.join(extracted, f"bsync_{corner}.spef")
    ratio = corner_ratio(os.path.join(extracted, "bsync.spef"), flow_spef)
    wanted = spef_units(session["spef"])
    resistance_spef = os.path.join(args.work, f"bsync_{corner}_resistance.spef")
    scale_spef_file(flow_spef, resistance_spef, wanted["R"] / ratio["R"], wanted["C"] / ratio["C"])
    spefs = {"flow": flow_spef, "resistance": resistance_spef,
             "eco": os.path.join(args.flow_out, "final", f"bsync_{corner}.spef")}

    results, nets = {}, None
    for setting in SETTINGS:
        results[setting], found = run_session(args, corner, setting, session_inputs(setting, session, spefs), paths)
        nets = nets or found
        if set(results[setting]) != {name for name, _, _ in chosen}:
            raise InputError(f"{corner} {setting}: the session timed {len(results[setting])} of {len(chosen)} paths")

    union = set(name for names in nets.values() for name in names)
    parasitics = {"eco": spef_nets(os.path.join(args.flow_out, "final", f"bsync_{corner}.spef"), union),
                  "flow": spef_nets(flow_spef, union), "signoff": spef_nets(session["spef"], union)}
    steps = list(zip(SETTINGS, SETTINGS[1:]))
    rows = []
    for name, start, end in chosen:
        slack = {setting: results[setting][name]["slack"] for setting in SETTINGS}
        flow, signoff = results["flow"][name], results["signoff"][name]
        reported = own.get(end)
        row = {"corner": corner, "delay": delay, "class": name, "from": start, "to": end,
               "eco": slack["eco"], "flow": slack["flow"], "signoff": slack["signoff"],
               "difference": slack["flow"] - slack["signoff"],
               "reported": reported[0] if reported and reported[1] == start else None,
               "output": "/" not in end}
        for before, after in steps:
            row[f"step_{after}"] = slack[before] - slack[after]
        row.update({
            "launch": signoff["launch"] - flow["launch"], "capture": flow["capture"] - signoff["capture"],
            "crpr": flow["crpr"] - signoff["crpr"], "check": signoff["check"] - flow["check"],
            "data": (signoff["arrival"] - signoff["launch"]) - (flow["arrival"] - flow["launch"])})
        for source in parasitics:
            row[f"cap_{source}"] = sum_over(parasitics[source], nets[name], 0)
            row[f"res_{source}"] = sum_over(parasitics[source], nets[name], 1)
        rows.append(row)
    with open(os.path.join(args.work, f"{corner}_nets.tsv"), "w") as table:
        table.write("class\tnet" + "".join(f"\tcap_{source}_ff\tres_{source}_ohm" for source in parasitics) + "\n")
        for name, _, _ in chosen:
            for net in nets[name]:
                values = "".join("\t%.3f\t%.1f" % tuple(parasitics[source][net]) for source in parasitics)
                table.write(f"{name}\t{net}{values}\n")
    return session, rows


# Scale of a corner SPEF against the nominal one, from the first nets.
def corner_ratio(nominal, corner):
    sample, names = set(), {}
    with open(nominal) as spef:
        for line in spef:
            if re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                sample.add(unescape(names.get(line.split()[1], "")))
                if len(sample) == 200:
                    break
    base, scaled = spef_nets(nominal, sample), spef_nets(corner, sample)
    ratio = {}
    for kind, index in (("C", 0), ("R", 1)):
        low = sum(value[index] for value in base.values())
        if low <= 0:
            raise InputError(f"{nominal}: no {kind} on its first nets")
        ratio[kind] = sum(value[index] for value in scaled.values()) / low
    return ratio


def scale_spef_file(source, target, resistance, capacitance):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scale_spef.py")
    subprocess.run([sys.executable, script, "--resistance", f"{resistance:.6f}", "--capacitance", f"{capacitance:.6f}",
                    source, target], check=True)


# TABLE
# Each step is the slack that the setting before it reads less that of the
# setting after it, so the steps from cells to session add up to the
# difference, and a positive figure is slack that the flow reads and
# sign-off does not.
COLUMNS = (("vias", "step_flow"), ("cells", "step_cells"), ("sram", "step_macros"), ("R scale", "step_resistance"),
           ("extract", "step_extraction"), ("sdc", "step_signoff"))
PARTS = ("data", "launch", "capture", "crpr", "check")


def report(rows, tolerance):
    header = ("%-6s %-26s %7s %7s %7s %7s | %7s %7s %7s %7s %7s %7s | %7s %7s %7s %7s %7s | %17s %11s" % (
        "corner", "class", "eco", "flow", "signoff", "diff", *[title for title, _ in COLUMNS],
        *PARTS, "R ohm eco/flw/so", "C fF eco/so"))
    lines = [header, "-" * len(header)]
    failures = []
    for row in rows:
        lines.append("%-6s %-26s %7.3f %7.3f %7.3f %+7.3f | %s | %s | %5.0f/%5.0f/%5.0f %5.0f/%5.0f" % (
            row["corner"], row["class"], row["eco"], row["flow"], row["signoff"], row["difference"],
            " ".join("%+7.3f" % row[key] for _, key in COLUMNS),
            " ".join("%+7.3f" % row[key] for key in PARTS),
            row["res_eco"], row["res_flow"], row["res_signoff"], row["cap_eco"], row["cap_signoff"]))
        if row["difference"] > tolerance:
            failures.append(f"{row['corner']} {row['class']}: the flow reads {row['difference']:.3f} ns more slack "
                            f"than sign-off ({row['from']} -> {row['to']})")
        if row["reported"] is not None and not row["output"] and abs(row["reported"] - row["signoff"]) > tolerance:
            failures.append(f"{row['corner']} {row['class']}: sign-off reported {row['reported']:.3f} ns, and its "
                            f"setting in the layout tool gives {row['signoff']:.3f} ns")
    residuals = [abs(row["reported"] - row["signoff"]) for row in rows if row["reported"] is not None and not row["output"]]
    outputs = [row["reported"] - row["signoff"] for row in rows if row["reported"] is not None and row["output"]]
    if not residuals:
        failures.append("no path of sign-off's own report was timed, so its setting is not confirmed")
    else:
        lines.append(f"sign-off's own slack against its setting in the layout tool: at most {max(residuals):.4f} ns "
                     f"apart on {len(residuals)} register and SRAM paths")
    if outputs:
        lines.append(f"note: on {len(outputs)} paths to output ports sign-off reports {min(outputs):+.3f} to "
                     f"{max(outputs):+.3f} ns more slack than its setting gives in the layout tool, and these are not judged")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Times the same worst paths in the flow's setting and in sign-off's.")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--flow-out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--count", type=int, default=8, help="sign-off's worst endpoints taken, one a bus")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--extracted", help="the flow's SPEFs of the final layout at the kit's via resistance, "
                        "as flow/correlation.tcl writes them; extracted afresh when not given")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    rows = []
    try:
        if not args.extracted:
            args.extracted = os.path.join(args.work, "extracted")
            run_tool(args, "extract", {"CORRELATION_EXTRACT": args.extracted})
        for corner in args.corners.split():
            session, found = correlate(args, corner)
            print(f"correlation: {corner}: sign-off's {session['corner']} session, {os.path.basename(session['spef'])}")
            rows += found
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"correlation: ERROR {error}")
        return 1

    lines, failures = report(rows, args.tolerance)
    with open(os.path.join(args.work, "correlation.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
    print("\n".join(lines))
    with open(os.path.join(args.work, "correlation.tsv"), "w") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    for failure in failures:
        print(f"correlation: FAIL {failure}")
    worst = max(row["difference"] for row in rows)
    eco = max(rows, key=lambda row: row["eco"] - row["signoff"])
    print(f"correlation: the ECO's own SPEF, which the stages' repair read, gives up to {eco['eco'] - eco['signoff']:+.3f} ns "
          f"against sign-off ({eco['corner']} {eco['class']})")
    verdict = "FAIL" if failures else "PASS"
    print(f"correlation: {verdict} the flow reads at most {worst:+.3f} ns more slack than sign-off "
          f"on {len(rows)} paths (tolerance {args.tolerance:.3f} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import time

import power_map
from power_map import InputError

COLUMNS = ["instance", "master", "corner", "supply_v", "port", "clock_rises", "writes", "reads", "write_reads",
           "write_pc", "read_pc", "write_read_pc", "idle_pc", "access_pc", "open_pc", "pins_pc"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
OPERATIONS = {"write": (1, 1, 0), "read": (1, 0, 1), "write_read": (1, 1, 1)}  # MEN, WEN, REN


# LIBERTY
# A small reader of groups and attributes, enough for the SRAMs' views.

def parse_liberty(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*(:|\()?)')
    while True:
        match = token.match(source, position)
        if not match or match.end() == position:
            if source[position:].strip():
                raise InputError(f"{path}: cannot read near '{source[position:position + 40].strip()}'")
            break
        position = match.end()
        if match.group(1):
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        name, separator = match.group(2), match.group(3)
        if separator == ":":
            value = re.match(r'\s*("[^"]*"|[^;\n]*)\s*;?', source[position:])
            stack[-1]["attributes"][name] = value.group(1).strip().strip('"')
            position += value.end()
        elif separator == "(":
            close = source.index(")", position)
            args = source[position:close].strip()
            position = close + 1
            after = re.match(r"\s*([{;]?)", source[position:])
            position += after.end()
            if after.group(1) == "{":
                group = {"kind": name, "args": args.strip('"'), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attributes"].setdefault(name, args)
        else:
            raise InputError(f"{path}: cannot read '{name}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def scalar(group, kind, where):
    tables = groups(group, kind)
    if len(tables) != 1:
        raise InputError(f"{where}: {len(tables)} {kind} tables")
    values = tables[0]["attributes"].get("values", "").strip('"() ')
    return power_map.number(values, f"{where} {kind}")


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def evaluate(condition, values):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(values[match.group(1)]), condition)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if not re.fullmatch(r"[\s01()notandr]*", expression):
        raise InputError(f"cannot evaluate '{condition}'")
    return bool(eval(expression))


# ENERGY BY PIN
# The clock pins' internal energy per rising edge by the state of the
# port's enables, and every other input pin's energy per edge, the larger of
# its conditions. Energies are in pJ and charges in pC at the view's supply.

def read_view(path, master):
    library = next(iter(groups(parse_liberty(path), "library")), None)
    if library is None:
        raise InputError(f"{path}: no library group")
    if library["attributes"].get("capacitive_load_unit", "").replace(" ", "").lower() != "1,pf" \
            or library["attributes"].get("voltage_unit") != "1V":
        raise InputError(f"{path}: internal energy is not in pF V^2")
    supply = power_map.number(library["attributes"].get("nom_voltage", ""), f"{path}: nom_voltage")
    cell = next((group for group in groups(library, "cell") if group["args"] == master), None)
    if cell is None:
        raise InputError(f"{path}: no cell {master}")
    pins = []
    for group in groups(cell, "pin") + [pin for bus in groups(cell, "bus") for pin in groups(bus, "pin")]:
        for name in bits(group["args"]):
            pins.append((name, group))
    clocks, edges = {}, {}
    for name, group in pins:
        where = f"{path}: {master}/{name}"
        entries = [(entry["attributes"].get("when", ""), scalar(entry, "rise_power", where), scalar(entry, "fall_power", where))
                   for entry in groups(group, "internal_power")]
        if group["attributes"].get("clock") == "true":
            port = name.split("_")[0]
            states = {}
            for when, rise, fall in entries:
                if not when:
                    raise InputError(f"{where}: internal power without a when condition")
                states[when.replace(f"{port}_", "")] = rise
            clocks[name] = states
        elif entries:
            edges[name] = max((rise + fall) / 2 for _, rise, fall in entries)
    return supply, clocks, edges


def port_energies(states, where):
    energies = {}
    for operation, (enable, write, read) in OPERATIONS.items():
        matched = [energy for when, energy in states.items() if evaluate(when, {"MEN": enable, "WEN": write, "REN": read})]
        if len(matched) != 1:
            raise InputError(f"{where}: {len(matched)} internal power conditions hold for a {operation}")
        energies[operation] = matched[0]
    for pin, other in (("WEN", "REN"), ("REN", "WEN")):
        energies[f"idle_{pin}"] = max(energy for when, energy in states.items() for level in (0, 1)
                                      if evaluate(when, {"MEN": 0, pin: 1, other: level}))
    return energies


# ACCESS RATES
# Every enable changes once a cycle after the edge of the port's clock, so
# its duty is the share of that clock's edges at which it is high. The
# write and read shares overlap by no more than they must, which gives the
# most charge, since a write with a read takes less than the two apart. A
# write or read enable high outside the memory enable draws the larger of
# its idle figures.

def read_activity(path):
    activity = {}
    with open(path) as text:
        for line in text:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (power_map.number(match.group(2), path),
                                                               power_map.number(match.group(3), path))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def rates(activity, instance, port, period_ns):
    values = {}
    for pin in ("CLK", "MEN", "WEN", "REN"):
        name = f"{instance}.{port}_{pin}"
        if name not in activity:
            raise InputError(f"no activity for {name}")
        values[pin] = activity[name]
    rises = values["CLK"][0] / 2 * period_ns * 1e-9
    enabled, write, read = (values[pin][1] for pin in ("MEN", "WEN", "REN"))
    idle_write, idle_read = max(0.0, write - enabled), max(0.0, read - enabled)
    write, read = min(write, enabled), min(read, enabled)
    both = max(0.0, write + read - enabled)
    if both < 1e-6:  # duties are printed to six digits
        both = 0.0
    return {"clock_rises": rises, "writes": rises * (write - both), "reads": rises * (read - both),
            "write_reads": rises * both, "idle_WEN": rises * idle_write, "idle_REN": rises * idle_read}


def charge_table(instances, views, activity, period_ns):
    rows = []
    for instance, master in sorted(instances.items()):
        for corner, (supply, clocks, edges) in views[master].items():
            pins_pj = 0.0
            for pin, energy in edges.items():
                if f"{instance}.{pin}" not in activity:
                    raise InputError(f"no activity for {instance}.{pin}")
                pins_pj += activity[f"{instance}.{pin}"][0] * period_ns * 1e-9 * energy
            functional = sorted(clock for clock in clocks if "BIST" not in clock)
            if not functional:
                raise InputError(f"{master} {corner}: no functional clock pin")
            for index, clock in enumerate(functional):
                port = clock.split("_")[0]
                energies = port_energies(clocks[clock], f"{master} {corner} {clock}")
                rate = rates(activity, instance, port, period_ns)
                access = sum(rate[key] * energies[operation] for key, operation in
                             (("writes", "write"), ("reads", "read"), ("write_reads", "write_read"),
                              ("idle_WEN", "idle_WEN"), ("idle_REN", "idle_REN")))
                performed = [energies[operation] for key, operation in
                             (("writes", "write"), ("reads", "read"), ("write_reads", "write_read")) if rate[key] > 0]
                peak = max(performed, default=0.0)
                rows.append({"instance": instance, "master": master, "corner": corner, "supply_v": supply, "port": port,
                             **{key: rate[key] for key in ("clock_rises", "writes", "reads", "write_reads")},
                             **{f"{operation}_pc": energies[operation] / supply for operation in
                                ("write", "read", "write_read")},
                             "idle_pc": max(energies["idle_WEN"], energies["idle_REN"]) / supply,
                             "access_pc": access / supply, "open_pc": max(peak / supply, access / supply),
                             "pins_pc": pins_pj / supply if index == 0 else 0.0})
    return rows


def read_table(path):
    table = {}
    with open(path, newline="") as text:
        reader = csv.reader(text)
        if next(reader, None) != COLUMNS:
            raise InputError(f"{path}: not an SRAM charge table")
        for line_number, fields in enumerate(reader, 2):
            where = f"{path}:{line_number}"
            if len(fields) != len(COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            values = dict(zip(COLUMNS, fields))
            for key in COLUMNS[3:]:
                if key != "port":
                    values[key] = power_map.number(values[key], where)
                    if values[key] < 0:
                        raise InputError(f"{where}: {key} below 0")
            macro = table.setdefault(values["corner"], {}).setdefault(values["instance"], {"average_pc": 0.0, "open_pc": 0.0})
            macro["average_pc"] += values["access_pc"] + values["pins_pc"]
            macro["open_pc"] += values["open_pc"] + values["pins_pc"]
    if not table:
        raise InputError(f"{path}: no rows")
    return table


def view_path(directory, master, view):
    return f"{directory}/{master}_{view}.lib"


def main():
    parser = argparse.ArgumentParser(description="SRAM charge per access from the Liberty views, at the workload's access rates.")
    parser.add_argument("--power", required=True, help="sign-off's power table, for the SRAM instances and their power")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl of the workload")
    parser.add_argument("--liberty-dir", required=True, help="the kit's SRAM Liberty folder")
    parser.add_argument("--view", action="append", required=True, help="CORNER=VIEW, such as slow=slow_1p08V_125C")
    parser.add_argument("--period-ns", type=float, required=True, help="period of the reference clock")
    parser.add_argument("--out", required=True, help="charge table (CSV)")
    args = parser.parse_args()
    start = time.time()
    try:
        power = power_map.read_power(args.power)
        instances = {name: row[0] for name, row in power.items() if row[0].startswith("RM_")}
        if not instances:
            raise InputError(f"{args.power}: no SRAM instances")
        views = {}
        for master in sorted(set(instances.values())):
            for pair in args.view:
                corner, _, view = pair.partition("=")
                views.setdefault(master, {})[corner] = read_view(view_path(args.liberty_dir, master, view), master)
        activity = read_activity(args.activity)
        rows = charge_table(instances, views, activity, args.period_ns)
    except (InputError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"sram_charge: ERROR {error}")
        return 1

    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value for key, value in row.items()})

    print(f"{'master':32} {'corner':6} {'V':>5} {'write pC':>8} {'read pC':>8} {'both pC':>8}")
    seen = set()
    for row in rows:
        key = (row["master"], row["corner"])
        if key in seen:
            continue
        seen.add(key)
        print(f"{row['master']:32} {row['corner']:6} {row['supply_v']:5.2f} {row['write_pc']:8.2f} {row['read_pc']:8.2f} "
              f"{row['write_read_pc']:8.2f}")
    print(f"{'instance':32} {'port':4} {'writes':>8} {'reads':>8} {'pC/cycle':>8} {'open pC':>8}")
    for row in rows:
        if row["corner"] == rows[0]["corner"]:
            print(f"{row['instance']:32} {row['port']:4} {row['writes']:8.5f} {row['reads']:8.5f} "
                  f"{row['access_pc'] + row['pins_pc']:8.3f} {row['open_pc'] + row['pins_pc']:8.3f}")
    for instance in sorted(instances):
        _, internal, switching, *_ = power[instance]
        liberty = sum(row["access_pc"] + row["pins_pc"] for row in rows if row["instance"] == instance and row["corner"] == "typ")
        signoff = (internal + switching) * args.period_ns * 1e3 / 1.2
        print(f"sram_charge: {instance} {liberty:.3f} pC a cycle at the typical corner, {signoff:.3f} pC in the power table")
    print(f"sram_charge: {len(instances)} SRAMs, {len(rows)} rows, {args.out} written in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard-cell area of a flat synthesized netlist by unit and by kind."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbbp", "sg13g2_sdfbbp")
SCAN_EXTRA = {"sg13g2_dfrbpq_1": 63.504 - 48.9888, "sg13g2_dfrbpq_2": 72.576 - 50.8032}
KINDS = ("registers", "FIFO storage", "adders and multipliers", "muxes and control", "clock gates")

# ARITHMETIC REGISTER GROUPS
# The logic in front of these registers computes sums, products, squares,
# compares or CORDIC iterations. Everything else in front of a register is
# counted as selection and control.
ARITHMETIC = [
    r"u_corr\.(new|old)_(re|im)_(hi|lo)_q", r"u_corr\.e[012]_(hi|lo)_q", r"u_corr\.d[pr]",
    r"u_corr\.sum_", r"u_corr\.dly_index", r"u_corr\.fill_q",
    r"u_detect\.(re|im)_(sq|mag)_q", r"u_detect\.(lhs|rhs|prod_hi|prod_lo|thr_r1)_q", r"u_detect\.r2_q",
    r"u_detect\.d[123]_ok", r"u_detect\.det_fire",
    r"u_mfilt\.(in|tap)_(sum|diff)", r"u_mfilt\.(half|group)_", r"u_mfilt\.y_", r"u_mfilt\.metric",
    r"u_mfilt\.greater_q", r"u_mfilt\.index_q",
    r"u_cfo_est\.", r"u_nco\.(phase_q|inc_q|entry_inc_q)", r"u_derot\.(r_|x_|y_|quad_|first_|o_[iq]|fft_[iq])",
    r"u_sample_in\.smp_index", r"u_burst_ctrl\.(fest_q|offset_q|drain_q|last_q|next_start_q|win_start)",
    r"u_report\.(missed_bursts|report_drops)",
]
ARITHMETIC_RE = re.compile("^(" + "|".join(ARITHMETIC) + ")")
FIFO_STORAGE_RE = re.compile(r"^u_(ingress|egress)_fifo\.(mem_q|g_word\[\d+\]\.word_q)")


def group_of(name):
    name = name.lstrip("\\").strip()
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if name.startswith("u_") else "top"


def read_areas(report):
    areas = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and fields[2].startswith(("sg13g2_", "RM_IHPSG13")):
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", re.S)
    cells = []
    for match in instance.finditer(body):
        master, name, pins_text = match.groups()
        pins = {}
        for pin_match in pin.finditer(pins_text):
            nets = [net.strip() for net in pin_match.group(2).strip().strip("{}").split(",")]
            pins[pin_match.group(1)] = [net for net in nets if net]
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells_report")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--groups", help="area of each register group and its logic")
    args = parser.parse_args()

    areas = read_areas(args.cells_report)
    cells = read_netlist(args.netlist)

    driver = {}
    readers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin_name, nets in pins.items():
            for net in nets:
                if pin_name in OUTPUT_PINS or "DOUT" in pin_name:
                    driver[net] = index
                else:
                    readers[net].append((index, pin_name))

    def is_register(master):
        return master.startswith(REGISTER_PREFIXES)

    def is_boundary(master):
        return is_register(master) or master.startswith("RM_") or master == "sg13g2_slgcp_1"

    # SINK GROUPS
    # Each gate's area is shared equally among the register groups, macros
    # and clock gates whose data, address or enable pins it reaches.
    sinks = [set() for _ in cells]
    order = []
    seen = [False] * len(cells)
    combinational = [index for index, cell in enumerate(cells) if not is_boundary(cell[0])]

    def fanout(index):
        for pin_name, nets in cells[index][2].items():
            if pin_name in OUTPUT_PINS:
                for net in nets:
                    yield from readers.get(net, [])

    # depth-first post-order over combinational gates, iterative
    for start in combinational:
        if seen[start]:
            continue
        stack = [(start, iter(list(fanout(start))))]
        seen[start] = True
        while stack:
            index, children = stack[-1]
            advanced = False
            for child, pin_name in children:
                master, name, _ = cells[child]
                if is_boundary(master):
                    if is_register(master):
                        if pin_name == "D":
                            sinks[index].add(("reg", group_of(name)))
                    elif master == "sg13g2_slgcp_1":
                        if pin_name == "GATE":
                            sinks[index].add(("gate", group_of(name)))
                    elif not pin_name.endswith(("CLK", "DLY")) and "BIST" not in pin_name:
                        sinks[index].add(("macro", group_of(name)))
                    continue
                if not seen[child]:
                    seen[child] = True
                    stack.append((child, iter(list(fanout(child)))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                order.append(index)
    # children before parents in 'order', so one pass suffices if sinks were
    # propagated there; do it now
    for index in order:
        for child, pin_name in fanout(index):
            if not is_boundary(cells[child][0]):
                sinks[index] |= sinks[child]

    # FIFO READ SIDE
    # Gates whose every source is a FIFO's storage or pointer count as that
    # FIFO's storage (the read multiplexer).
    source_units = [None] * len(cells)

    def sources_of(index):
        result = set()
        for pin_name, nets in cells[index][2].items():
            if pin_name in OUTPUT_PINS:
                continue
            for net in nets:
                if net in driver:
                    origin = driver[net]
                    if is_boundary(cells[origin][0]):
                        result.add(unit_of(cells[origin][1]))
                    else:
                        result |= source_units[origin] or set()
                elif not net.startswith("1'"):
                    result.add("port")
        return result

    for index in reversed(order):
        source_units[index] = sources_of(index)

    # REGISTERS WITH AN ENABLE BEHIND A CLOCK GATE
    # Synthesis marks a register that keeps its own load enable with DFFE.
    gated_enables = collections.Counter()
    for master, name, pins in cells:
        if is_register(master) and "DFFE" in name:
            clock = pins.get("CLK", [""])[0]
            origin = driver.get(clock)
            if origin is not None and cells[origin][0] == "sg13g2_slgcp_1":
                gated_enables[unit_of(name)] += 1

    table = collections.defaultdict(float)
    groups = collections.defaultdict(float)
    unassigned = 0.0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("RM_"):
            continue
        if master not in areas:
            print(f"area_audit: ERROR {master} is in the netlist but not in the cell report")
            return 1
        area = areas[master]
        if is_register(master):
            kind = "FIFO storage" if FIFO_STORAGE_RE.match(name) else "registers"
            table[(unit_of(name), kind)] += area
            table[(unit_of(name), "scan")] += SCAN_EXTRA.get(master, 0.0)
            groups[group_of(name)] += area
            continue
        if master == "sg13g2_slgcp_1":
            table[(unit_of(name), "clock gates")] += area
            continue
        if master.startswith("sg13g2_tie"):
            table[("top", "muxes and control")] += area
            continue
        if source_units[index] and source_units[index] <= {"u_ingress_fifo", "u_egress_fifo"}:
            table[(sorted(source_units[index])[0], "FIFO storage")] += area
            continue
        if not sinks[index]:
            unassigned += area
            table[("top", "muxes and control")] += area
            continue
        share = area / len(sinks[index])
        for kind, group in sinks[index]:
            if kind == "gate":
                key = (unit_of(group), "clock gates")
            elif kind == "macro":
                key = (unit_of(group), "muxes and control")
            elif FIFO_STORAGE_RE.match(group):
                key = (unit_of(group), "FIFO storage")
            elif ARITHMETIC_RE.match(group):
                key = (unit_of(group), "adders and multipliers")
            else:
                key = (unit_of(group), "muxes and control")
            table[key] += share
            groups[group] += share

    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(
        value for (other, kind), value in table.items() if other == unit and kind != "scan"))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + list(KINDS) + ["total", "scan at the swap"])
        for unit in units:
            row = [table.get((unit, kind), 0.0) for kind in KINDS]
            writer.writerow([unit] + [f"{value:.0f}" for value in row] + [f"{sum(row):.0f}", f"{table.get((unit, 'scan'), 0.0):.0f}"])
        row = [sum(table.get((unit, kind), 0.0) for unit in units) for kind in KINDS]
        writer.writerow(["total"] + [f"{value:.0f}" for value in row] + [f"{sum(row):.0f}",
                        f"{sum(table.get((unit, 'scan'), 0.0) for unit in units):.0f}"])
    if args.groups:
        with open(args.groups, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "area_um2"])
            for group, area in sorted(groups.items(), key=lambda item: -item[1]):
                writer.writerow([group, f"{area:.0f}"])
    for unit, count in sorted(gated_enables.items(), key=lambda item: -item[1]):
        print(f"area_audit: {unit} has {count} registers with their own enable behind a clock gate")
    total = sum(areas[master] for master, _, _ in cells if not master.startswith("RM_"))
    print(f"area_audit: {len(cells)} instances, standard cells {total:.0f} um2, "
          f"{unassigned:.0f} um2 of gates reach no register, macro or gate")
    if abs(sum(row) - total) > 1.0:
        print("area_audit: ERROR the table does not add up to the netlist's area")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

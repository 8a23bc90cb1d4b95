#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys
import time

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DECAP_PF = {"sg13g2_decap_8": 0.044, "sg13g2_decap_4": 0.022}  # gate oxide, 2.24 nm at 15.4 fF/um2
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")  # dlygate cells are buffers
FILL = re.compile(r"sg13g2_fill_")
OPEN_BELOW = 0.2  # share of its kind's median under which a cell is taken as gated
REGION_COLUMNS = ["region", "x0_um", "y0_um", "x1_um", "y1_um", "cells", "current_ma", "charge_pc", "early_pc",
                  "open_pc", "sram_pc", "decap_pf", "intrinsic_pf", "free_um2"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


# LEF

def read_lef(paths):
    sizes, cut_ohms, sheet_ohms = {}, {}, {}
    for path in paths:
        kind = name = layer_type = None
        with open(path) as text:
            for line_number, line in enumerate(text, 1):
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                where = f"{path}:{line_number}"
                if kind is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                        kind, name, layer_type = words[0], words[1], None
                    elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                        kind = name = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (number(words[1], where), number(words[3], where))
                elif kind == "LAYER" and words[0] == "TYPE":
                    layer_type = words[1]
                elif kind == "LAYER" and words[0] == "RESISTANCE" and len(words) >= 2:
                    if words[1] == "RPERSQ" and layer_type == "ROUTING":
                        sheet_ohms.setdefault(name, number(words[2], where))
                    elif words[1] != "RPERSQ" and layer_type == "CUT":
                        cut_ohms.setdefault(name, number(words[1], where))
    if not sizes:
        raise InputError("LEF: no cell sizes read")
    return sizes, cut_ohms, sheet_ohms


# LIBERTY
# Input pin capacitance of each cell, clock pins apart.

def read_liberty(path):
    caps = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    attributes = {}
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r"(cell|pin)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", stripped)
            if match and match.group(1) == "cell":
                cell, cell_depth = match.group(2), depth + 1
                caps[cell] = 0.0
            elif match and cell and pin is None:
                pin, pin_depth, attributes = match.group(2), depth + 1, {}
            elif pin is not None and depth == pin_depth:
                pair = re.match(r"(direction|capacitance|clock)\s*:\s*\"?([\w.+-]+)\"?\s*;", stripped)
                if pair:
                    attributes[pair.group(1)] = pair.group(2)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                if attributes.get("direction") == "input" and attributes.get("clock") != "true":
                    caps[cell] += number(attributes.get("capacitance", "0"), f"{path}: {cell}/{pin}")
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    if not caps:
        raise InputError(f"{path}: no cells read")
    return caps


# DEF

def read_def(path):
    layout = {"rows": [], "components": {}, "clock_insts": {}, "vias": {}, "stacks": {},
              "rails": {}, "straps": {}}
    section = net = None
    pending = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = number(words[3], path)
                elif words[0] == "DIEAREA":
                    layout["die"] = [number(word, path) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    layout["rows"].append((number(words[3], path), number(words[4], path), words[5],
                                           int(words[7]), number(words[11], path)))
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("VIAS", "COMPONENTS"):
                pending += words
                if pending[-1] == ";":
                    (read_via if section == "VIAS" else read_component)(layout, pending, path)
                    pending = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                read_special(layout, net, words, path)
            elif section == "NETS":
                if words[0] == "-":
                    net = {"insts": [], "open": True}
                if net["open"]:
                    net.setdefault("name", words[1])
                    head = line.split("+")[0]
                    net["insts"] += [inst.replace("\\", "") for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)]
                    net["open"] = "+" not in line and not line.rstrip().endswith(";")
                if "+ USE CLOCK" in line:
                    for inst in net["insts"]:
                        if inst != "PIN":
                            layout["clock_insts"].setdefault(inst, net["name"])
    for key in ("units", "die"):
        if key not in layout:
            raise InputError(f"{path}: no {key}")
    if not layout["rows"] or not layout["components"]:
        raise InputError(f"{path}: no rows or no components")
    for key in ("stacks", "rails", "straps"):
        if not layout[key]:
            raise InputError(f"{path}: no supply {key} in SPECIALNETS")
    return layout


def read_via(layout, words, path):
    if "LAYERS" not in words:
        return
    at = words.index("LAYERS")
    count = 1
    if "ROWCOL" in words:
        rowcol = words.index("ROWCOL")
        count = int(words[rowcol + 1]) * int(words[rowcol + 2])
    layout["vias"][words[1]] = (words[at + 1], words[at + 2], count)


def read_component(layout, words, path):
    name, master = words[1].replace("\\", ""), words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            x, y = number(words[at + 2], path), number(words[at + 3], path)
            layout["components"][name] = (master, x, y, words[at + 5])
            return
    raise InputError(f"{path}: component {name} is not placed")


def read_special(layout, net, words, path):
    if "ROUTED" in words:
        words = words[words.index("ROUTED"):]
    elif words[0] != "NEW":
        return
    layer, width = words[1], number(words[2], path)
    points = []
    for at, word in enumerate(words):
        if word == "(":
            last = points[-1] if points else (None, None)
            x = last[0] if words[at + 1] == "*" else number(words[at + 1], path)
            y = last[1] if words[at + 2] == "*" else number(words[at + 2], path)
            points.append((x, y))
    tail = [word for word in words[-2:] if word in layout["vias"]]
    shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else None
    if tail and points:
        layout["stacks"].setdefault(net, {}).setdefault(points[0], []).append(tail[0])
    elif shape == "FOLLOWPIN" and len(points) == 2:
        layout["rails"].setdefault(net, []).append((layer, width, points[0], points[1]))
    elif shape == "STRIPE" and len(points) == 2 and points[0][0] == points[1][0] and layer.startswith("TopMetal"):
        layout["straps"].setdefault(net, []).append((layer, width, points[0][0]))


# REGIONS
# A region is a strap pitch square. Its columns are centred on the strap
# pairs, so each holds one VDD and one VSS strap and the rails on both sides
# out to half the pitch.

def core_box(layout):
    units = layout["units"]
    x0 = min(row[0] for row in layout["rows"]) / units
    y0 = min(row[1] for row in layout["rows"]) / units
    x1 = max(row[0] + row[3] * row[4] for row in layout["rows"]) / units
    height = sorted(set(row[1] for row in layout["rows"]))
    y1 = (max(height) + min(b - a for a, b in zip(height, height[1:]))) / units
    return x0, y0, x1, y1


def regions_of(layout, power_net="VDD", ground_net="VSS"):
    units = layout["units"]
    for net in (power_net, ground_net):
        if net not in layout["straps"]:
            raise InputError(f"no TopMetal straps on {net}")
    power = sorted(strap[2] / units for strap in layout["straps"][power_net])
    ground = sorted(strap[2] / units for strap in layout["straps"][ground_net])
    if len(power) < 2 or len(power) != len(ground):
        raise InputError(f"straps: {len(power)} on {power_net} and {len(ground)} on {ground_net}")
    pitches = [b - a for a, b in zip(power, power[1:])]
    pitch = sorted(pitches)[len(pitches) // 2]
    if max(pitches) - min(pitches) > 0.01:
        raise InputError(f"straps are not evenly spaced: pitches {min(pitches):.2f} to {max(pitches):.2f} um")
    centres = [(vdd + vss) / 2 for vdd, vss in zip(power, ground)]
    x0, y0, x1, y1 = core_box(layout)
    columns = []
    for index, centre in enumerate(centres):
        left = x0 if index == 0 else centre - pitch / 2
        right = x1 if index == len(centres) - 1 else centre + pitch / 2
        columns.append((left, right))
    rows = []
    bottom = y0
    while bottom < y1 - 1e-6:
        rows.append((bottom, min(bottom + pitch, y1)))
        bottom += pitch
    regions = []
    for row, (bottom, top) in enumerate(rows):
        for column, (left, right) in enumerate(columns):
            regions.append({"region": f"c{column:02d}r{row:02d}", "x0_um": left, "y0_um": bottom,
                            "x1_um": right, "y1_um": top, "column": column, "row": row})
    return regions, pitch, columns, rows


def locate(columns, rows, x, y):
    column = next((index for index, (left, right) in enumerate(columns) if x < right), len(columns) - 1)
    row = next((index for index, (bottom, top) in enumerate(rows) if y < top), len(rows) - 1)
    return row * len(columns) + column


# POWER TABLE

def read_power(path):
    table = {}
    with open(path, newline="") as text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {POWER_COLUMNS}")
        for line_number, fields in enumerate(reader, 2):
            where = f"{path}:{line_number}"
            if len(fields) != len(POWER_COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            values = [number(field, where) for field in fields[2:]]
            if min(values[1:3]) < 0 or abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                raise InputError(f"{where}: switching or leakage below 0, or the parts do not add up to the total")
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise InputError(f"{path}: no instances")
    return table


# MAP
# Charge per cycle is the cell's average current times the reference
# period. The early part is what flows within the window after a rising
# clock edge:
# - clock tree cells and registers: all of the switching (their outputs rise
#   on the rising edge) and half of the internal power, because the kit's
#   Liberty gives a register's clock pin the same internal energy on both
#   edges. It is taken over the period of the cell's own clock, and the
#   edges of both clocks are taken to coincide, as they can;
# - combinational cells: the share --comb-early of their dynamic charge;
# - leakage: none.
# An SRAM's charge goes to the regions it covers, by their share of its area.
# Half the input pin capacitance of every cell off the clock tree counts as
# intrinsic decoupling: a quiet net holds its loads' gates against one rail
# through its driver.
#
# GATES OPEN
# The workload average understates gated banks, which draw their charge only
# in the cycles they load. A second figure, open_pc, raises every register
# and clock tree cell whose early charge is under OPEN_BELOW of its kind's
# median (of the cells that are not gated) to that median, as if every gate
# opened in the same cycle.

def map_power(layout, power, sizes, input_caps, args):
    units = layout["units"]
    regions, pitch, columns, rows = regions_of(layout)
    for region in regions:
        region.update({key: 0.0 for key in REGION_COLUMNS[5:]})
        region["cells"] = 0
    macros = []
    kinds = {"registers": [], "clock tree cells": []}
    unknown = [name for name in power if name not in layout["components"]
               and not FILL.match(power[name][0]) and power[name][0] not in DECAP_PF]
    missing = [name for name, (master, *_) in layout["components"].items() if name not in power
               and not FILL.match(master) and master not in DECAP_PF]
    if unknown or missing:
        raise InputError(f"power table and DEF differ: {len(unknown)} instances not in the DEF (first {unknown[:3]}), "
                         f"{len(missing)} placed cells without power (first {missing[:3]})")
    to_charge = args.clock[0][1] * 1e3 / args.supply_v  # W to pC a cycle
    edge_charge = {name: period * 1e3 / args.supply_v for name, period in args.clock}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in sizes:
            raise InputError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = x / units + width / 2, y / units + height / 2
        if FILL.match(master) or master in DECAP_PF:
            region = regions[locate(columns, rows, centre_x, centre_y)]
            region["free_um2"] += width * height
            region["decap_pf"] += DECAP_PF.get(master, 0.0)
            continue
        cell, internal, switching, leakage, total = power[name]
        if cell != master:
            raise InputError(f"{name} is {cell} in the power table and {master} in the DEF")
        if master not in input_caps and width * height < 1e4:
            raise InputError(f"no Liberty cell {master} ({name})")
        dynamic = internal + switching
        clock_net = layout["clock_insts"].get(name)
        register = REGISTER.match(master) is not None
        clocked = clock_net is not None and not register
        if clocked or register:
            domain = next((clock for clock, _ in args.clock if clock_net and clock in clock_net), args.clock[0][0])
            early = (switching + internal / 2) * edge_charge[domain] / to_charge
        else:
            early = dynamic * args.comb_early
        if master not in input_caps:
            macro = {"name": name, "master": master, "current_ma": total / args.supply_v * 1e3,
                     "charge_pc": total * to_charge, "early_pc": early * to_charge, "switching_pc": switching * to_charge,
                     "box": (x / units, y / units, x / units + width, y / units + height)}
            macros.append(macro)
            spread(regions, macro["box"], macro)
            continue
        region = regions[locate(columns, rows, centre_x, centre_y)]
        region["cells"] += 1
        region["current_ma"] += total / args.supply_v * 1e3
        region["charge_pc"] += total * to_charge
        region["early_pc"] += early * to_charge
        if not clocked:
            region["intrinsic_pf"] += input_caps[master] / 2
        if clocked or register:
            kinds["registers" if register else "clock tree cells"].append((region, early * to_charge))

    opened = {}
    for kind, cells in kinds.items():
        if not cells:
            raise InputError(f"no {kind} in the layout")
        # More than half of the registers may sit behind closed gates, so the
        # reference is the median of those that draw at least OPEN_BELOW of
        # the kind's 90th percentile.
        charges = sorted(charge for _, charge in cells)
        top = charges[int(0.9 * (len(charges) - 1))]
        median = statistics.median(charge for charge in charges if charge >= OPEN_BELOW * top)
        raised = [(region, charge) for region, charge in cells if charge < OPEN_BELOW * median]
        for region, charge in raised:
            region["open_pc"] += median - charge
        opened[kind] = (len(raised), len(cells), median)
    for region in regions:
        region["open_pc"] += region["early_pc"]
    return regions, pitch, macros, opened


def overlaps(regions, box, name):
    shares = []
    for region in regions:
        width = min(box[2], region["x1_um"]) - max(box[0], region["x0_um"])
        height = min(box[3], region["y1_um"]) - max(box[1], region["y0_um"])
        if width > 0 and height > 0:
            shares.append((region, width * height))
    if not shares:
        raise InputError(f"{name} lies outside the core")
    area = sum(overlap for _, overlap in shares)
    return [(region, overlap / area) for region, overlap in shares]


def spread(regions, box, macro):
    for region, share in overlaps(regions, box, macro["name"]):
        for key in ("current_ma", "charge_pc", "early_pc"):
            region[key] += macro[key] * share
        region["sram_pc"] += macro["early_pc"] * share


def build(args):
    sizes, cut_ohms, sheet_ohms = read_lef(args.lef)
    input_caps = read_liberty(args.liberty)
    power = read_power(args.power)
    layout = read_def(args.def_file)
    regions, pitch, macros, opened = map_power(layout, power, sizes, input_caps, args)
    return regions, pitch, macros, opened, layout, (cut_ohms, sheet_ohms)


def clock_period(text):
    name, _, period = text.partition("=")
    try:
        return name, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PERIOD_NS")


def add_arguments(parser):
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--liberty", required=True, help="cell Liberty of the power table's corner")
    parser.add_argument("--clock", type=clock_period, action="append", required=True,
                        help="NAME=PERIOD_NS, the reference clock first; a clock cell or register belongs to the clock whose name its clock net holds")
    parser.add_argument("--supply-v", type=float, default=1.2, help="supply of the power table's corner")
    parser.add_argument("--comb-early", type=float, required=True, help="share of combinational charge counted early")


def write_regions(path, regions):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(REGION_COLUMNS)
        for region in regions:
            writer.writerow([region["region"]] + [f"{region[key]:.4f}" if isinstance(region[key], float) else region[key]
                                                  for key in REGION_COLUMNS[1:]])


def main():
    parser = argparse.ArgumentParser(description="Supply current, charge and capacitance of the core by strap pitch regions.")
    add_arguments(parser)
    parser.add_argument("--out", required=True, help="region table (CSV)")
    args = parser.parse_args()
    start = time.time()
    try:
        regions, pitch, macros, opened, _, _ = build(args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"power_map: ERROR {error}")
        return 1
    write_regions(args.out, regions)
    used = [region for region in regions if region["cells"]]
    print(f"power_map: {len(used)} of {len(regions)} regions of {pitch:.2f} um hold cells")
    print("power_map: {:.2f} mA, {:.1f} pC a cycle, {:.1f} pC early; decap {:.1f} pF, intrinsic {:.1f} pF".format(
        sum(r["current_ma"] for r in regions), sum(r["charge_pc"] for r in regions), sum(r["early_pc"] for r in regions),
        sum(r["decap_pf"] for r in regions), sum(r["intrinsic_pf"] for r in regions)))
    print("power_map: of which SRAMs {:.2f} mA, {:.1f} pC a cycle, {:.1f} pC early, in the regions they cover".format(
        sum(m["current_ma"] for m in macros), sum(m["charge_pc"] for m in macros), sum(m["early_pc"] for m in macros)))
    print(f"power_map: gates open, {sum(r['open_pc'] for r in regions):.1f} pC early; " + ", ".join(
        f"{count} of {total} {kind} raised to {median * 1e3:.2f} fC" for kind, (count, total, median) in opened.items()))
    print(f"power_map: {args.out} written in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

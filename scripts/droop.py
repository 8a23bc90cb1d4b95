#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import time

import power_map
import sram_charge
from power_map import InputError

DECAP_FF_PER_UM2 = 0.044e3 / (8 * 0.48 * 3.78)  # sg13g2_decap_8 over its own area
SCENARIOS = (("workload average", "early_pc"), ("gates open", "open_pc"))


# GRID
# Each rail piece between two via stacks is fed from both ends and split at
# its middle, and a piece past the last stack is fed from that stack alone.
# The region's early current is spread evenly along its rails of the net.
# The drop at the far end of a piece is that of its current through the rail
# from the stack (the stack may stand in the next region) plus the drop of
# the stack that feeds it. The region's resistance is the worst of these
# drops per unit of current, plus the strap's share: a strap carries its
# column's current between the chip's TopMetal2 crossings, fed from both.
# An SRAM draws through its own Metal5 straps, so its share of a region's
# charge passes the strap but not the rails. A region wholly under an SRAM
# has no rails.

def stack_ohms(layout, vias, cut_ohms):
    total = 0.0
    for via in vias:
        bottom, cut, count = layout["vias"][via]
        if cut not in cut_ohms:
            raise InputError(f"no resistance for cut layer {cut}")
        total += cut_ohms[cut] / count
    return total


def feeds(layout, net, cut_ohms):
    units = layout["units"]
    stacks = {}
    for (x, y), vias in layout["stacks"].get(net, {}).items():
        if any(layout["vias"][via][0] == "Metal1" for via in vias):
            stacks.setdefault(y / units, []).append((x / units, stack_ohms(layout, vias, cut_ohms)))
    pieces = []
    for layer, width, start, end in layout["rails"].get(net, []):
        y = start[1] / units
        left, right = sorted((start[0] / units, end[0] / units))
        along = sorted(stack for stack in stacks.get(y, []) if left - 1 <= stack[0] <= right + 1)
        if not along:
            raise InputError(f"{net}: the rail at y {y:.2f} um from x {left:.2f} to {right:.2f} um meets no via stack")
        bounds = [left] + [(a[0] + b[0]) / 2 for a, b in zip(along, along[1:])] + [right]
        for (x, ohms), low, high in zip(along, bounds, bounds[1:]):
            if low < x:
                pieces.append((y, low, x, x, ohms, width / units))
            if x < high:
                pieces.append((y, x, high, x, ohms, width / units))
    return pieces


def region_ohms(region, pieces, sheet, hot, top):
    inside = []
    for y, low, high, stack_x, stack, width in pieces:
        if not (region["y0_um"] <= y < region["y1_um"] or y == region["y1_um"] == top):
            continue
        a, b = max(low, region["x0_um"]), min(high, region["x1_um"])
        if b > a:
            inside.append((a, b, stack_x, stack, width, y))
    length = sum(b - a for a, b, *_ in inside)
    if not length:
        return None
    through = {}
    for a, b, stack_x, stack, width, y in inside:
        through[(stack_x, y)] = through.get((stack_x, y), 0.0) + (b - a) / length
    worst = 0.0
    for a, b, stack_x, stack, width, y in inside:
        near = min(abs(a - stack_x), abs(b - stack_x))
        share = (b - a) / length
        rail = sheet * hot / width * share * (near + (b - a) / 2)
        worst = max(worst, rail + stack * through[(stack_x, y)])
    return worst


def grid_model(layout, regions, pitch, cut_ohms, sheet_ohms, metal, args):
    units = layout["units"]
    ohms = {region["region"]: [0.0, 0.0] for region in regions}  # rails and stacks, strap
    for net in ("VDD", "VSS"):
        rails = layout["rails"].get(net)
        straps = layout["straps"].get(net)
        if not rails or not straps:
            raise InputError(f"{net}: no rails or no straps in the DEF")
        rail_layer, strap_layer = rails[0][0], straps[0][0]
        for layer in (rail_layer, strap_layer):
            if layer not in sheet_ohms:
                raise InputError(f"no sheet resistance for {layer}")
        strap_width = min(strap[1] for strap in straps) / units
        strap = sheet_ohms[strap_layer] * metal * args.crossing_um ** 2 / (8 * strap_width * pitch)
        pieces = feeds(layout, net, cut_ohms)
        top = max(region["y1_um"] for region in regions)
        for region in regions:
            rail = region_ohms(region, pieces, sheet_ohms[rail_layer], metal, top)
            if rail is None and region["cells"]:
                raise InputError(f"{region['region']} holds {region['cells']} cells and no {net} rail")
            ohms[region["region"]][0] += rail or 0.0
            ohms[region["region"]][1] += strap
    return ohms


# STATIC DROP
# Sign-off's static analysis gives the voltage at every cell's supply pins
# at the typical corner. The worst VDD and VSS drop of each region are kept
# apart from the bound, raised to the slow corner like the early current.

def read_static(directory, regions, columns, rows, supply):
    worst = {region["region"]: [0.0, 0.0] for region in regions}
    for side, net in enumerate(("VDD", "VSS")):
        path = f"{directory}/{net}.voltage.csv"
        count = 0
        with open(path, newline="") as text:
            reader = csv.reader(text)
            if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise InputError(f"{path}: not a voltage table")
            for line_number, fields in enumerate(reader, 2):
                where = f"{path}:{line_number}"
                if len(fields) != 6:
                    raise InputError(f"{where}: {len(fields)} fields, expected 6")
                x, y, volts = (power_map.number(field, where) for field in fields[3:6])
                drop = (supply - volts if net == "VDD" else volts) * 1e3
                name = regions[power_map.locate(columns, rows, x, y)]["region"]
                worst[name][side] = max(worst[name][side], drop)
                count += 1
        if not count:
            raise InputError(f"{path}: no voltages")
    return {name: sum(drops) for name, drops in worst.items()}


# BOUND
# Alpha-power law: a gate's delay goes as V / (V - Vt)^alpha, so a sag x
# raises it by t(V - x) / t(V). The sag lasts for the window, so it slows
# the whole clock path to a launching register in the region and the data
# path within the window, while the capturing register's clock is taken as
# unslowed. The bound is the x at which (insertion + window) times
# (t(V - x) / t(V) - 1) equals the setup slack. For hold at the fast corner
# the capturing register's insertion alone is slowed, by the law fitted to
# the fast models.

def delay(volts, law):
    vt, alpha = law
    return volts / (volts - vt) ** alpha


def sensitivity(supply, law):
    vt, alpha = law
    return alpha / (supply - vt) - 1 / supply


def sag_mv(slack_ns, slowed_ns, supply, law):
    ratio = 1 + slack_ns / slowed_ns
    low, high = 0.0, supply - law[0] - 1e-6
    for _ in range(60):
        middle = (low + high) / 2
        if delay(supply - middle, law) / delay(supply, law) > ratio:
            high = middle
        else:
            low = middle
    return low * 1e3


def corner_supply(corner):
    match = re.search(r"_(\d+)p(\d+)V_", f"_{corner}_")
    if not match:
        raise InputError(f"corner {corner} names no supply")
    return float(f"{match.group(1)}.{match.group(2)}")


def read_figures(path, clock, args):
    with open(path) as text:
        figures = json.load(text).get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    names = {"setup_ns": f"setup_slack_func_{args.slow_corner}_ns",
             "slow_insertion_ns": f"clock_arrival_{clock}_func_{args.slow_corner}_ns",
             "hold_ns": f"hold_slack_func_{args.fast_corner}_ns",
             "fast_insertion_ns": f"clock_arrival_{clock}_func_{args.fast_corner}_ns"}
    values = {}
    for key, name in names.items():
        if name not in figures:
            raise InputError(f"{path}: no figure {name}")
        values[key] = power_map.number(str(figures[name]), f"{path}: {name}")
    if values["slow_insertion_ns"] <= 0 or values["fast_insertion_ns"] <= 0:
        raise InputError(f"{path}: clock insertion of {clock} is not positive")
    return values


# DROOP
# One node a region: its decap and intrinsic capacitance, fed through the
# grid's resistance from straps held at their voltage, drawing the early
# charge evenly over the window. At the window's end it has sagged by
# I R (1 - exp(-w / RC)), where the SRAMs' current passes the strap only.

def steady_mv(cells_pc, total_pc, grid, window_ns):
    return (cells_pc * grid[0] + total_pc * grid[1]) / window_ns


def droop_mv(cells_pc, total_pc, grid, capacitance_pf, window_ns):
    tau = sum(grid) * capacitance_pf * 1e-3  # ns
    steady = steady_mv(cells_pc, total_pc, grid, window_ns)
    if tau <= 0:
        return steady
    return steady * (1 - math.exp(-window_ns / tau))


def needed_pf(cells_pc, total_pc, grid, window_ns, bound_mv):
    steady = steady_mv(cells_pc, total_pc, grid, window_ns)
    if steady <= bound_mv:
        return 0.0
    return window_ns / (sum(grid) * -math.log(1 - bound_mv / steady)) * 1e3


# CHARGE BY CORNER
# The cells' early charge comes from a power table, taken to the corner by
# its scale. An SRAM's comes from the charge table of its Liberty views at
# the workload's access rates, which replaces what the power table gives it,
# plus the switching of its outputs. Both are spread over the regions it
# covers by area.

def corner_charges(regions, macros, sram, scale, corner):
    charges = {}
    for region in regions:
        charges[region["region"]] = {"cells": [(region[key] - region["sram_pc"]) * scale for _, key in SCENARIOS],
                                     "sram": [0.0, 0.0]}
    names = {macro["name"] for macro in macros}
    if set(sram) != names:
        raise InputError(f"the SRAM charge table at {corner} and the layout differ: {sorted(set(sram) ^ names)[:3]}")
    for macro in macros:
        own = [sram[macro["name"]]["average_pc"], sram[macro["name"]]["open_pc"]]
        own = [charge + macro["switching_pc"] * scale for charge in own]
        for region, share in power_map.overlaps(regions, macro["box"], macro["name"]):
            for index, charge in enumerate(own):
                charges[region["region"]]["sram"][index] += charge * share
    return charges


def sram_table(path, corner):
    table = sram_charge.read_table(path)
    key = corner.split("_")[0]
    if key not in table:
        raise InputError(f"{path}: no rows for the {key} corner")
    return table[key]


def evaluate(regions, charges, ohms, static, static_scale, window_ns, bound_mv):
    results = []
    for region in regions:
        charge = charges[region["region"]]
        if not region["cells"] and not any(charge["sram"]):
            continue
        capacitance = region["decap_pf"] + region["intrinsic_pf"]
        bound = bound_mv - static[region["region"]] * static_scale
        grid = ohms[region["region"]]
        droops = [droop_mv(cells, cells + sram, grid, capacitance, window_ns)
                  for cells, sram in zip(charge["cells"], charge["sram"])]
        worse = max(range(len(droops)), key=lambda index: droops[index])
        cells, sram = charge["cells"][worse], charge["sram"][worse]
        share = sram * grid[1] / (cells * sum(grid) + sram * grid[1]) if cells + sram > 0 else 0.0
        results.append({"margin": max(droops) - bound, "droops": droops, "region": region, "bound_mv": bound,
                        "capacitance": capacitance, "charge": charge, "sram_share": share})
    if not results:
        raise InputError("no region holds cells")
    results.sort(key=lambda item: -item["margin"])
    return results


def report(corner, check, results, ohms, worst):
    print(f"{'region':8} {'x0':>7} {'y0':>7} {'cells':>5} {'cell pC':>7} {'open pC':>7} {'SRAM pC':>7} {'R ohm':>6} "
          f"{'C pF':>6} {'tau ps':>6} {'avg mV':>7} {'open mV':>7} {'bound mV':>8} {'SRAM %':>6}")
    for item in results[:worst]:
        region, charge = item["region"], item["charge"]
        resistance = sum(ohms[region["region"]])
        print(f"{region['region']:8} {region['x0_um']:7.1f} {region['y0_um']:7.1f} {region['cells']:5d} "
              f"{charge['cells'][0]:7.2f} {charge['cells'][1]:7.2f} {max(charge['sram']):7.2f} {resistance:6.2f} "
              f"{item['capacitance']:6.1f} {resistance * item['capacitance']:6.1f} {item['droops'][0]:7.1f} "
              f"{item['droops'][1]:7.1f} {item['bound_mv']:8.1f} {item['sram_share'] * 100:6.0f}")
    for index, (name, _) in enumerate(SCENARIOS):
        worst_item = max(results, key=lambda item: item["droops"][index] - item["bound_mv"])
        over = sum(1 for item in results if item["droops"][index] > item["bound_mv"])
        early = sum(sum(item["charge"][part][index] for part in ("cells", "sram")) for item in results)
        print(f"droop: {corner} {check}, {name}, {early:.0f} pC early, worst {worst_item['droops'][index]:.1f} mV "
              f"in {worst_item['region']['region']} against {worst_item['bound_mv']:.1f} mV, {over} regions over")


def verdict(corner, check, results, elapsed):
    item = results[0]
    over = [result for result in results if result["margin"] > 0]
    spare = f"over by {item['margin']:.1f} mV" if over else f"{-item['margin']:.1f} mV to spare"
    print(f"droop: {'FAIL' if over else 'PASS'} {corner} ({check}) {max(item['droops']):.1f} mV in "
          f"{item['region']['region']} against its bound of {item['bound_mv']:.1f} mV ({spare}, SRAMs "
          f"{item['sram_share'] * 100:.0f}% of it), {len(over)} of {len(results)} regions over in the worse scenario, "
          f"{elapsed:.1f} s")
    return bool(over)


def read_timing(path, figure):
    values = {}
    with open(path) as text:
        if text.readline().rstrip("\n") != "figure\tvalue":
            raise InputError(f"{path}: not a timing table")
        for line_number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, expected 2")
            values[fields[0]] = power_map.number(fields[1], f"{path}:{line_number}")
    if figure not in values:
        raise InputError(f"{path}: no figure {figure}")
    if values[figure] <= 0:
        raise InputError(f"{path}: {figure} is not positive")
    return values[figure]


# DECAP TARGETS
# Decap goes where the gates-open early charge is against the capacitance
# already there: each region gets k Q - C_intrinsic, within what its free
# area holds, with k set so that the total is the flow's target. A region the
# estimate puts over the bound gets what brings it under, as far as it fits.

def decap_targets(regions, charges, results, ohms, args):
    fits = {region["region"]: region["free_um2"] * DECAP_FF_PER_UM2 / 1e3 for region in regions}
    bounds = {item["region"]["region"]: item["bound_mv"] for item in results}

    def opened(region):
        charge = charges[region["region"]]
        return charge["cells"][1], charge["cells"][1] + charge["sram"][1]

    def share(k, region):
        wanted = k * opened(region)[1] - region["intrinsic_pf"]
        return min(max(wanted, 0.0), fits[region["region"]])

    low, high = 0.0, 1e6
    for _ in range(100):
        middle = (low + high) / 2
        if sum(share(middle, region) for region in regions) > args.target_pf:
            high = middle
        else:
            low = middle
    targets = {}
    for region in regions:
        target = share(low, region)
        cells, total = opened(region)
        if region["region"] in bounds and total > 0:
            need = needed_pf(cells, total, ohms[region["region"]], args.window_ns, bounds[region["region"]]) \
                - region["intrinsic_pf"]
            target = max(target, min(need, fits[region["region"]]))
        targets[region["region"]] = target
    return targets


def write_targets(path, regions, charges, targets, args):
    with open(path, "w") as out:
        out.write(f"# made by scripts/droop.py --targets (make decap-targets) from run {args.run}: {args.power} and {args.def_file}\n")
        out.write("region,x0_um,y0_um,x1_um,y1_um,early_pc,target_pf\n")
        for region in regions:
            charge = charges[region["region"]]
            out.write("{},{:.2f},{:.2f},{:.2f},{:.2f},{:.3f},{:.3f}\n".format(
                region["region"], region["x0_um"], region["y0_um"], region["x1_um"], region["y1_um"],
                charge["cells"][1] + charge["sram"][1], targets[region["region"]]))


def argument_parser():
    parser = argparse.ArgumentParser(description="Dynamic droop per region at the clock edge, against the timing margin.")
    power_map.add_arguments(parser)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--window-ns", type=float, default=0.5, help="time over which the early charge flows, slow corner")
    parser.add_argument("--corner-power", type=float, default=0.818, help="slow corner power over typical, same activity")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for the slack and clock insertion figures")
    parser.add_argument("--sram-charge", required=True, help="SRAM charge table of scripts/sram_charge.py")
    parser.add_argument("--fast-power", required=True, help="power table of the same layout and workload at the fast corner")
    parser.add_argument("--fast-timing", required=True, help="figures of the fast corner's timing (flow/droop_power.tcl)")
    parser.add_argument("--fast-window", default="clock_to_output_p90_ns", help="figure of --fast-timing taken as the window")
    parser.add_argument("--slow-corner", default="slow_1p08V_125C", help="corner of the setup bound")
    parser.add_argument("--fast-corner", default="fast_1p32V_m40C", help="corner of the hold bound")
    parser.add_argument("--alpha", type=float, default=1.586, help="alpha-power law of the slow models")
    parser.add_argument("--vt", type=float, default=0.542)
    parser.add_argument("--fast-alpha", type=float, default=1.521, help="alpha-power law of the fast models")
    parser.add_argument("--fast-vt", type=float, default=0.587)
    parser.add_argument("--crossing-um", type=float, default=200.0, help="spacing of the chip's TopMetal2 over the straps")
    parser.add_argument("--hot", type=float, default=1.35, help="metal resistance at 125 C over the LEF's")
    parser.add_argument("--cold", type=float, default=1.0, help="metal resistance at the fast corner over the LEF's")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--targets", help="write decap targets to this file; the verdict is then printed but sets no exit status")
    parser.add_argument("--target-pf", type=float, default=450.0)
    parser.add_argument("--run", default="", help="name of the run, for the targets' first line")
    return parser


# INPUTS
# Everything the estimate reads, from one sign-off run and the kit's views.

def prepare(args):
    clock = args.clock[0][0]
    slow_supply, fast_supply = corner_supply(args.slow_corner), corner_supply(args.fast_corner)
    figures = read_figures(args.report, clock, args)
    sizes, cut_ohms, sheet_ohms = power_map.read_lef(args.lef)
    input_caps = power_map.read_liberty(args.liberty)
    layout = power_map.read_def(args.def_file)
    regions, pitch, macros, opened = power_map.map_power(layout, power_map.read_power(args.power), sizes, input_caps, args)
    hot_ohms = grid_model(layout, regions, pitch, cut_ohms, sheet_ohms, args.hot, args)
    cold_ohms = grid_model(layout, regions, pitch, cut_ohms, sheet_ohms, args.cold, args)
    _, _, columns, rows = power_map.regions_of(layout)
    static = read_static(args.ir, regions, columns, rows, args.supply_v)

    scale = args.corner_power * args.supply_v / slow_supply
    slow_charges = corner_charges(regions, macros, sram_table(args.sram_charge, args.slow_corner), scale, args.slow_corner)

    fast_args = argparse.Namespace(**{**vars(args), "supply_v": fast_supply})
    fast_power = power_map.read_power(args.fast_power)
    fast_regions, _, fast_macros, fast_opened = power_map.map_power(layout, fast_power, sizes, input_caps, fast_args)
    fast_charges = corner_charges(fast_regions, fast_macros, sram_table(args.sram_charge, args.fast_corner), 1.0,
                                  args.fast_corner)
    fast_window = read_timing(args.fast_timing, args.fast_window)
    typical_ma = sum(region["current_ma"] for region in regions)
    fast_ma = sum(region["current_ma"] for region in fast_regions)
    return argparse.Namespace(**{name: value for name, value in locals().items() if name != "args"})


def main():
    args = argument_parser().parse_args()
    start = time.time()
    try:
        inputs = prepare(args)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"droop: ERROR {error}")
        return 1
    clock, slow_supply, fast_supply, figures = inputs.clock, inputs.slow_supply, inputs.fast_supply, inputs.figures
    regions, pitch, macros, opened = inputs.regions, inputs.pitch, inputs.macros, inputs.opened
    hot_ohms, cold_ohms, static, scale = inputs.hot_ohms, inputs.cold_ohms, inputs.static, inputs.scale
    slow_charges, fast_regions, fast_charges = inputs.slow_charges, inputs.fast_regions, inputs.fast_charges
    fast_opened, fast_window, typical_ma, fast_ma = inputs.fast_opened, inputs.fast_window, inputs.typical_ma, inputs.fast_ma

    # SLOW CORNER, SETUP
    slow_law = (args.vt, args.alpha)
    slowed_ns = figures["slow_insertion_ns"] + args.window_ns
    setup_mv = sag_mv(figures["setup_ns"], slowed_ns, slow_supply, slow_law)
    print(f"droop: {args.slow_corner} (setup): a {setup_mv:.1f} mV sag uses the {figures['setup_ns']:.3f} ns setup slack over "
          f"{figures['slow_insertion_ns']:.3f} ns of {clock} insertion and the window ({sensitivity(slow_supply, slow_law):.2f}% "
          f"for 10 mV); each region's bound is that less its static drop")
    print(f"droop: {args.slow_corner}, cell charge x {scale:.3f} of the typical table, SRAM charge of the slow views, "
          f"over {args.window_ns:.2f} ns, metal resistance x {args.hot:.2f}, static drop x {scale * args.hot:.2f}")
    slow_results = evaluate(regions, slow_charges, hot_ohms, static, scale * args.hot, args.window_ns, setup_mv)
    report(args.slow_corner, "setup", slow_results, hot_ohms, args.worst)
    print(f"droop: {args.slow_corner}, gates open raises " + ", ".join(
        f"{count} of {total} {kind} to {median * 1e3:.1f} fC" for kind, (count, total, median) in opened.items()))
    total_charge = sum(charge["cells"][0] + charge["sram"][0] for charge in slow_charges.values())
    sram_charge_pc = sum(charge["sram"][0] for charge in slow_charges.values())
    total_capacitance = sum(region["decap_pf"] + region["intrinsic_pf"] for region in regions)
    print(f"droop: block {total_charge:.0f} pC early against {total_capacitance:.0f} pF, "
          f"{total_charge / total_capacitance * 1e3:.0f} mV if nothing outside the block supplied the window (not judged); "
          f"SRAMs {sram_charge_pc:.0f} pC of it")

    # FAST CORNER, HOLD
    fast_law = (args.fast_vt, args.fast_alpha)
    hold_mv = sag_mv(figures["hold_ns"], figures["fast_insertion_ns"], fast_supply, fast_law)
    fast_static = fast_ma / typical_ma * args.cold
    print(f"droop: {args.fast_corner} (hold): a {hold_mv:.1f} mV sag uses the {figures['hold_ns']:.3f} ns hold slack over "
          f"{figures['fast_insertion_ns']:.3f} ns of {clock} insertion ({sensitivity(fast_supply, fast_law):.2f}% for 10 mV); "
          f"each region's bound is that less its static drop")
    print(f"droop: {args.fast_corner}, charge of the fast table ({fast_ma:.1f} mA against {typical_ma:.1f} mA typical) and "
          f"the fast SRAM views, over {fast_window:.3f} ns ({args.fast_window}), metal resistance x {args.cold:.2f}, "
          f"static drop x {fast_static:.2f}")
    fast_results = evaluate(fast_regions, fast_charges, cold_ohms, static, fast_static, fast_window, hold_mv)
    report(args.fast_corner, "hold", fast_results, cold_ohms, args.worst)
    print(f"droop: {args.fast_corner}, gates open raises " + ", ".join(
        f"{count} of {total} {kind} to {median * 1e3:.1f} fC" for kind, (count, total, median) in fast_opened.items()))

    if args.targets:
        targets = decap_targets(regions, slow_charges, slow_results, hot_ohms, args)
        write_targets(args.targets, regions, slow_charges, targets, args)
        print(f"droop: decap targets {sum(targets.values()):.1f} pF in {sum(1 for t in targets.values() if t > 0)} regions, {args.targets}")

    elapsed = time.time() - start
    failed = [corner for corner, check, results in ((args.slow_corner, "setup", slow_results),
                                                     (args.fast_corner, "hold", fast_results))
              if verdict(corner, check, results, elapsed)]
    if failed:
        print(f"droop: FAIL at {' and '.join(failed)}")
    else:
        print("droop: PASS at both corners")
    return 1 if failed and not args.targets else 0


if __name__ == "__main__":
    sys.exit(main())

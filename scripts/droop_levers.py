#!/usr/bin/env python3
"""What each lever gives the droop estimate's fast-corner (hold) verdict, on one sign-off run.

The estimate of scripts/droop.py is taken as it stands, with the same inputs
and options, and one input is changed at a time:

- hold slack: the bound at other values of the fast-corner hold slack, and
  the slack at which each named region would meet its bound;
- cuts: the rail via stacks with twice the cuts on each set of cut layers
  given by --cut-layers (the rail's width holds Via1 to one row);
- straps: a second VSS-VDD pair midway between the pairs over the columns
  east of a given x, that is half the strap pitch there;
- registers: the cells' early charge of a named region scaled down, as if
  its registers were spread over more rows;
- density: the cell utilization of every region above a cap brought down
  to it, its cells' charge moved evenly to its neighbours and the freed
  rows taken by decap;
- decap: more decap in the named regions.

Each lever prints the sag, bound and margin of the named regions in the
worse scenario, and the number of regions over their bound. The levers
combined in --combine are printed last.
"""
import argparse
import copy
import sys

import droop
import power_map
from power_map import InputError


def fast_results(inputs, args, ohms=None, charges=None, hold_ns=None, regions=None):
    hold = inputs.figures["hold_ns"] if hold_ns is None else hold_ns
    bound = droop.sag_mv(hold, inputs.figures["fast_insertion_ns"], inputs.fast_supply, (args.fast_vt, args.fast_alpha))
    static_scale = inputs.fast_ma / inputs.typical_ma * args.cold
    results = droop.evaluate(regions or inputs.fast_regions, charges or inputs.fast_charges, ohms or inputs.cold_ohms,
                             inputs.static, static_scale, inputs.fast_window, bound)
    return {item["region"]["region"]: item for item in results}, bound


def needed_hold_ns(inputs, args, item):
    """Hold slack at which the region's worse sag meets its bound."""
    static = inputs.static[item["region"]["region"]] * inputs.fast_ma / inputs.typical_ma * args.cold
    target = max(item["droops"]) + static
    low, high = 0.0, 2.0
    for _ in range(60):
        middle = (low + high) / 2
        if droop.sag_mv(middle, inputs.figures["fast_insertion_ns"], inputs.fast_supply,
                        (args.fast_vt, args.fast_alpha)) < target:
            low = middle
        else:
            high = middle
    return high


def more_cuts(inputs, args, cut_layers):
    """The rail stacks' vias on the named cut layers in two rows: an array of one row becomes two."""
    layout = copy.deepcopy(inputs.layout)
    changed = []
    stack_vias = {via for stacks in layout["stacks"].values() for vias in stacks.values()
                  if any(layout["vias"][name][0] == "Metal1" for name in vias) for via in vias}
    for via in sorted(stack_vias):
        bottom, cut, count = layout["vias"][via]
        if cut in cut_layers.split(","):
            layout["vias"][via] = (bottom, cut, count * 2)
            changed.append(f"{cut} {count} to {count * 2}")
    ohms = droop.grid_model(layout, inputs.fast_regions, inputs.pitch, inputs.cut_ohms, inputs.sheet_ohms, args.cold,
                            args)
    return ohms, changed


def half_pitch_east(inputs, args, east_um):
    """A second pair midway between the pairs east of east_um: a stack at each rail under the new straps, and
    the straps' share of the region halved in those columns."""
    layout = copy.deepcopy(inputs.layout)
    units = layout["units"]
    added = 0
    for net in ("VDD", "VSS"):
        straps = sorted(strap[2] for strap in layout["straps"][net])
        stacks = layout["stacks"][net]
        model = next(vias for vias in stacks.values() if any(layout["vias"][via][0] == "Metal1" for via in vias))
        middles = [(a + b) // 2 for a, b in zip(straps, straps[1:]) if (a + b) / 2 / units >= east_um]
        if straps[-1] / units >= east_um:
            middles.append(straps[-1] + (straps[-1] - straps[-2]) // 2)
        for layer, width, start, end in layout["rails"][net]:
            left, right = sorted((start[0], end[0]))
            for x in middles:
                if left <= x <= right:
                    stacks[(x, start[1])] = list(model)
                    added += 1
    ohms = droop.grid_model(layout, inputs.fast_regions, inputs.pitch, inputs.cut_ohms, inputs.sheet_ohms, args.cold,
                            args)
    for region in inputs.fast_regions:
        if region["x0_um"] >= east_um - 1:
            ohms[region["region"]][1] /= 2
    return ohms, added


def cell_areas(inputs):
    """Area of the logic cells in each region, by the centre of each cell, as power_map places them."""
    layout = inputs.layout
    units = layout["units"]
    _, _, columns, rows = power_map.regions_of(layout)
    names = [region["region"] for region in inputs.fast_regions]
    areas = dict.fromkeys(names, 0.0)
    for master, x, y, orient in layout["components"].values():
        if power_map.FILL.match(master) or master in power_map.DECAP_PF:
            continue
        width, height = inputs.sizes[master]
        if width * height >= 1e4:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        areas[names[power_map.locate(columns, rows, x / units + width / 2, y / units + height / 2)]] += width * height
    return areas


def cell_utilization(region, areas):
    """Share of the region's rows that its cells take: the rest holds fill and decap."""
    rows = areas[region["region"]] + region["free_um2"]
    return areas[region["region"]] / rows if rows > 0 else 0.0


def density_cap(inputs, cap, areas):
    """Regions over the cap give the excess share of their cells' charge to their neighbours, evenly, and take
    decap into the rows that their cells leave."""
    charges = copy.deepcopy(inputs.fast_charges)
    regions = copy.deepcopy(inputs.fast_regions)
    by_place = {(region["column"], region["row"]): region for region in regions}
    capped = []
    for region in inputs.fast_regions:
        used = cell_utilization(region, areas)
        if not region["cells"] or used <= cap:
            continue
        keep = cap / used
        neighbours = [by_place[(region["column"] + dx, region["row"] + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      if (dx or dy) and (region["column"] + dx, region["row"] + dy) in by_place
                      and by_place[(region["column"] + dx, region["row"] + dy)]["cells"]]
        if not neighbours:
            continue
        own = charges[region["region"]]["cells"]
        moved = [charge * (1 - keep) for charge in own]
        charges[region["region"]]["cells"] = [charge * keep for charge in own]
        for neighbour in neighbours:
            charges[neighbour["region"]]["cells"] = [charge + part / len(neighbours) for charge, part
                                                     in zip(charges[neighbour["region"]]["cells"], moved)]
        cell_um2 = areas[region["region"]] * (1 - keep)
        target = next(item for item in regions if item["region"] == region["region"])
        target["decap_pf"] += cell_um2 * droop.DECAP_FF_PER_UM2 * 1e-3
        capped.append(region["region"])
    return regions, charges, capped


def more_decap(inputs, names, picofarads):
    regions = copy.deepcopy(inputs.fast_regions)
    for region in regions:
        if region["region"] in names:
            region["decap_pf"] += picofarads
    return regions


def fewer_registers(inputs, names, factor):
    charges = copy.deepcopy(inputs.fast_charges)
    for name in names:
        charges[name]["cells"] = [charge * factor for charge in charges[name]["cells"]]
    return charges


def line(label, results, bound, names, inputs=None, args=None):
    over = sum(1 for item in results.values() if max(item["droops"]) > item["bound_mv"])
    cells = []
    for name in names:
        item = results[name]
        cells.append(f"{name} {max(item['droops']):6.1f} of {item['bound_mv']:6.1f} mV ({item['bound_mv'] - max(item['droops']):+6.1f})")
    worst = max(results.values(), key=lambda item: max(item["droops"]) - item["bound_mv"])
    needed = ""
    if inputs is not None:
        needed = f"; needs {max(needed_hold_ns(inputs, args, item) for item in results.values()):.3f} ns"
    print(f"levers: {label:44} {'; '.join(cells)}; {over:3d} over, worst {worst['region']['region']} "
          f"{max(worst['droops']) - worst['bound_mv']:+.1f} mV; bound {bound:.1f} mV{needed}")


def main():
    parser = droop.argument_parser()
    parser.description = __doc__.splitlines()[0]
    parser.add_argument("--region", action="append", required=True, help="region to print, such as c11r05")
    parser.add_argument("--hold-ns", type=float, action="append", default=[], help="hold slack to try")
    parser.add_argument("--cut-layers", action="append", default=[],
                        help="comma-separated cut layers whose stack vias one cut lever doubles; repeat for more levers")
    parser.add_argument("--east-um", type=float, default=1000.0, help="the strap lever halves the pitch east of this x")
    parser.add_argument("--register-factor", type=float, action="append", default=[],
                        help="share of the named regions' cell charge left by the register lever")
    parser.add_argument("--density-cap", type=float, action="append", default=[],
                        help="cell utilization that the density lever caps every region at")
    parser.add_argument("--decap-pf", type=float, action="append", default=[],
                        help="decap that the decap lever adds to each named region")
    parser.add_argument("--combine-hold-ns", type=float, help="hold slack of the combined lever")
    parser.add_argument("--combine", default="", help="comma-separated levers to combine with it: cuts (the first "
                        "--cut-layers set), topcuts (the second), straps, density (the first --density-cap)")
    args = parser.parse_args()
    try:
        inputs = droop.prepare(args)
        names = args.region
        for name in names:
            if name not in {region["region"] for region in inputs.fast_regions}:
                raise InputError(f"no region {name}")
        base, bound = fast_results(inputs, args)
        print(f"levers: {args.fast_corner}, hold slack {inputs.figures['hold_ns']:.3f} ns over "
              f"{inputs.figures['fast_insertion_ns']:.3f} ns of insertion, window {inputs.fast_window:.3f} ns")
        line("as it stands", base, bound, names)
        for name in names:
            print(f"levers: {name} meets its bound at a hold slack of {needed_hold_ns(inputs, args, base[name]):.3f} ns")
        worst_needed = max(needed_hold_ns(inputs, args, item) for item in base.values())
        print(f"levers: every region meets its bound at a hold slack of {worst_needed:.3f} ns")
        for hold in args.hold_ns:
            results, bound = fast_results(inputs, args, hold_ns=hold)
            line(f"hold slack {hold:.3f} ns", results, bound, names)
        cut_sets = args.cut_layers or ["Via2,Via3,Via4"]
        cut_levers = []
        for layers in cut_sets:
            cut_ohms, changed = more_cuts(inputs, args, layers)
            cut_levers.append(cut_ohms)
            results, bound = fast_results(inputs, args, ohms=cut_ohms)
            line("cuts: " + (", ".join(changed) or f"no stack via on {layers}"), results, bound, names, inputs, args)
        strap_ohms, added = half_pitch_east(inputs, args, args.east_um)
        results, bound = fast_results(inputs, args, ohms=strap_ohms)
        line(f"straps: half pitch east of {args.east_um:.0f} um ({added} stacks)", results, bound, names, inputs, args)
        for factor in args.register_factor:
            results, bound = fast_results(inputs, args, charges=fewer_registers(inputs, names, factor))
            line(f"registers: cell charge x {factor:.2f} in {', '.join(names)}", results, bound, names, inputs, args)
        areas = cell_areas(inputs)
        for name in names:
            print(f"levers: {name} cell utilization {cell_utilization(next(region for region in inputs.fast_regions if region['region'] == name), areas):.3f}")
        density_levers = []
        for cap in args.density_cap:
            regions, charges, capped = density_cap(inputs, cap, areas)
            density_levers.append((regions, charges))
            results, bound = fast_results(inputs, args, charges=charges, regions=regions)
            line(f"density: cap {cap:.2f} in {len(capped)} regions", results, bound, names, inputs, args)
        for picofarads in args.decap_pf:
            results, bound = fast_results(inputs, args, regions=more_decap(inputs, names, picofarads))
            line(f"decap: {picofarads:.0f} pF more in {', '.join(names)}", results, bound, names, inputs, args)
        if args.combine_hold_ns is not None:
            chosen = [lever for lever in args.combine.split(",") if lever]
            ohms = charges = regions = None
            grid_levers = {"cuts": cut_levers[0], "topcuts": cut_levers[1] if len(cut_levers) > 1 else None,
                           "straps": strap_ohms}
            for lever in chosen:
                if lever in grid_levers and grid_levers[lever] is not None:
                    if ohms is not None:
                        raise InputError("only one grid lever is combined")
                    ohms = grid_levers[lever]
                elif lever == "density" and density_levers:
                    regions, charges = density_levers[0]
                else:
                    raise InputError(f"no lever {lever} to combine")
            results, bound = fast_results(inputs, args, ohms=ohms, charges=charges, regions=regions,
                                          hold_ns=args.combine_hold_ns)
            line(f"hold {args.combine_hold_ns:.3f} ns with {'+'.join(chosen) or 'nothing else'}", results, bound,
                 names, inputs, args)
            for name in names:
                print(f"levers: combined, {name} meets its bound at a hold slack of "
                      f"{needed_hold_ns(inputs, args, results[name]):.3f} ns")
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"levers: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

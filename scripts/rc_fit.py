"""Fit the global-route estimate's layer and via RC to a routed layout's extraction."""

import argparse
import csv
import heapq
import os
import sys
from multiprocessing import Pool

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = ["slow", "fast"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
ENDPOINT_COUNT = 1000
MEAN_LIMIT = 0.005
SPREAD_LIMIT = 0.02
SPREAD_SHARE = 0.95

# Probe scale of rc_measure.tcl: 1 kohm and 1 pF a um, 1 kohm a via
PROBE_OHMS = 1000.0
PROBE_PF = 1.0


class InputError(Exception):
    pass


# SPEF
def spef_nets(path):
    """Yield (net, driver, loads, caps, resistors) for every D_NET of a SPEF."""
    if not os.path.exists(path):
        raise InputError(f"no SPEF {path}")
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if not line.strip():
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": resolve(names, fields[1]), "total": float(fields[2]),
                       "drivers": [], "loads": [], "caps": {}, "resistors": []}
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                if net is None:
                    raise InputError(f"{path}:{number}: *END outside a net")
                yield net
                net = None
                section = None
                continue
            fields = line.split()
            if fields[0].startswith("*") and fields[0][1:2].isalpha() and len(fields[0]) > 2:
                section = None
                continue
            try:
                if section == "map":
                    names[fields[0][1:]] = fields[1]
                elif section == "conn":
                    pin = resolve(names, fields[1])
                    direction = fields[2]
                    # An input port drives its net, an output port is a load
                    drives = direction in ("O", "B") if fields[0] == "*I" else direction in ("I", "B")
                    (net["drivers"] if drives else net["loads"]).append(pin)
                elif section == "cap":
                    node = resolve(names, fields[1])
                    net["caps"][node] = net["caps"].get(node, 0.0) + float(fields[-1])
                elif section == "res":
                    net["resistors"].append((resolve(names, fields[1]), resolve(names, fields[2]), float(fields[3])))
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if net is not None:
        raise InputError(f"{path}: the last net has no *END")


def resolve(names, token):
    """Name of a SPEF node, without the escapes that the database lacks."""
    if not token.startswith("*"):
        return token.replace("\\", "")
    head, _, pin = token[1:].partition(":")
    name = names.get(head, head).replace("\\", "")
    return f"{name}:{pin}" if pin else name


def net_paths(net):
    """Driver-to-load resistance and Elmore delay (ohm, ps) of each load."""
    if len(net["drivers"]) != 1 or not net["resistors"]:
        return {}
    adjacent = {}
    for first, second, ohms in net["resistors"]:
        adjacent.setdefault(first, []).append((second, ohms))
        adjacent.setdefault(second, []).append((first, ohms))
    root = net["drivers"][0]
    if root not in adjacent:
        return {}

    # Shortest-resistance tree, so that a loop of the routed metal counts once
    distance = {root: 0.0}
    parent = {root: (None, 0.0)}
    order = []
    queue = [(0.0, root)]
    done = set()
    while queue:
        ohms, node = heapq.heappop(queue)
        if node in done:
            continue
        done.add(node)
        order.append(node)
        for other, step in adjacent[node]:
            if other not in done and ohms + step < distance.get(other, float("inf")):
                distance[other] = ohms + step
                parent[other] = (node, step)
                heapq.heappush(queue, (ohms + step, other))

    below = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    elmore = {root: 0.0}
    for node in order[1:]:
        up, step = parent[node]
        elmore[node] = elmore[up] + step * below[node]
    return {load: (distance[load], elmore[load]) for load in net["loads"] if load in distance}


def summarize(path):
    nets = {}
    loads = {}
    for net in spef_nets(path):
        paths = net_paths(net)
        worst = max(paths.values(), default=(0.0, 0.0))
        nets[net["name"]] = (net["total"], sum(r for _, _, r in net["resistors"]), worst[0], worst[1],
                             len(net["resistors"]))
        for load, values in paths.items():
            loads[(net["name"], load)] = values
    if not nets:
        raise InputError(f"{path} holds no nets")
    return nets, loads


def command_nets(args):
    nets, loads = summarize(args.spef)
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["net", "cap_pf", "res_sum_ohm", "path_res_ohm", "elmore_ps", "resistors"])
        for name, values in nets.items():
            writer.writerow([name, f"{values[0]:.6g}", f"{values[1]:.6g}", f"{values[2]:.6g}", f"{values[3]:.6g}", values[4]])
    if args.loads:
        with open(args.loads, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["net", "load", "path_res_ohm", "elmore_ps"])
            for (name, load), values in loads.items():
                writer.writerow([name, load, f"{values[0]:.6g}", f"{values[1]:.6g}"])
    print(f"rc_fit: {len(nets)} nets and {len(loads)} loads from {args.spef}")


def probe_one(item):
    layer, path, scale = item
    nets, loads = summarize(path)
    nets = {name: tuple(v / scale if i < 4 else v for i, v in enumerate(values)) for name, values in nets.items()}
    loads = {key: (values[0] / scale, values[1] / scale ** 2) for key, values in loads.items()}
    return layer, nets, loads


def command_probes(args):
    with Pool(min(4, len(args.probes))) as pool:
        results = pool.map(probe_one, [(*item.split("=", 1), args.scale) for item in args.probes])
    layers = [layer for layer, _, _ in results]
    missing = [name for name in METALS + CUTS if name not in layers]
    if missing:
        raise InputError(f"no probe for {' '.join(missing)}")
    names = list(results[0][1])
    load_keys = list(results[0][2])

    # Metal probes give a length from C and one from R, cut probes a count
    header = ["net"] + [f"clen_{m}" for m in METALS] + [f"rlen_{m}" for m in METALS] + [f"vias_{c}" for c in CUTS]
    table = {layer: (nets, loads) for layer, nets, loads in results}
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        for name in names:
            row = [name]
            row += [f"{table[m][0].get(name, (0.0, 0.0))[0] / PROBE_PF:.5g}" for m in METALS]
            row += [f"{table[m][0].get(name, (0.0, 0.0))[1] / PROBE_OHMS:.5g}" for m in METALS]
            row += [f"{table[c][0].get(name, (0.0, 0.0))[1] / PROBE_OHMS:.4g}" for c in CUTS]
            writer.writerow(row)
    with open(args.loads, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["net", "load"] + [f"path_{m}" for m in METALS] + [f"path_{c}" for c in CUTS])
        for key in load_keys:
            row = list(key) + [f"{table[layer][1].get(key, (0.0, 0.0))[0] / PROBE_OHMS:.5g}" for layer in METALS + CUTS]
            writer.writerow(row)
    print(f"rc_fit: probe lengths of {len(names)} nets and {len(load_keys)} loads")


# READING MEASUREMENTS
def read_csv(path, key):
    if not os.path.exists(path):
        raise InputError(f"no file {path}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise InputError(f"{path} holds no rows")
    table = {}
    for row in rows:
        if None in row.values() or None in row:
            raise InputError(f"{path}: a row has the wrong number of fields: {row}")
        if "net" in row:
            row["net"] = row["net"].replace("\\", "")
        table[tuple(row[k] for k in key) if isinstance(key, tuple) else row[key]] = row
    return table


def read_wire(path):
    """Lengths by layer and via count per net from report_wire_length -file."""
    if not os.path.exists(path):
        raise InputError(f"no file {path}")
    table = {}
    with open(path) as file:
        header = file.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise InputError(f"{path}: unknown header {header}")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            values = dict(zip(header[2:], map(float, fields[2:])))
            table[fields[1].replace("\\", "")] = values
    if not table:
        raise InputError(f"{path} holds no nets")
    return table


def number(row, name):
    try:
        return float(row[name])
    except (KeyError, ValueError):
        raise InputError(f"cannot read {name} of {row}")


# LEAST SQUARES
def nnls(matrix, target, iterations=200):
    """Lawson and Hanson's least squares with every coefficient 0 or more."""
    columns = matrix.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max(initial=0) <= 1e-12 * np.abs(gradient).max(initial=1):
            break
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            shrinking = passive & (trial <= 0)
            step = np.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def scatter(estimate, extracted):
    ratio = estimate / np.where(extracted > 0, extracted, np.nan)
    ratio = ratio[np.isfinite(ratio)]
    residual = estimate - extracted
    return {"sum_ratio": estimate.sum() / extracted.sum(), "median_ratio": float(np.median(ratio)),
            "p05_ratio": float(np.percentile(ratio, 5)), "p95_ratio": float(np.percentile(ratio, 95)),
            "rms": float(np.sqrt(np.mean(residual ** 2))),
            "r2": float(1 - np.sum(residual ** 2) / np.sum((extracted - extracted.mean()) ** 2))}


def platform_values(path):
    """Layer and via values of the platform's RC script."""
    values = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            name = options.get("-layer", options.get("-via"))
            values[name] = {"r": float(options.get("-resistance", "nan")), "c": float(options.get("-capacitance", "nan"))}
    return values


def lef_resistance(path):
    """Sheet resistance over default width for each metal, in ohm per um, and each cut's resistance in ohm."""
    metals, cuts = {}, {}
    layer = kind = None
    width = sheet = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind, width, sheet = words[1], None, None, None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 2 and width is None:
                width = float(words[1])
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                sheet = float(words[2])
            elif layer and kind == "CUT" and words[0] == "RESISTANCE":
                cuts[layer] = float(words[1])
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                if kind == "ROUTING" and sheet is not None and width:
                    metals[layer] = sheet / width
                layer = None
    missing = [name for name in METALS if name not in metals] + [name for name in CUTS if name not in cuts]
    if missing:
        raise InputError(f"{path}: no resistance for {', '.join(missing)}")
    return metals, cuts


def def_vias(path):
    """Vias that the router drew, by cut layer, from the routed DEF's nets."""
    counts = dict.fromkeys(CUTS, 0)
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                for word in line.split():
                    for cut in CUTS:
                        if word.startswith(cut + "_"):
                            counts[cut] += 1
    if not inside or not all(counts.values()):
        raise InputError(f"{path}: no routed vias on {', '.join(c for c, n in counts.items() if not n) or 'any layer'}")
    return counts


# FIT
def command_fit(args):
    measure = args.measure
    kinds = read_csv(f"{measure}/net_kinds.csv", "net")
    probe = read_csv(f"{measure}/nets_probe_slow.csv", "net")
    routed = read_wire(f"{measure}/wire_routed.csv")
    guides = read_wire(f"{measure}/wire_guides.csv")
    platform = platform_values(args.platform_rc)
    lef_ohms_per_um, kit_cut = lef_resistance(args.tech_lef)
    kit_via = {cut: kit_cut[cut] / 1000.0 for cut in CUTS}
    routed_vias = def_vias(args.def_file)

    names = [name for name in probe if name in kinds]
    if len(names) < 1000:
        raise InputError(f"only {len(names)} nets are both probed and in the routed layout")
    is_clock = np.array([kinds[n]["kind"] == "clock" for n in names])

    report = []
    values = {}
    probe_lengths = {}
    for corner in CORNERS:
        probe = read_csv(f"{measure}/nets_probe_{corner}.csv", "net")
        probe_loads = read_csv(f"{measure}/loads_probe_{corner}.csv", ("net", "load"))
        if any(n not in probe for n in names):
            raise InputError(f"the {corner} probes lack nets of the slow ones")
        clen = np.array([[number(probe[n], f"clen_{m}") for m in METALS] for n in names])
        extracted = read_csv(f"{measure}/nets_extracted_{corner}.csv", "net")
        estimate = read_csv(f"{measure}/nets_estimate_{corner}.csv", "net")
        loads_extracted = read_csv(f"{measure}/loads_extracted_{corner}.csv", ("net", "load"))

        # Capacitance by net against the estimate's own length on each layer
        keep = np.array([n in extracted and n in estimate for n in names])
        c_ext = np.array([number(extracted[n], "cap_pf") if k else 0.0 for n, k in zip(names, keep)])
        c_est = np.array([number(estimate[n], "cap_pf") if k else 0.0 for n, k in zip(names, keep)])
        used = [i for i, m in enumerate(METALS) if clen[keep, i].sum() > args.min_length]
        cap = nnls(clen[keep][:, used], c_ext[keep])
        c_fit = clen[:, used] @ cap
        layer_cap = {m: platform[m]["c"] for m in METALS}
        for i, value in zip(used, cap):
            layer_cap[METALS[i]] = value

        # Resistance by driver-to-load path. Each layer's wire keeps the
        # LEF's sheet resistance over its width and each cut the LEF's value,
        # each scaled by what the router drew against what the estimate
        # counts on that layer, and one factor a corner is fitted over all
        # paths. A free value for each layer traded Metal2 against Via2.
        keys = [key for key in probe_loads if key in loads_extracted and key[0] in kinds]
        if len(keys) < 1000:
            raise InputError(f"only {len(keys)} loads are both probed and extracted at the {corner} corner")
        columns = [f"path_{m}" for m in METALS] + [f"path_{c}" for c in CUTS]
        paths = np.array([[number(probe_loads[k], c) for c in columns] for k in keys])
        r_ext = np.array([number(loads_extracted[k], "path_res_ohm") for k in keys]) / 1000.0
        shape = []
        for i, m in enumerate(METALS):
            est = clen[:, i].sum()
            drawn = sum(v.get(f"{m}_wl", 0.0) for v in routed.values())
            shape.append(lef_ohms_per_um[m] / 1000.0 * (drawn / est if est > 0 and drawn > 0 else 1.0))
        for c in CUTS:
            est = sum(number(probe[n], f"vias_{c}") for n in names)
            shape.append(kit_cut[c] / 1000.0 * (routed_vias[c] / est if est > 0 else 1.0))
        shape = np.array(shape)
        model = paths @ shape
        factor = float(model @ r_ext / (model @ model))
        res = shape * factor
        layer_res = {m: res[i] for i, m in enumerate(METALS)}
        via_res = {c: res[len(METALS) + i] for i, c in enumerate(CUTS)}
        used_r = list(range(len(columns)))
        print(f"rc_fit: {corner} resistance factor {factor:.3f} over the LEF's values and the drawn-to-estimated counts")
        values[corner] = (layer_cap, layer_res, via_res, used, used_r)

        r_fit = paths[:, used_r] @ res
        loads_estimate = read_csv(f"{measure}/loads_estimate_{corner}.csv", ("net", "load"))
        if any(k not in loads_estimate for k in keys):
            raise InputError(f"the {corner} estimate lacks loads of the probes")
        r_est_paths = np.array([number(loads_estimate[k], "path_res_ohm") for k in keys]) / 1000.0
        probe_lengths[corner] = (clen.sum(axis=0), [sum(number(probe[n], f"vias_{c}") for n in names) for c in CUTS])
        for group, mask in (("all", keep), ("signal", keep & ~is_clock), ("clock", keep & is_clock)):
            before = scatter(c_est[mask], c_ext[mask])
            after = scatter(c_fit[mask], c_ext[mask])
            report.append((corner, group, "cap", before, after))
        load_clock = np.array([kinds[k[0]]["kind"] == "clock" for k in keys])
        for group, mask in (("all", np.ones(len(keys), bool)), ("signal", ~load_clock), ("clock", load_clock)):
            report.append((corner, group, "path_res", scatter(r_est_paths[mask], r_ext[mask]), scatter(r_fit[mask], r_ext[mask])))

    # PER-LAYER SUMMARY
    print(f"rc_fit: {len(names)} nets, of them {int(is_clock.sum())} clock nets, from {measure}")
    print(f"{'layer':8} {'estimate um':>12} {'(by corner)':>12} {'guides um':>12} {'routed um':>12}")
    for i, m in enumerate(METALS):
        print(f"{m:8} {probe_lengths['slow'][0][i]:12.0f} {probe_lengths['fast'][0][i]:12.0f} "
              f"{sum(v.get(f'{m}_wl', 0.0) for v in guides.values()):12.0f} {sum(v.get(f'{m}_wl', 0.0) for v in routed.values()):12.0f}")
    print("vias of the estimate: " + ", ".join(f"{c} {probe_lengths['slow'][1][i]:.0f}" for i, c in enumerate(CUTS))
          + f"; guides {sum(v['#vias'] for v in guides.values()):.0f}, routed {sum(v['#vias'] for v in routed.values()):.0f}")
    print(f"{'corner':6} {'layer':8} {'C pF/um':>10} {'platform':>10} {'R kohm/um':>10} {'platform':>10}")
    for corner in CORNERS:
        layer_cap, layer_res, via_res, _, _ = values[corner]
        for m in METALS:
            print(f"{corner:6} {m:8} {layer_cap[m]:10.4e} {platform[m]['c']:10.4e} {layer_res[m]:10.4e} {platform[m]['r']:10.4e}")
        for c in CUTS:
            print(f"{corner:6} {c:8} {'':10} {'':10} {via_res[c]:10.4e} {kit_via[c]:10.4e}")
    print(f"{'corner':6} {'nets':7} {'value':9} {'sum ratio':>18} {'median ratio':>18} {'5-95% ratio':>24} {'R2':>14}")
    for corner, group, quantity, before, after in report:
        print(f"{corner:6} {group:7} {quantity:9} {before['sum_ratio']:8.3f} -> {after['sum_ratio']:6.3f} "
              f"{before['median_ratio']:8.3f} -> {after['median_ratio']:6.3f} "
              f"{before['p05_ratio']:5.2f}-{before['p95_ratio']:4.2f} -> {after['p05_ratio']:4.2f}-{after['p95_ratio']:4.2f} "
              f"{before['r2']:6.3f} -> {after['r2']:5.3f}")

    # SET_WIRE_RC FROM ROUTED WIRE
    for group in ("signal", "clock"):
        for corner in CORNERS:
            extracted = read_csv(f"{measure}/nets_extracted_{corner}.csv", "net")
            chosen = [n for n in names if kinds[n]["kind"] == group and n in extracted and n in routed]
            length = sum(routed[n]["total_wl"] for n in chosen)
            cap = sum(number(extracted[n], "cap_pf") for n in chosen)
            res = sum(number(extracted[n], "res_sum_ohm") for n in chosen) / 1000.0
            print(f"set_wire_rc -{group} {corner}: {len(chosen)} nets, {length:.0f} um routed, "
                  f"C {cap / length:.4e} pF/um, R {res / length:.4e} kohm/um")

    # CALIBRATION FILE
    # One dictionary a corner, which libs.tcl applies to the whole session
    # before a repair at that corner.
    with open(args.out, "w") as file:
        file.write(f"# Generated by `{args.command_line}` from run {args.run} ({measure}); edit the generator, not this file.\n")
        file.write("set rc_calibration {\n")
        for corner in CORNERS:
            layer_cap, layer_res, via_res, used, used_r = values[corner]
            file.write(f"    {corner} {{\n")
            for m in METALS:
                file.write(f"        {m} {{{layer_res[m]:.5e} {layer_cap[m]:.5e}}}\n")
            for c in CUTS:
                file.write(f"        {c} {via_res[c]:.5e}\n")
            file.write("    }\n")
        file.write("}\n")
    print(f"rc_fit: wrote {args.out}")


# ENDPOINT AGREEMENT
def read_endpoints(path):
    table = read_csv(path, ("check", "endpoint"))
    for row in table.values():
        for name in ("slack", "launch", "capture"):
            number(row, name)
    return table


def agreement(estimate, extracted, check):
    ends = sorted((float(r["slack"]), key[1]) for key, r in extracted.items() if key[0] == check)
    if len(ends) < ENDPOINT_COUNT:
        raise InputError(f"only {len(ends)} {check} endpoints in the extraction")
    chosen = [name for _, name in ends[:ENDPOINT_COUNT]]
    missing = [name for name in chosen if (check, name) not in estimate]
    if missing:
        raise InputError(f"{len(missing)} {check} endpoints, such as {missing[0]}, have no estimate")
    pairs = [(estimate[(check, n)], extracted[(check, n)]) for n in chosen]
    difference = np.array([float(a["slack"]) - float(b["slack"]) for a, b in pairs])
    clock = np.array([(float(a["capture"]) - float(a["launch"])) - (float(b["capture"]) - float(b["launch"])) for a, b in pairs])
    return {"mean": float(difference.mean()), "p95": float(np.percentile(np.abs(difference), 95)),
            "within": float(np.mean(np.abs(difference) <= SPREAD_LIMIT)), "worst": float(difference[np.argmax(np.abs(difference))]),
            "clock_mean": float(clock.mean())}


def command_check(args):
    extracted = read_endpoints(f"{args.measure}/endpoints_extracted.csv")
    sets = [("before", f"{args.measure}/endpoints_estimate.csv")]
    if args.calibrated:
        sets.append(("after", f"{args.calibrated}/endpoints_estimate.csv"))
    failed = False
    print(f"rc_check: the {ENDPOINT_COUNT} worst endpoints by extraction, estimate minus extraction, in ns")
    print(f"{'':7} {'check':6} {'corner':6} {'mean':>8} {'p95 |d|':>8} {'within':>7} {'worst':>8} {'clock part':>10}")
    for label, path in sets:
        estimate = read_endpoints(path)
        for check, corner in (("hold", "fast"), ("setup", "slow")):
            figures = agreement(estimate, extracted, check)
            passes = abs(figures["mean"]) <= MEAN_LIMIT and figures["within"] >= SPREAD_SHARE
            print(f"{label:7} {check:6} {corner:6} {figures['mean']:8.4f} {figures['p95']:8.4f} {figures['within']:7.1%} "
                  f"{figures['worst']:8.4f} {figures['clock_mean']:10.4f} {'pass' if passes else 'FAIL'}")
            if label == sets[-1][0] and not passes:
                failed = True
    limits = f"mean within {MEAN_LIMIT} ns and {SPREAD_SHARE:.0%} within {SPREAD_LIMIT} ns"
    if failed:
        print(f"rc_check: FAIL, the {sets[-1][0]} estimate misses the agreement ({limits})")
        return 1
    print(f"rc_check: PASS, the {sets[-1][0]} estimate agrees ({limits})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets", help="summarize a SPEF by net and by load")
    nets.add_argument("--spef", required=True)
    nets.add_argument("--out", required=True)
    nets.add_argument("--loads")
    probes = commands.add_parser("probes", help="lengths and via counts from the probe estimates")
    probes.add_argument("--out", required=True)
    probes.add_argument("--loads", required=True)
    probes.add_argument("--scale", type=float, default=1.0)
    probes.add_argument("probes", nargs="+", metavar="LAYER=SPEF")
    fit = commands.add_parser("fit", help="fit layer and via RC and write the calibration file")
    fit.add_argument("--measure", required=True)
    fit.add_argument("--run", required=True)
    fit.add_argument("--out", required=True)
    fit.add_argument("--platform-rc", required=True)
    fit.add_argument("--tech-lef", required=True, help="technology LEF, for sheet and cut resistance")
    fit.add_argument("--def", dest="def_file", required=True, help="the run's routed DEF, for the vias drawn")
    fit.add_argument("--min-length", type=float, default=1000.0)
    fit.add_argument("--command", dest="command_line", required=True)
    check = commands.add_parser("check", help="compare endpoint slacks of estimate and extraction")
    check.add_argument("--measure", required=True)
    check.add_argument("--calibrated")
    args = parser.parse_args()
    try:
        if args.command == "nets":
            command_nets(args)
        elif args.command == "probes":
            command_probes(args)
        elif args.command == "fit":
            args.command = args.command_line
            command_fit(args)
        else:
            return command_check(args)
    except InputError as error:
        print(f"rc_fit: ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

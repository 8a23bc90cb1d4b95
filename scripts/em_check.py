#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

CSV_COLUMNS = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]
BIN = 10000  # spatial bin in DEF units
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


# TECHNOLOGY LEF

def read_tech_lef(path):
    layers, order, vias = {}, [], {}
    block = layer = via = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                    block = words[1]
                    if words[0] == "LAYER":
                        layer = {"name": words[1], "type": None, "width": None, "limit": None}
                    elif words[0] == "VIA":
                        via = {"name": words[1], "layer": None, "rects": {}}
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                    block = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block:
                if layer is not None and layer["type"] in ("ROUTING", "CUT"):
                    layers[layer["name"]] = layer
                    order.append(layer["name"])
                if via is not None:
                    vias[via["name"]] = via
                block = layer = via = None
            elif layer is not None and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer is not None and words[0] == "WIDTH" and len(words) == 3:
                layer["width"] = float(words[1])
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE":
                    raise InputError(f"{path}:{number}: only a single DCCURRENTDENSITY AVERAGE value is read: {line.strip()}")
                layer["limit"] = float(words[2])
            elif via is not None and words[0] == "LAYER":
                via["layer"] = words[1]
                via["rects"].setdefault(words[1], [])
            elif via is not None and words[0] == "RECT" and via["layer"]:
                via["rects"][via["layer"]].append([round(float(value) * 1000) for value in words[1:5]])
    if not layers:
        raise InputError(f"{path}: no routing or cut layers")
    return layers, order, vias


def cut_between(order, layers, lower, upper):
    if lower not in order or upper not in order:
        raise InputError(f"layer pair {lower}/{upper} is not in the technology LEF")
    first, last = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[first + 1:last] if layers[name]["type"] == "CUT"]
    if len(cuts) != 1:
        raise InputError(f"layers {lower} and {upper} are not joined by exactly one cut layer")
    return cuts[0]


# MACRO LEFS

def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "origin": (0, 0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "ORIGIN" and pin is None:
                    macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": None, "shapes": []}
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] in ("POWER", "GROUND"):
                        macro["pins"][pin["name"]] = pin["shapes"]
                    pin = None
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    if words[1] == "MASK":
                        words = words[:1] + words[3:]
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    pin["shapes"].append((layer, box))
                elif pin is not None and pin["use"] in ("POWER", "GROUND") and words[0] in ("POLYGON", "VIA"):
                    raise InputError(f"{path}:{number}: supply pin {pin['name']} has a {words[0]} shape, which is not read")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"macro {name} has no SIZE")
    return macros


def place_box(box, location, orient, size, origin):
    width, height = size
    x0, y0, x1, y1 = box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (min(ax, bx) + location[0], min(ay, by) + location[1], max(ax, bx) + location[0], max(ay, by) + location[1])


# DEF

def def_statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        raise InputError(f"DEF has no {section} section")
    body = text[start.end():end.start()]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def_vias(statements, tech_vias):
    vias = {}
    for words in statements:
        if words[0] != "-":
            raise InputError(f"DEF VIAS: cannot read {' '.join(words[:6])}")
        name = words[1]
        fields = collections.defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key].append([])
            else:
                fields[key][-1].append(word)
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise InputError(f"DEF via {name}: a cut PATTERN is not read")
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            enc = [int(value) for value in fields["ENCLOSURE"][0]]
            rows, cols = (int(value) for value in fields["ROWCOL"][0])
            origin = [int(value) for value in fields["ORIGIN"][0]] if "ORIGIN" in fields else [0, 0]
            offset = [int(value) for value in fields["OFFSET"][0]] if "OFFSET" in fields else [0, 0, 0, 0]
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            ox, oy = origin
            vias[name] = {
                "bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols, "cut_area": cut_x * cut_y / 1e6,
                "rowcol": f"{rows}x{cols}",
                bottom: (ox + offset[0] - half_x - enc[0], oy + offset[1] - half_y - enc[1],
                         ox + offset[0] + half_x + enc[0], oy + offset[1] + half_y + enc[1]),
                top: (ox + offset[2] - half_x - enc[2], oy + offset[3] - half_y - enc[3],
                      ox + offset[2] + half_x + enc[2], oy + offset[3] + half_y + enc[3]),
            }
        elif "RECT" in fields:
            rects = collections.defaultdict(list)
            for item in fields["RECT"]:
                numbers = [int(value) for value in item[1:] if value not in "()"]
                rects[item[0]].append(numbers[:4])
            vias[name] = fixed_via(name, rects)
        else:
            raise InputError(f"DEF via {name}: neither a VIARULE nor RECTs")
    for name, via in tech_vias.items():
        if name not in vias:
            try:
                vias[name] = fixed_via(name, via["rects"])
            except InputError:
                pass  # tech vias the DEF never places need not be complete
    return vias


def fixed_via(name, rects):
    if len(rects) != 3:
        raise InputError(f"via {name}: expected three layers, found {sorted(rects)}")
    layers = list(rects)
    bottom, cut, top = layers
    boxes = {}
    for layer in (bottom, top):
        boxes[layer] = (min(b[0] for b in rects[layer]), min(b[1] for b in rects[layer]),
                        max(b[2] for b in rects[layer]), max(b[3] for b in rects[layer]))
    first = rects[cut][0]
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": len(rects[cut]),
            "cut_area": (first[2] - first[0]) * (first[3] - first[1]) / 1e6, "rowcol": f"{len(rects[cut])} cuts",
            bottom: boxes[bottom], top: boxes[top]}


def read_special_nets(statements, vias, nets):
    wires = collections.defaultdict(list)
    placements = collections.defaultdict(list)
    pin_nets = {}
    for words in statements:
        if words[0] != "-":
            raise InputError(f"DEF SPECIALNETS: cannot read {' '.join(words[:6])}")
        net = words[1]
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 1] == "*":
                pin_nets[words[position + 2]] = net
            position = words.index(")", position) + 1
        if net not in nets:
            continue
        tokens = words[position:]
        index = 0
        layer = width = shape = None
        points = []
        while index < len(tokens):
            word = tokens[index]
            if word == "+" or word == "NEW":
                option = tokens[index + 1] if word == "+" else "NEW"
                if option in ("ROUTED", "FIXED", "COVER", "NEW"):
                    index += 2 if word == "+" else 1
                    layer, width = tokens[index], int(tokens[index + 1])
                    index += 2
                    shape, points = "STRIPE", []
                    continue
                if option == "SHAPE":
                    shape = tokens[index + 2]
                    index += 3
                    continue
                if option in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "STYLE"):
                    index += 3
                    continue
                if option == "RECT":
                    numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                    box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    wires[(net, tokens[index + 2])].append((*box, min(box[2] - box[0], box[3] - box[1]), "RECT"))
                    index += 11
                    continue
                raise InputError(f"DEF special net {net}: cannot read option {option}")
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    raise InputError(f"DEF special net {net}: cannot read point ( {' '.join(values)} )")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if points:
                    (ax, ay), half = points[-1], width / 2
                    if ax == x:
                        box = (x - half, min(ay, y), x + half, max(ay, y))
                    elif ay == y:
                        box = (min(ax, x), y - half, max(ax, x), y + half)
                    else:
                        raise InputError(f"DEF special net {net}: diagonal wire on {layer}")
                    wires[(net, layer)].append((*box, width, shape))
                points.append((x, y))
                index = close + 1
                continue
            if word in vias:
                if not points:
                    raise InputError(f"DEF special net {net}: via {word} without a point")
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    raise InputError(f"DEF special net {net}: via arrays (DO) are not read")
                via = vias[word]
                placements[(net, via["bottom"], via["top"])].append((points[-1][0], points[-1][1], word))
                index += 1
                continue
            if word == "MASK":
                index += 2
                continue
            raise InputError(f"DEF special net {net}: cannot read '{word}' (unknown via or keyword)")
    return wires, placements, pin_nets


def read_def(path, tech_vias, nets, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or int(units.group(1)) != 1000:
        raise InputError(f"{path}: expected UNITS DISTANCE MICRONS 1000")
    vias = read_def_vias(def_statements(text, "VIAS"), tech_vias) if re.search(r"^VIAS\s", text, re.M) else {}
    wires, placements, pin_nets = read_special_nets(def_statements(text, "SPECIALNETS"), vias, nets)
    for net in nets:
        if not any(key[0] == net for key in wires):
            raise InputError(f"{path}: special net {net} has no wires")

    # SRAM SUPPLY PINS
    components = []
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise InputError(f"{path}: no COMPONENTS section")
    master_pattern = "|".join(re.escape(name) for name in macros) or "(?!)"
    for match in re.finditer(rf"-\s+(\S+)\s+({master_pattern})\s+([^;]*);", text[start.end():end.start()]):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place or place.group(3) not in ORIENTATIONS:
            raise InputError(f"{path}: component {name} ({master}) is not placed")
        components.append((name, master, (int(place.group(1)), int(place.group(2))), place.group(3)))
    for name, master, location, orient in components:
        macro = macros[master]
        for pin, shapes in macro["pins"].items():
            net = pin_nets.get(pin)
            if net not in nets:
                continue
            for layer, box in shapes:
                placed = place_box(box, location, orient, macro["size"], macro["origin"])
                width = min(placed[2] - placed[0], placed[3] - placed[1])
                wires[(net, layer)].append((*placed, width, f"{master} {pin}"))
    return vias, wires, placements, components


# SPATIAL INDEX

def bins_of(box, margin=0):
    for bx in range(int((box[0] - margin) // BIN), int((box[2] + margin) // BIN) + 1):
        for by in range(int((box[1] - margin) // BIN), int((box[3] + margin) // BIN) + 1):
            yield bx, by


def index_boxes(items, box_of):
    table = collections.defaultdict(list)
    for item in items:
        for key in bins_of(box_of(item)):
            table[key].append(item)
    return table


def via_box(x, y, via, layer):
    box = via[layer]
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def distance(point, box):
    dx = max(box[0] - point[0], point[0] - box[2], 0)
    dy = max(box[1] - point[1], point[1] - box[3], 0)
    return max(dx, dy)


# CURRENTS

def read_currents(path):
    with open(path) as text:
        header = [column.strip() for column in text.readline().split(",")]
        if len(header) != 7 or any(not name.startswith(want) for name, want in zip(header, CSV_COLUMNS)):
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: not a number in '{line.strip()}'")
            x0, y0, x1, y1, current = values
            yield (number, fields[0], (round(x0 * 1000), round(y0 * 1000)), fields[3],
                   (round(x1 * 1000), round(y1 * 1000)), abs(current))


def check_net(net, path, layers, order, vias, wires, placements, args, results, counts, errors):
    wire_index = {key[1]: index_boxes(boxes, lambda item: item[:4]) for key, boxes in wires.items() if key[0] == net}
    rails = collections.defaultdict(list)
    for box in wires.get((net, "Metal1"), []):
        if box[5] == "FOLLOWPIN":
            rails[(box[1] + box[3]) / 2].append(box)
    rail_rows = sorted(rails)
    via_index = {}
    for (owner, bottom, top), items in placements.items():
        if owner != net:
            continue
        spans = [(x, y, name, via_box(x, y, vias[name], bottom), via_box(x, y, vias[name], top)) for x, y, name in items]
        via_index[(bottom, top)] = index_boxes(spans, lambda item: (min(item[3][0], item[4][0]), min(item[3][1], item[4][1]),
                                                                     max(item[3][2], item[4][2]), max(item[3][3], item[4][3])))
    reach = round(args.pin_reach * 1000)
    near = round(args.via_reach * 1000)
    via_current = collections.defaultdict(float)
    via_resistors = collections.Counter()
    worst_near = 0

    def record(layer, carrier, current, density, limit, where):
        entry = results[(layer, carrier)]
        entry["count"] += 1
        entry["limit"] = limit
        if current > entry["current"]:
            entry["current"] = current
        if density / limit > entry["ratio"]:
            entry.update(density=density, ratio=density / limit, where=f"{net} {where}")

    resistors = 0
    for number, layer0, point0, layer1, point1, current in read_currents(path):
        resistors += 1
        if layer0 == layer1:
            if layer0 not in layers or layers[layer0]["type"] != "ROUTING":
                errors.append(f"{path}:{number}: {layer0} is not a routing layer")
                continue
            table = wire_index.get(layer0, {})
            found = [box for box in table.get((point0[0] // BIN, point0[1] // BIN), [])
                     if distance(point0, box) == 0 and distance(point1, box) == 0]
            where = f"({(point0[0] + point1[0]) / 2000:.2f}, {(point0[1] + point1[1]) / 2000:.2f})"
            if found:
                box = min(found, key=lambda item: item[4])
                width = box[4] / 1000
                kind = box[5].lower() if box[5] in ("STRIPE", "FOLLOWPIN", "DRCFILL", "RECT") else "SRAM pin"
                carrier = f"{kind} {width:.2f} um"
                counts[(net, layer0, carrier)] += 1
            else:
                # The analysis also puts nodes in the cells' own pin shapes
                # beside a rail. Such a resistor is held to the layer's
                # minimum width, because the cells' pin shapes are not read.
                row = None
                if layer0 == "Metal1" and rail_rows:
                    middle = (point0[1] + point1[1]) / 2
                    row = min(rail_rows, key=lambda value: abs(value - middle))
                    spans = [box for box in rails[row] if box[0] <= min(point0[0], point1[0]) and max(point0[0], point1[0]) <= box[2]]
                    if abs(point0[1] - row) > reach or abs(point1[1] - row) > reach or not spans:
                        row = None
                if row is None:
                    errors.append(f"{path}:{number}: no {layer0} wire of {net} holds the resistor {where}")
                    continue
                width = layers[layer0]["width"]
                carrier = f"cell pin, minimum {width:.2f} um"
                counts[(net, layer0, carrier)] += 1
            limit = layers[layer0]["limit"]
            if limit is None:
                errors.append(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
                continue
            record(layer0, carrier, current * 1000, current * 1000 / width, limit, where)
        else:
            try:
                lower, upper = sorted((layer0, layer1), key=order.index)
                cut_between(order, layers, lower, upper)
            except (InputError, ValueError):
                errors.append(f"{path}:{number}: {layer0} to {layer1} is not a via between neighbouring layers")
                continue
            # A via's ends sit on the nearest node of each layer, which may lie
            # outside the via's metal, so the nearest via within reach is taken.
            low_point, high_point = (point0, point1) if layer0 == lower else (point1, point0)
            table = via_index.get((lower, upper), {})
            candidates = set()
            for point in (low_point, high_point):
                for key in bins_of((*point, *point), near):
                    candidates.update(table.get(key, []))
            scored = sorted((min(distance(low_point, item[3]), distance(high_point, item[4])), item[:3]) for item in candidates)
            where = f"({high_point[0] / 1000:.2f}, {high_point[1] / 1000:.2f})"
            if not scored or scored[0][0] > near:
                errors.append(f"{path}:{number}: no {lower}-{upper} via of {net} within {args.via_reach} um of {where}")
                continue
            if len(scored) > 1 and scored[1][0] == scored[0][0]:
                errors.append(f"{path}:{number}: two {lower}-{upper} vias of {net} are equally near {where}")
                continue
            gap, placement = scored[0]
            exact = placement[:2] in (low_point, high_point)
            counts[(net, f"{lower}-{upper}", "at via origin" if exact else ("inside via" if gap == 0 else "near via"))] += 1
            worst_near = max(worst_near, gap)
            via_current[(lower, upper, placement)] += current
            via_resistors[(lower, upper, placement)] += 1

    if resistors == 0:
        errors.append(f"{path}: no resistors")

    # One via can stand as several resistors, so its current is their sum.
    for (lower, upper), items in ((key[1:], value) for key, value in placements.items() if key[0] == net):
        cut = cut_between(order, layers, lower, upper)
        limit = layers[cut]["limit"]
        if limit is None:
            errors.append(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
            continue
        for x, y, name in items:
            key = (lower, upper, (x, y, name))
            if key not in via_current:
                counts[(net, cut, "via without resistor")] += 1
                errors.append(f"{path}: no resistor stands for the {name} via of {net} at ({x / 1000:.2f}, {y / 1000:.2f})")
                continue
            counts[(net, cut, f"vias of {via_resistors[key]} resistors")] += 1
            via = vias[name]
            total = via_current[key] * 1000
            if args.via_limit == "per-cut":
                density = total / via["cuts"]
            else:
                density = total / (via["cuts"] * via["cut_area"])
            record(cut, via["rowcol"], total, density, limit, f"({x / 1000:.2f}, {y / 1000:.2f})")
    counts[(net, "via", "largest node offset um")] = worst_near / 1000


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology's DC limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv from the static IR analysis, one a net")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--via-limit", choices=["per-cut", "per-area"], default="per-cut",
                        help="read a cut layer's DCCURRENTDENSITY as mA per cut or as mA per um2 of cut")
    parser.add_argument("--pin-reach", type=float, default=1.89,
                        help="um from a Metal1 rail's centre line within which a node counts as a cell pin on that rail")
    parser.add_argument("--via-reach", type=float, default=2.0,
                        help="um from a via's metal within which a resistor's node is matched to it")
    args = parser.parse_args()

    results = collections.defaultdict(lambda: {"count": 0, "current": 0.0, "density": 0.0, "ratio": 0.0, "limit": 0.0, "where": ""})
    counts = collections.Counter()
    errors = []
    try:
        nets = []
        for path in args.currents:
            name = os.path.basename(path)
            if not name.endswith(".current.csv"):
                raise InputError(f"{path}: expected NET.current.csv")
            nets.append(name[:-len(".current.csv")])
        layers, order, tech_vias = read_tech_lef(args.tech_lef)
        macros = read_macro_lefs(args.macro_lef)
        vias, wires, placements, components = read_def(args.def_path, tech_vias, nets, macros)
        for net, path in zip(nets, args.currents):
            check_net(net, path, layers, order, vias, wires, placements, args, results, counts, errors)
    except (InputError, OSError) as problem:
        print(f"em_check: ERROR {problem}")
        return 2

    unit = "mA/cut" if args.via_limit == "per-cut" else "mA/um2"
    print(f"em_check: DEF {args.def_path}")
    print(f"em_check: technology LEF {args.tech_lef}")
    for path in args.macro_lef:
        print(f"em_check: macro LEF {path}")
    for path in args.currents:
        print(f"em_check: currents {path}")
    print(f"em_check: {len(components)} SRAMs placed, cut limits read as {unit} ({args.via_limit})")
    print()

    # MATCHES
    print(f"{'net':<5} {'layer':<16} {'matched as':<28} {'count':>8}")
    for (net, layer, how), value in sorted(counts.items()):
        shown = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"{net:<5} {layer:<16} {how:<28} {shown:>8}")
    print()

    # CURRENT DENSITY
    rank = {name: position for position, name in enumerate(order)}
    print(f"{'layer':<10} {'carrier':<28} {'count':>7} {'worst mA':>9} {'density':>9} {'limit':>7} {'unit':<7} {'ratio':>6}  worst at")
    worst = (0.0, "")
    for (layer, carrier), entry in sorted(results.items(), key=lambda item: (rank[item[0][0]], item[0][1])):
        routing = layers[layer]["type"] == "ROUTING"
        density_unit = "mA/um" if routing else unit
        print(f"{layer:<10} {carrier:<28} {entry['count']:>7} {entry['current']:>9.4f} {entry['density']:>9.4f} "
              f"{entry['limit']:>7.3g} {density_unit:<7} {entry['ratio']:>6.3f}  {entry['where']}")
        if entry["ratio"] > worst[0]:
            worst = (entry["ratio"], f"{layer} {carrier} {entry['where']}")
    print()

    if errors:
        for line in errors[:20]:
            print(f"em_check: ERROR {line}")
        print(f"em_check: FAIL, {len(errors)} resistors, vias or limits could not be matched")
        return 2
    if worst[0] > 1.0:
        over = sum(1 for entry in results.values() if entry["ratio"] > 1.0)
        print(f"em_check: FAIL, {over} layer groups over their limit, worst ratio {worst[0]:.3f} at {worst[1]}")
        return 1
    print(f"em_check: PASS, worst ratio {worst[0]:.3f} at {worst[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

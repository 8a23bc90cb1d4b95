#!/usr/bin/env python3
"""Hold a floorplan DEF and a placed DEF to the floorplan and scan targets.

Usage: check_floorplan.py --settings flow/settings.mk [--setting NAME=VALUE ...] --floorplan F.def --placed P.def
       [--pin-reference PINS.csv] [--lef L.lef ...]
Exits 1 and lists every miss, or prints one line per check that passed.
"""
import argparse
import csv
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PINS_SOUTH = "N FN"      # orientations that leave an SRAM's pins on its south edge
PINS_NORTH = "S FS"
MANUFACTURING_GRID = 0.005
PLAN_COLUMN_GAP = 150.0
COLUMN_TRACK, ROW_TRACK = 0.48, 0.42  # macro corners go on whole tracks


# READERS

def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Z_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters, pitches, sites = {}, {}, {}
    for path in paths:
        master = layer = pin = site = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO" and len(words) == 2:
                    master = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
                elif words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "PITCH" and layer and master is None:
                    pitches[layer] = float(words[1])
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif master is not None and pin and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
    return masters, pitches, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.S):
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "status": None}
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)) / units,
                             y=int(placed.group(3)) / units, orient=placed.group(4))
        design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.S):
        name, rest = unescape(match.group(1)), match.group(3)
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        size = None
        if layer:
            width, height = (int(layer.group(4)) - int(layer.group(2))) / units, (int(layer.group(5)) - int(layer.group(3))) / units
            size = (height, width) if placed and placed.group(3) in ("E", "W", "FE", "FW") else (width, height)
        design["pins"][name] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "size": size,
            "x": int(placed.group(1)) / units if placed else None,
            "y": int(placed.group(2)) / units if placed else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        name, rest = unescape(match.group(1)), match.group(2)
        # Points of routed wires look like connections, as ( 120 * ) or ( * 340 ).
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)
                                if not re.match(r"-?\d", inst) and inst != "*"]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
            design["wire_layers"].add(layer)
    return design


# GEOMETRY

def box(design, name, masters):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    height = min(b[1] for b in rows[1:] if b[1] > rows[0][1]) - rows[0][1] if len(rows) > 1 else 0.0
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def gap(a, b):
    """Clear distance between two boxes, 0 where they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value):
    return abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) < 1e-6


def macro_roles(design, masters):
    roles = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        match = re.search(r"(?:^|\.)u_(dl[12]|ctx)(?:\.|$)", name)
        bank = re.search(r"\[([0-3])\]\.u_seed\.", name)
        roles[match.group(1) if match else f"seed{bank.group(1)}" if bank else name] = name
    return roles


# CHECKS

class Checks:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed.append(label)
        else:
            self.failures.append(f"{label}: {detail}" if detail else label)
        return condition


def derived_core(area, north_need, settings, site):
    """Core that the floorplan's rule gives for a cell and macro area: 54% full, the die at 1.6:1, whole sites and rows."""
    utilization, aspect = float(settings["CORE_UTILIZATION"]), float(settings["CORE_ASPECT"])
    margin_x, margin_y = (float(value) for value in settings["CORE_MARGINS"].split())
    width = max(math.sqrt(area / utilization * aspect), north_need)
    width = math.ceil(width / site[0] - 1e-6) * site[0]
    height = math.ceil(((width + 2 * margin_x) / aspect - 2 * margin_y) / site[1] - 1e-6) * site[1]
    return width, height


def whole(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_outline(checks, floorplan, masters, sites, settings):
    core = core_box(floorplan)
    die = floorplan["die"]
    site = sites.get("CoreSite")
    if not checks.expect(site is not None, "core site in the LEFs"):
        return
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in floorplan["components"].values():
        width, height = masters.get(component["master"], {}).get("size", (0.0, 0.0))
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    target = 100.0 * float(settings["CORE_UTILIZATION"])
    checks.expect(abs(utilization - target) <= 2.0, "utilization at the floorplan",
                  f"{utilization:.1f}% against {target:.0f}%")

    # The north edge holds DL1, the context SRAM, two halos, the MAC channel's
    # logic and the track that the context SRAM's corner may lose.
    roles = macro_roles(floorplan, masters)
    north_need = 2 * float(settings["MACRO_HALO"]) + float(settings["MAC_CHANNEL_LOGIC"]) + COLUMN_TRACK
    for role in ("dl1", "ctx"):
        if role in roles:
            north_need += masters[floorplan["components"][roles[role]]["master"]]["size"][0]
    if settings.get("CORE_SIZE"):
        wanted, source = tuple(float(value) for value in settings["CORE_SIZE"].split()), "CORE_SIZE"
    else:
        wanted, source = derived_core(area, north_need, settings, site), "the netlist's area"
    checks.expect(abs(core_width - wanted[0]) < 1e-6 and abs(core_height - wanted[1]) < 1e-6, "core of the outline",
                  f"{core_width:.2f} x {core_height:.2f} um, {source} gives {wanted[0]:.2f} x {wanted[1]:.2f} um")
    checks.expect(whole(core_width, site[0]) and whole(core_height, site[1]), "core on whole sites and rows",
                  f"{core_width:.2f} x {core_height:.2f} um")
    margin_x, margin_y = (float(value) for value in settings["CORE_MARGINS"].split())
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    checks.expect(all(abs(found - wanted) < 1e-6 for found, wanted in zip(margins, (margin_x, margin_y) * 2)),
                  "core margins", "west, south, east, north " + ", ".join(f"{value:.2f}" for value in margins))
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["CORE_ASPECT"])
    checks.expect(width > height, "long edges north and south", f"{width:.1f} x {height:.1f} um")
    checks.expect(abs(width / height - aspect) <= 0.03, "outline aspect",
                  f"{width / height:.3f} against {aspect}")


def check_macros(checks, design, masters, settings):
    halo = float(settings["MACRO_HALO"])
    core = core_box(design)
    roles = macro_roles(design, masters)
    for role in ("dl1", "dl2", "ctx", "seed0", "seed1", "seed2", "seed3"):
        checks.expect(role in roles, f"macro {role} present")
    unknown = [role for role in roles if role not in ("dl1", "dl2", "ctx", "seed0", "seed1", "seed2", "seed3")]
    checks.expect(not unknown, "every macro has a role", ", ".join(unknown))
    boxes = {role: box(design, name, masters) for role, name in roles.items()}

    for role, name in roles.items():
        component = design["components"][name]
        checks.expect(component["orient"] in ("N", "S", "FN", "FS"), f"{role} orientation", component["orient"])
        checks.expect(component["status"] in ("FIXED", "FIRM"), f"{role} fixed", str(component["status"]))
        checks.expect(on_grid(component["x"]) and on_grid(component["y"]), f"{role} on the manufacturing grid",
                      f"{component['x']} {component['y']}")
        b = boxes[role]
        checks.expect(b[0] >= core[0] - 1e-6 and b[1] >= core[1] - 1e-6 and b[2] <= core[2] + 1e-6
                      and b[3] <= core[3] + 1e-6, f"{role} inside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            distance = gap(boxes[first], boxes[second])
            checks.expect(not overlaps(boxes[first], boxes[second]) and distance >= halo - 1e-6,
                          f"{first} and {second} apart by a halo", f"{distance:.1f} um")

    middle = (core[0] + 0.4 * (core[2] - core[0]), core[1] + 0.4 * (core[3] - core[1]),
              core[2] - 0.4 * (core[2] - core[0]), core[3] - 0.4 * (core[3] - core[1]))
    for role, b in boxes.items():
        checks.expect(not overlaps(b, middle), f"{role} outside the middle of the core")

    if not all(role in boxes for role in ("dl1", "dl2", "ctx", "seed0", "seed1", "seed2", "seed3")):
        return
    orient = {role: design["components"][name]["orient"] for role, name in roles.items()}
    dl1, dl2, ctx = boxes["dl1"], boxes["dl2"], boxes["ctx"]
    checks.expect(abs(dl1[0] - core[0]) < 1.0 and abs(dl1[3] - core[3]) < 1.0, "dl1 in the north-west corner")
    checks.expect(orient["dl1"] in PINS_SOUTH, "dl1 pins face south", orient["dl1"])
    channel = float(settings["MACRO_CHANNEL"])
    checks.expect(dl2[3] <= dl1[1] and dl2[0] < dl1[2] and dl1[0] < dl2[2], "dl2 under dl1")
    checks.expect(dl1[1] - dl2[3] >= channel - ROW_TRACK, "delay-line channel", f"{dl1[1] - dl2[3]:.2f} um")
    checks.expect(orient["dl2"] in PINS_NORTH, "dl2 pins face north", orient["dl2"])
    checks.expect(abs(ctx[3] - core[3]) < 1.0 and abs(ctx[2] - core[2]) < 1.0, "ctx in the north-east corner")
    mac_channel = 2 * halo + float(settings["MAC_CHANNEL_LOGIC"])
    checks.expect(ctx[0] - dl1[2] >= mac_channel - 1e-6, "MAC channel between dl1 and ctx",
                  f"{ctx[0] - dl1[2]:.2f} um against {mac_channel:.0f} um")
    checks.expect(orient["ctx"] in PINS_SOUTH, "ctx pins face south", orient["ctx"])

    center_x, center_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    seeds = [boxes[f"seed{index}"] for index in range(4)]
    group = (min(b[0] for b in seeds), min(b[1] for b in seeds), max(b[2] for b in seeds), max(b[3] for b in seeds))
    checks.expect((group[0] + group[2]) / 2 > center_x and (group[1] + group[3]) / 2 < center_y,
                  "seed banks in the south-east", f"group from x {group[0]:.2f} to {group[2]:.2f} um")
    columns = sorted({round(b[0], 2) for b in seeds})
    rows = sorted({round(b[1], 2) for b in seeds})
    if checks.expect(len(columns) == 2 and len(rows) == 2, "seed banks in two columns of two"):
        west = [b for b in seeds if round(b[0], 2) == columns[0]]
        east = [b for b in seeds if round(b[0], 2) == columns[1]]
        column_gap = min(b[0] for b in east) - max(b[2] for b in west)
        checks.expect(column_gap >= PLAN_COLUMN_GAP, "seed columns at least 150 um apart", f"{column_gap:.1f} um")
        checks.expect(abs(column_gap - float(settings["SEED_COLUMN_GAP"])) < COLUMN_TRACK, "seed column gap of the settings",
                      f"{column_gap:.2f} um")
        checks.expect(abs(max(b[2] for b in east) - core[2]) < 1.0 and abs(rows[0] - core[1]) < 1.0,
                      "seed banks on the core's east and south edges")
        lower_top = max(b[3] for b in seeds if round(b[1], 2) == rows[0])
        checks.expect(rows[1] - lower_top >= channel - ROW_TRACK, "seed channel", f"{rows[1] - lower_top:.2f} um")
        for index in range(4):
            upper = round(boxes[f"seed{index}"][1], 2) == rows[1]
            wanted = PINS_SOUTH if upper else PINS_NORTH
            checks.expect(orient[f"seed{index}"] in wanted, f"seed{index} pins face the channel",
                          orient[f"seed{index}"])


def check_keepouts(checks, design, masters, settings):
    """No row inside a halo, and once cells are on rows, no cell inside one."""
    halo = float(settings["MACRO_HALO"])
    roles = macro_roles(design, masters)
    zones = []
    for name in roles.values():
        b = box(design, name, masters)
        zones.append((name, (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)))
    rows_inside = [f"row at {row[1]:.2f}" for row in design["rows"] for name, zone in zones
                   if overlaps((row[0], row[1], row[2], row[1] + 1.0), zone)]
    checks.expect(not rows_inside, "no row in a macro halo", "; ".join(rows_inside[:5]))

    row_heights = {round(row[1], 3) for row in design["rows"]}
    cells = [name for name, component in design["components"].items()
             if component["status"] and masters.get(component["master"], {}).get("class") != "BLOCK"]
    if not all(round(design["components"][name]["y"], 3) in row_heights for name in cells):
        return
    intruders = []
    for name in cells:
        cell = box(design, name, masters)
        for macro, zone in zones:
            if overlaps(cell, zone):
                intruders.append(f"{name} in the halo of {macro}")
                break
    checks.expect(not intruders, "no cell in a macro halo", "; ".join(intruders[:5]))


def pin_side(design, pin):
    die = design["die"]
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


# Port groups as the pin stage knows them: pattern, side, and the span along
# the side from the macro boxes (flow/pins.tcl).
PIN_GROUPS = [
    ("west", r"dec_|clk_core$|rst_core_n$", "west"),
    ("east", r"fft_", "east"),
    ("north", r"mac_|clk_fab$|rst_fab_n$", "north"),
    ("south", r"eq_", "south"),
    ("test", r"scan_|test_mode$", "south"),
]


def pin_regions(boxes, halo):
    seeds = [boxes[f"seed{index}"] for index in range(4)]
    west_left = min(b[0] for b in seeds)
    west_right = max(b[2] for b in seeds if b[0] == west_left)
    east_left = min(b[0] for b in seeds if b[0] != west_left)
    return {
        "west": (60.0, boxes["dl2"][1] - halo),
        "east": (max(b[3] for b in seeds) + halo, boxes["ctx"][1] - halo),
        "north": (boxes["dl1"][2] + 10, boxes["ctx"][0] - 10),
        "south": (west_right + 10, east_left - 10),
        "test": (60.0, west_left - 60),
    }


def read_pin_reference(path):
    """Signal pins of a pin table (scripts/lef_pins.py): side, centre along it, layer and size."""
    with open(path) as text:
        rows = list(csv.DictReader(line for line in text if not line.startswith("#")))
    size = next((row["shapes"].split() for row in rows if row["pin"] == "SIZE"), None)
    if size is None:
        raise SystemExit(f"check_floorplan: {path} gives no SIZE")
    width, height = float(size[0]), float(size[1])
    pins = {}
    for row in rows:
        if row["use"] != "SIGNAL":
            continue
        layer, x0, y0, x1, y1 = row["shapes"].split()[:5]
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        side = ("west" if abs(x0) < 1e-6 else "east" if abs(x1 - width) < 1e-6 else
                "south" if abs(y0) < 1e-6 else "north")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        pins[row["pin"]] = {"side": side, "along": along, "layer": layer, "size": (x1 - x0, y1 - y0)}
    return pins


def check_pins(checks, design, masters, pitches, settings, reference=None):
    roles = macro_roles(design, masters)
    boxes = {role: box(design, name, masters) for role, name in roles.items()}
    top = LAYER_ORDER.index("Metal5")
    regions = None
    if all(role in boxes for role in ("dl1", "dl2", "ctx", "seed0", "seed1", "seed2", "seed3")):
        regions = pin_regions(boxes, float(settings["MACRO_HALO"]))
    misplaced, outside, high = [], [], []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > top:
            high.append(f"{name} on {pin['layer']}")
        for group, pattern, side in PIN_GROUPS:
            if not re.match(pattern, name):
                continue
            if pin_side(design, pin) != side:
                misplaced.append(f"{name} on the {pin_side(design, pin)} edge")
            elif regions:
                low, high_edge = regions[group]
                along = pin["y"] if side in ("west", "east") else pin["x"]
                if not low - 1e-6 <= along <= high_edge + 1e-6:
                    outside.append(f"{name} at {along:.2f}, {group} region {low:.2f} to {high_edge:.2f}")
            break
        else:
            misplaced.append(f"{name} has no side")
    checks.expect(not misplaced, "pin sides", "; ".join(misplaced[:8]))
    checks.expect(not outside, "pins inside their regions", "; ".join(outside[:8]))
    checks.expect(not high, "pins at most on Metal5", "; ".join(high[:8]))

    if reference is not None:
        placed = {name: pin for name, pin in design["pins"].items() if pin["x"] is not None}
        missing = sorted(set(reference) - set(placed))
        extra = sorted(set(placed) - set(reference))
        checks.expect(not missing and not extra, "pins of the reference",
                      f"missing {' '.join(missing[:5])}; extra {' '.join(extra[:5])}")
        changed = [name for name in sorted(set(reference) & set(placed))
                   if placed[name]["layer"] != reference[name]["layer"] or placed[name]["size"] is None
                   or any(abs(a - b) > 1e-6 for a, b in zip(placed[name]["size"], reference[name]["size"]))]
        checks.expect(not changed, "pin layers and shapes of the reference", " ".join(changed[:8]))
        reordered = []
        for side in ("west", "east", "south", "north"):
            names = [name for name in reference if reference[name]["side"] == side and name in placed]
            before = sorted(names, key=lambda name: (reference[name]["along"], name))
            after = sorted(names, key=lambda name: (placed[name]["y"] if side in ("west", "east") else placed[name]["x"], name))
            if before != after:
                first = next(index for index, (a, b) in enumerate(zip(before, after)) if a != b)
                reordered.append(f"{side} from {before[first]}")
        checks.expect(not reordered, "pin order of the reference on each side", "; ".join(reordered))

    spacing = int(settings["PIN_SPACING_TRACKS"])
    crowded = []
    groups = {}
    for name, pin in design["pins"].items():
        if pin["x"] is not None:
            groups.setdefault((pin_side(design, pin), pin["layer"]), []).append((name, pin))
    for (side, layer), members in groups.items():
        along = sorted(pin["x"] if side in ("north", "south") else pin["y"] for _, pin in members)
        least = spacing * pitches.get(layer, 0.0)
        for first, second in zip(along, along[1:]):
            if second - first < least - 1e-6:
                crowded.append(f"{side} {layer} {first:.2f} and {second:.2f}")
    checks.expect(not crowded, f"pins {spacing} tracks apart", "; ".join(crowded[:5]))
    south_layers = {pin["layer"] for name, pin in design["pins"].items() if name.startswith("eq_")}
    vertical = set(settings["PIN_LAYERS_VERTICAL"].split())
    checks.expect(south_layers == vertical, "south port on both vertical layers", " ".join(sorted(south_layers)))


def check_layers(checks, design, settings):
    top = LAYER_ORDER.index("Metal5")
    highest = settings["SIGNAL_LAYERS"].split("-")[-1]
    checks.expect(highest in LAYER_ORDER and LAYER_ORDER.index(highest) <= top,
                  "signal layers end at Metal5", settings["SIGNAL_LAYERS"])
    wires = [layer for layer in design["wire_layers"] if layer not in LAYER_ORDER[:top + 1]]
    checks.expect(not wires, "signal wires at most on Metal5", " ".join(sorted(wires)))


def check_chains(checks, design, masters, settings):
    components = design["components"]
    loads, drivers = {}, {}
    pin_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
            if inst == "PIN":
                is_input = design["pins"].get(pin, {}).get("direction") == "INPUT"
                (drivers if is_input else loads).setdefault(net, []).append((inst, pin))
                continue
            direction = masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))

    def clock_of(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for source, pin in drivers.get(net, []):
                if source == "PIN":
                    return pin
                net = pin_of.get((source, "CLK")) or pin_of.get((source, "A"))
                break
            else:
                return None
        return None

    def next_flops(net):
        """Scan flops whose SCD hangs on the net, through buffers, inverters and hold delay cells."""
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif re.match(r"sg13g2_(buf_|dlygate)", components[inst]["master"]) and pin == "A":
                    todo.append(pin_of.get((inst, "X")))
                elif re.match(r"sg13g2_inv_", components[inst]["master"]) and pin == "A":
                    todo.append(pin_of.get((inst, "Y")))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    # Spare flops wait unstitched for a metal-only change.
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    count = int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_FAB"])
    clocks = ["clk_core"] * int(settings["SCAN_CHAINS_CORE"]) + ["clk_fab"] * int(settings["SCAN_CHAINS_FAB"])
    stitched = set()
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if not checks.expect(port in design["pins"], f"chain {chain} has {port}"):
            continue
        net, members, end = design["pins"][port]["net"], [], None
        while True:
            following = next_flops(net)
            flops = [inst for inst, pin in following if inst != "PIN"]
            ports = [pin for inst, pin in following if inst == "PIN"]
            if f"scan_out[{chain}]" in ports:
                end = f"scan_out[{chain}]"
            if len(flops) != 1 or flops[0] in members:
                break
            members.append(flops[0])
            net = pin_of.get((flops[0], "Q"))
        checks.expect(end is not None and members, f"chain {chain} runs from scan_in to scan_out",
                      f"{len(members)} flops, ends {'at ' + end if end else 'open'}")
        chain_clocks = {clock_of(inst) for inst in members}
        checks.expect(chain_clocks == {clocks[chain]}, f"chain {chain} on {clocks[chain]} alone",
                      " ".join(sorted(str(clock) for clock in chain_clocks)))
        if members:
            checks.expect("meta_q" not in members[-1], f"chain {chain} ends off a synchronizer's first stage",
                          members[-1])
        stitched.update(members)
    missing = scan_flops - stitched
    checks.expect(not missing, "every scan flop on a chain", f"{len(missing)} left, such as {sorted(missing)[:3]}")
    spares_on_chains = spare_flops & stitched
    checks.expect(not spares_on_chains, "no spare flop on a chain", ", ".join(sorted(spares_on_chains)[:3]))
    checks.expect(scan_flops and not any(c["master"].startswith(("sg13g2_dfrbp", "sg13g2_dfrbpq"))
                                         for c in components.values()), "every flop is a scan flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting as the flow ran it, over the one in the file")
    parser.add_argument("--pin-reference", help="pin table whose sides, order, layers and shapes the pins keep")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for setting in args.setting:
        name, _, value = setting.partition("=")
        settings[name] = value.strip()
    masters, pitches, sites = read_lefs(args.lef or KIT_LEFS)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    checks = Checks()
    check_outline(checks, floorplan, masters, sites, settings)
    check_macros(checks, placed, masters, settings)
    check_keepouts(checks, placed, masters, settings)
    reference = read_pin_reference(args.pin_reference) if args.pin_reference else None
    check_pins(checks, placed, masters, pitches, settings, reference)
    check_layers(checks, placed, settings)
    check_chains(checks, placed, masters, settings)

    for failure in checks.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {len(checks.passed)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Gates of the release 1.3 counter clears on the 1.2 layout, mapped onto its free spare cells."""

import argparse
import csv
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import parse_liberty  # noqa: E402
from power_units import PowerError, read_netlist  # noqa: E402

SPARE = re.compile(r"spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")
COUNTERS = {"drops": "u_report.report_drops", "missed": "u_report.missed_bursts"}
GATES = {"drops": "u_report.u_drops_gate.u_icg", "missed": "u_report.u_missed_gate.u_icg"}
ERROR_FLOP = "u_cfg_regs.err_q"
READ_FLOPS = "u_cfg_regs.cfg_rdata"
PARSER = "u_mac_if.u_parser"
WIDTH = 1024
ALL = (1 << WIDTH) - 1

# SPARE KINDS
# Each logic function and the spare cells that can take it: the pins that
# carry its inputs, and the pins left on their tie net (hi or lo), which
# must hold the level that the function needs.
ROLES = {
    "INV": [("inv_1", ["A"], {}), ("inv_4", ["A"], {}), ("xnor2_1", ["A"], {"B": "lo"}),
            ("nand2_1", ["A"], {"B": "hi"}), ("nor2_1", ["A"], {"B": "lo"}),
            ("o21ai_1", ["B1"], {"A1": "hi", "A2": "hi"})],
    "NAND2": [("nand2_1", ["A", "B"], {}), ("o21ai_1", [("A1", "A2"), "B1"], {})],
    "NOR2": [("nor2_1", ["A", "B"], {}), ("a21oi_1", ["A1", "B1"], {"A2": "hi"}),
             ("o21ai_1", ["A1", "A2"], {"B1": "hi"})],
    "A21OI": [("a21oi_1", ["A1", "A2", "B1"], {})],
    "MUX2": [("mux2_1", ["A0", "A1", "S"], {})],
    "BUF": [("buf_4", ["A"], {})],
    "FLOP": [("sdfrbpq_1", ["D", "RESET_B"], {"SCE": "lo", "SCD": "lo"})],
}
TIE_LEVEL = {"hi": ALL, "lo": 0}


class EcoError(Exception):
    pass


# NETLIST AND PLACEMENT
class Design:
    def __init__(self, netlist_path, def_path, liberty_path):
        try:
            netlist = read_netlist(netlist_path)
            self.library = parse_liberty(liberty_path)
        except PowerError as error:
            raise EcoError(str(error))
        alias = {}
        for left, right in netlist.aliases:
            if left is not None and right is not None:
                alias[left] = right
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            cell = self.library.get(master)
            connection = {}
            for pin, _, net in pins:
                net = alias.get(net, net)
                connection[pin] = net
                if cell is None or cell.pins.get(pin, {}).get("direction") == "output":
                    if cell is not None:
                        self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, connection)
        self.place = read_places(def_path)
        self.layers, self.clock_nets = read_layers(def_path)
        self.held = set()
        self.fanout = 8
        missing = [name for name in self.cells if name not in self.place]
        if missing:
            raise EcoError(f"{len(missing)} instances of the netlist are not in the DEF, such as {missing[0]}")

    def clean(self, net):
        return not (self.layers.get(net, set()) & self.held)

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def flop(self, register):
        found = [name for name in self.cells if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            raise EcoError(f"no single flop for {register}: {found}")
        return found[0]


def read_places(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise EcoError(f"{path}: no COMPONENTS section")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text[start:end], re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        raise EcoError(f"{path}: no placed component read")
    return places


def read_layers(path):
    """Layers of the wires of each net, vias by their cut layer, and the clock nets."""
    text = Path(path).read_text()
    found = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not found:
        raise EcoError(f"{path}: no NETS section")
    layers = {}
    clocks = set()
    for entry in found.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry[2:].split()[0].replace("\\", "")
        layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry)) | set(re.findall(r"\b(Via\d|TopVia\d)\w*", entry))
        if "+ USE CLOCK" in entry:
            clocks.add(name)
    if not clocks:
        raise EcoError(f"{path}: no clock net")
    return layers, clocks


def nets_over(path, names, boxes):
    """Nets of names with a wire or via that overlaps one of the boxes (um)."""
    text = Path(path).read_text()
    found = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    over = set()
    for entry in found.group(1).split(";\n"):
        entry = entry.strip()
        name = entry[2:].split()[0].replace("\\", "") if entry.startswith("- ") else None
        if name not in names:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            x = y = None
            xs, ys = [], []
            for px, py in point.findall(statement):
                x = x if px == "*" else int(px) / 1000.0
                y = y if py == "*" else int(py) / 1000.0
                xs.append(x)
                ys.append(y)
            if not xs:
                continue
            for x0, y0, x1, y1 in boxes:
                if min(xs) <= x1 and max(xs) >= x0 and min(ys) <= y1 and max(ys) >= y0:
                    over.add(name)
                    break
            if name in over:
                break
    return over


# SIGNATURES
# Bit-parallel random simulation of the combinational logic. Register
# outputs are free inputs; the parser's registers are drawn so that
# configuration writes to the counters and their neighbours are frequent.
class Simulator:
    def __init__(self, design, seed=1):
        self.design = design
        self.functions = {}
        self.comb = {}
        self.sources = set()
        for name, (master, connection) in design.cells.items():
            cell = design.library.get(master)
            storage = cell is None or cell.storage is not None or "lgcp" in master
            for pin, net in connection.items():
                info = cell.pins.get(pin, {}) if cell else {}
                if cell is None or info.get("direction") == "output":
                    if storage or not info.get("function"):
                        self.sources.add(net)
                    else:
                        self.comb[net] = (self.compile(master, pin, info["function"]),
                                          {p: n for p, n in connection.items()
                                           if cell.pins.get(p, {}).get("direction") == "input"})
        self.random = random.Random(seed)
        self.samples = []
        for _ in range(WIDTH):
            state = 4 if self.random.random() < 0.6 else self.random.randrange(16)
            opcode = 2 if self.random.random() < 0.6 else self.random.randrange(16)
            draw = self.random.random()
            if draw < 0.3:
                address = self.random.choice([6, 8])
            elif draw < 0.7:
                address = self.random.randrange(32)
            elif draw < 0.9:
                address = self.random.choice([6, 8]) ^ (1 << self.random.randrange(12))
            else:
                address = self.random.randrange(4096)
            self.samples.append((state, opcode, address))
        self.fixed = {}
        for bit in range(4):
            self.fixed[f"{PARSER}.state_q[{bit}]"] = self.word(lambda s, b=bit: (s[0] >> b) & 1)
            self.fixed[f"{PARSER}.opcode_q[{bit}]"] = self.word(lambda s, b=bit: (s[1] >> b) & 1)
        for bit in range(12):
            self.fixed[f"{PARSER}.field_q[{bit}]"] = self.word(lambda s, b=bit: (s[2] >> b) & 1)
        self.values = {}
        for net in sorted(self.sources):
            self.values[net] = self.fixed.get(net, self.random.getrandbits(WIDTH))
        for name, (master, connection) in design.cells.items():
            if master == "sg13g2_tiehi":
                self.values[connection["L_HI"]] = ALL
            elif master == "sg13g2_tielo":
                self.values[connection["L_LO"]] = 0
        missing = [net for net in self.fixed if net not in self.values]
        if missing:
            raise EcoError(f"parser register nets not found: {missing[:3]}")

    def word(self, test):
        value = 0
        for index, sample in enumerate(self.samples):
            if test(sample):
                value |= 1 << index
        return value

    def compile(self, master, pin, function):
        key = (master, pin)
        if key not in self.functions:
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"([A-Za-z_]\w*)", r'v["\1"]', text)
            self.functions[key] = eval(f"lambda v: ({text}) & {ALL}")
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.comb:
                self.values[top] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            function, inputs = self.comb[top]
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[top] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def nets_with(self, target):
        for net in self.comb:
            self.value(net)
        return sorted(net for net, value in self.values.items() if value == target)


# LOADS OF THE COUNTERS
# A load of a count bit feeds the counter's own next state (cone), the
# register read mux (read), or the scan chain. A load that feeds both the
# cone and the read mux can't be moved and stops the ECO.
def endpoints(design, name, pin, seen):
    master, connection = design.cells[name]
    cell = design.library.get(master)
    if cell is not None and cell.storage is not None:
        if pin == "SCD":
            return {"scan"}
        for kind, register in COUNTERS.items():
            if name.startswith(register + "["):
                return {kind}
        if name.startswith(READ_FLOPS + "["):
            return {"read"}
        return {"other:" + name}
    if "lgcp" in master:
        for kind, gate in GATES.items():
            if name == gate:
                return {kind}
        return {"other:" + name}
    if name in seen:
        return seen[name]
    seen[name] = set()
    found = set()
    for out_pin, net in connection.items():
        if cell is None or cell.pins.get(out_pin, {}).get("direction") != "output":
            continue
        for load, load_pin in design.loads.get(net, []):
            found |= endpoints(design, load, load_pin, seen)
    seen[name] = found
    return found


def bit_loads(design, kind, bit, seen):
    """Cone loads on Q, inverters on Q, and the cone loads behind each inverter."""
    flop = design.flop(f"{COUNTERS[kind]}[{bit}]")
    q = design.net(flop, "Q")
    direct, inverters = [], []
    for load, pin in design.loads.get(q, []):
        ends = endpoints(design, load, pin, seen)
        master = design.master(load)
        if master.startswith("sg13g2_inv_"):
            out = design.net(load, "Y")
            cone = []
            for inner, inner_pin in design.loads.get(out, []):
                inner_ends = endpoints(design, inner, inner_pin, seen)
                if kind in inner_ends and "read" in inner_ends:
                    raise EcoError(f"{inner}/{inner_pin} feeds both the {kind} count and the read mux")
                if kind in inner_ends:
                    cone.append((inner, inner_pin))
                elif inner_ends - {"read", "scan"}:
                    raise EcoError(f"{inner}/{inner_pin} behind {load} feeds {sorted(inner_ends)}")
            inverters.append((load, out, cone))
            continue
        if master.startswith(("sg13g2_buf_", "sg13g2_dly")):
            raise EcoError(f"{q} reaches {load}, a buffer: the mask would need its loads too")
        if kind in ends and "read" in ends:
            raise EcoError(f"{load}/{pin} feeds both the {kind} count and the read mux")
        if kind in ends:
            direct.append((load, pin))
        elif ends - {"read", "scan"}:
            raise EcoError(f"{load}/{pin} on {q} feeds {sorted(ends)}")
    return flop, q, direct, inverters


# LOGIC OF THE CHANGE
class Patch:
    def __init__(self, spares=None):
        self.gates = []       # name, role, inputs, output net, anchor, spare cell
        self.moves = []       # instance, pin, old net, new net
        self.spares = spares

    def gate(self, name, role, inputs, output, anchor, local=None):
        gate = {"name": name, "role": role, "inputs": inputs, "output": output, "anchor": anchor}
        spare, master, pins, ties = self.spares.take(role, anchor, local)
        if "RESET" in inputs:
            inputs[inputs.index("RESET")] = self.spares.reset_near(spare)
        gate.update(spare=spare, master=master, pins=pins, ties=ties, island=SPARE.match(spare).group(1))
        self.gates.append(gate)
        return output

    def place(self, name, role, inputs, output, anchor, cell):
        spare, master, pins, ties, _ = cell
        self.spares.claim(spare)
        self.gates.append({"name": name, "role": role, "inputs": inputs, "output": output, "anchor": anchor,
                           "spare": spare, "master": master, "pins": pins, "ties": ties,
                           "island": SPARE.match(spare).group(1)})
        return output

    def move(self, inst, pin, old, new):
        self.moves.append((inst, pin, old, new))


def centroid(design, pins):
    points = [design.place[inst] for inst, _ in pins]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def unique(design, simulator, target, what, near, both=False):
    """The clean net with room for a load nearest a place that carries a function (or, with both,
    its inverse); returns the net and whether it is inverted."""
    found = [(net, False) for net in simulator.nets_with(target)]
    if both:
        found += [(net, True) for net in simulator.nets_with(ALL ^ target)]
    found = [(net, inverted) for net, inverted in found
             if design.clean(net) and len(design.loads.get(net, [])) < design.fanout]
    if not found:
        raise EcoError(f"no net with wires only on free layers and room for a load carries {what}")
    def distance(item):
        driver = design.driver.get(item[0])
        if driver is None:
            return 1e9
        x, y = design.place[driver[0]]
        return abs(x - near[0]) + abs(y - near[1])
    found.sort(key=lambda item: (distance(item), item))
    net, inverted = found[0]
    print(f"eco_clears: {what} is {'the inverse on ' if inverted else ''}{net}")
    return (net, inverted) if both else net


def and_gate(patch, name, first, second, output, anchor, second_inverted=False):
    """first && second, or first && !second: a mux in reach, else NAND and INV, or INV and NOR."""
    if patch.spares.nearest("MUX2", anchor) <= patch.spares.reach:
        inputs = [first, "lo", second] if second_inverted else ["lo", second, first]
        return patch.gate(name, "MUX2", inputs, output, anchor)
    if second_inverted:
        inverse = patch.gate(f"{name}_n", "INV", [first], f"{output}_n", anchor)
        return patch.gate(name, "NOR2", [inverse, second], output, anchor)
    inverse = patch.gate(f"{name}_n", "NAND2", [first, second], f"{output}_n", anchor)
    return patch.gate(name, "INV", [inverse], output, anchor)


def or_gate(patch, name, first, second, output, anchor):
    """first || second as INV(NOR)."""
    inverse = patch.gate(f"{name}_n", "NOR2", [first, second], f"{output}_n", anchor)
    return patch.gate(name, "INV", [inverse], output, anchor)


def stitch(design, patch, gate):
    """Joins a spare flop to the scan chain after a flop of clk_core, on its own leaf where one has a
    plain link: A -> spare -> B."""
    spare = gate["spare"]
    leaf = design.net(spare, "CLK")
    x, y = design.place[spare]
    best = None
    for name, (master, connection) in design.cells.items():
        clock = connection.get("CLK", "")
        if not master.startswith("sg13g2_sdf") or SPARE.match(name) or not clock.endswith("_clk_core"):
            continue
        q = connection.get("Q")
        loads = design.loads.get(q, [])
        scan = [(load, pin) for load, pin in loads if pin == "SCD" and design.master(load).startswith("sg13g2_sdf")]
        if len(scan) != 1 or not design.clean(q):
            continue
        fx, fy = design.place[name]
        key = (clock != leaf, abs(fx - x) + abs(fy - y), name)
        if best is None or key < best[0]:
            best = (key, name, q, scan[0][0])
    if best is None:
        raise EcoError(f"no scan flop of clk_core has a plain link to take {spare}")
    _, before, link, after = best
    enables = {}
    for name, (master, connection) in design.cells.items():
        net = connection.get("SCE")
        if master.startswith("sg13g2_sdf") and not SPARE.match(name) and net not in enables:
            if design.clean(net) and len(design.loads.get(net, [])) < design.fanout:
                driver = design.driver.get(net)
                if driver:
                    dx, dy = design.place[driver[0]]
                    enables[net] = abs(dx - x) + abs(dy - y)
    if not enables:
        raise EcoError(f"no scan enable net has room for {spare}")
    enable = min(enables, key=lambda net: (enables[net], net))
    gate["pins"] = list(gate["pins"]) + ["SCD", "SCE"]
    gate["inputs"] = list(gate["inputs"]) + [link, enable]
    gate["ties"] = {}
    patch.move(after, "SCD", link, gate["output"])
    print(f"eco_clears: {spare} joins the scan chain between {before} and {after}")


def build(design, simulator, spares):
    patch = Patch(spares)
    s = simulator
    error_flop = design.flop(ERROR_FLOP)
    error_driver, _ = design.driver[design.net(error_flop, "D")]
    near = design.place[error_driver]
    counter_place = {kind: centroid(design, [(design.flop(f"{reg}[{b}]"), "Q") for b in range(16)])
                     for kind, reg in COUNTERS.items()}
    write = s.word(lambda v: v[0] == 4 and v[1] == 2)
    address = {"drops": s.word(lambda v: v[2] == 6), "missed": s.word(lambda v: v[2] == 8)}
    write_net = unique(design, s, write, "the write strobe", counter_place["drops"])

    # CLEAR STROBES
    # Each clear is registered in a spare flop: its D is the decoded write,
    # its reset the core reset of the counters, and its clock the leaf that
    # the spare flop was placed on. A buffer beside the flop drives the
    # clear to the islands.
    clears = {}
    registered = {}
    decoded_writes = []
    for kind, target in address.items():
        address_net, inverted = unique(design, s, target, f"the address of the {kind} counter",
                                       counter_place[kind], both=True)
        decoded = and_gate(patch, f"{kind}_write", write_net, address_net, f"eco13_{kind}_write",
                           counter_place[kind], inverted)
        decoded_writes.append(decoded)
        registered[kind] = patch.gate(f"{kind}_clear", "FLOP", [decoded, "RESET"], f"eco13_{kind}_clear_q",
                                      counter_place[kind])
        flop = patch.gates[-1]
        stitch(design, patch, flop)
        clears[kind] = patch.gate(f"{kind}_clear_root", "BUF", [registered[kind]], f"eco13_{kind}_clear",
                                  design.place[flop["spare"]], flop["island"])

    # ERROR REPORT
    # The error register loads write && !writable, from an AND-OR-INVERT
    # driver. One input of a term that is low for both addresses, whose
    # partner is high for both, takes OR(input, decoded writes), so that
    # neither write is an error and every other write is as before.
    master, connection = design.cells[error_driver]
    function, inputs = s.comb[design.net(error_flop, "D")]
    values = {pin: s.value(net) for pin, net in inputs.items()}
    either = address["drops"] | address["missed"]
    wanted = function(values) & ~(write & either) & ALL
    choice = None
    for pin in sorted(inputs):
        net = inputs[pin]
        if not design.clean(net) or (values[pin] & either & write):
            continue
        trial = dict(values)
        trial[pin] = values[pin] | (write & either)
        if function(trial) == wanted:
            choice = pin
            break
    if choice is None:
        raise EcoError(f"no input of {error_driver} can take the decoded writes")
    print(f"eco_clears: the error driver {error_driver} takes the decoded writes on {choice} ({inputs[choice]})")
    decoded = or_gate(patch, "error_writes", decoded_writes[0], decoded_writes[1], "eco13_error_writes", near)
    widened = or_gate(patch, "error_term", inputs[choice], decoded, "eco13_error_term", near)
    patch.move(error_driver, choice, inputs[choice], widened)

    # CLOCK GATE ENABLES
    # The clock gate's enable pin takes OR(enable, clear).
    for kind, gate in GATES.items():
        enable = design.net(gate, "GATE")
        if not design.clean(enable):
            raise EcoError(f"the enable {enable} of {gate} has wires on a held layer")
        place = design.place[gate]
        opened = or_gate(patch, f"{kind}_enable", enable, clears[kind], f"eco13_{kind}_enable", place)
        patch.move(gate, "GATE", enable, opened)

    # MASKED COUNTS
    # Every load of a count bit in the counter's own next-state logic moves
    # to the masked bit m = Q && !clear, or behind an inverter to !m. The
    # read mux and the scan chain keep Q.
    seen = {}
    masks = []
    for kind in COUNTERS:
        for bit in range(16):
            flop, q, direct, inverters = bit_loads(design, kind, bit, seen)
            inverted = [pin for _, _, cone in inverters for pin in cone]
            q_n = inverters[0][1] if inverters else None
            for net in [q] + [out for _, out, cone in inverters if cone]:
                if not design.clean(net):
                    raise EcoError(f"{net} of the {kind} counter has wires on a held layer")
            masks.append({"kind": kind, "bit": bit, "flop": flop, "q": q, "q_n": q_n,
                          "direct": direct, "inverted": inverted, "inverters": inverters})
    return patch, clears, registered, masks


def patterns(mask):
    """Ways to build a masked bit: lists of (role, inputs, output) on local names."""
    q, q_n = mask["q"], mask["q_n"]
    found = []
    if mask["inverted"] and not mask["direct"]:
        found.append([("NAND2", [q, "CLEAR_N"], "inverse")])
    elif mask["direct"] and not mask["inverted"]:
        if q_n is not None:
            found.append([("NOR2", [q_n, "CLEAR"], "masked")])
        found.append([("MUX2", [q, "lo", "CLEAR"], "masked")])
        found.append([("INV", [q], "q_n"), ("NOR2", ["q_n", "CLEAR"], "masked")])
        found.append([("NAND2", [q, "CLEAR_N"], "inverse"), ("INV", ["inverse"], "masked")])
    else:
        if q_n is not None:
            found.append([("NAND2", [q, "CLEAR_N"], "inverse"), ("NOR2", [q_n, "CLEAR"], "masked")])
        found.append([("NAND2", [q, "CLEAR_N"], "inverse"), ("INV", ["inverse"], "masked")])
    return found


def mask_gates(design, patch, masks):
    """Each masked bit goes whole into one island; an island serves one counter."""
    spares = patch.spares
    order = sorted(masks, key=lambda m: (-m["bit"], m["kind"] != "missed"))
    for mask in order:
        kind, bit = mask["kind"], mask["bit"]
        pins = mask["direct"] + mask["inverted"]
        if not pins:
            raise EcoError(f"{mask['q']} has no load in the counter's logic")
        place = centroid(design, pins + [(mask["flop"], "Q")])
        best = None
        for number, steps in enumerate(patterns(mask)):
            for island in spares.islands:
                owner = spares.kinds.get(island)
                if owner not in (None, kind):
                    continue
                cells = spares.fit(island, [role for role, _, _ in steps])
                if cells is None:
                    continue
                cx, cy = spares.centers[island]
                distance = abs(cx - place[0]) + abs(cy - place[1])
                cost = (distance + spares.cell_cost) * len(steps) + sum(rank for _, _, _, _, rank in cells) * 20.0
                cost += 0.0 if owner == kind else 2 * spares.cell_cost + distance
                if best is None or (cost, island, number) < best[0]:
                    best = ((cost, island, number), island, steps, cells)
        if best is None:
            raise EcoError(f"no island can take the mask of {mask['q']}")
        _, island, steps, cells = best
        spares.kinds[island] = kind
        tag = f"eco13_{kind}_{bit}"
        names = {"masked": tag, "inverse": f"{tag}_n", "q_n": f"{tag}_q_n"}
        for (role, inputs, output), cell in zip(steps, cells):
            inputs = [names.get(net, f"{net}:{kind}" if net in ("CLEAR", "CLEAR_N") else net) for net in inputs]
            patch.place(f"{kind}{bit}_{output}", role, inputs, names[output], place, cell)
        for inst, pin in mask["direct"]:
            patch.move(inst, pin, mask["q"], names["masked"])
        for _, out, cone in mask["inverters"]:
            for inst, pin in cone:
                patch.move(inst, pin, out, names["inverse"])


def distribute(patch, roots, flops, fanout):
    """A buffered clear, and an inverted one where needed, in each island that holds masks.

    An island whose buffer is taken (the island of the clear's flop) hangs its
    loads on the root buffer and on the flop itself, as far as their fanout
    allows."""
    spares = patch.spares
    groups = defaultdict(lambda: {"CLEAR": [], "CLEAR_N": []})
    for gate in patch.gates:
        for index, net in enumerate(gate["inputs"]):
            if ":" in net:
                polarity, kind = net.split(":")
                groups[(kind, gate["island"])][polarity].append((gate, index))

    def loads(net):
        return sum(n == net for gate in patch.gates for n in gate["inputs"]) + \
            sum(1 for move in patch.moves if move[3] == net)

    # Islands with a buffer of their own first, so that the root's fanout
    # left over is known when the others are served.
    def has_buffer(island):
        return any(n in spares.free and spares.design.master(n) == "sg13g2_buf_4" for n in spares.islands[island])

    for (kind, island), users in sorted(groups.items(), key=lambda item: (not has_buffer(item[0][1]), item[0])):
        direct, inverted = users["CLEAR"], users["CLEAR_N"]
        inverters = math.ceil(len(inverted) / fanout)
        needed = len(direct) + inverters
        slots = []
        if not has_buffer(island):
            for source in (roots[kind], flops[kind]):
                slots += [source] * max(0, fanout - loads(source))
        if len(slots) < needed:
            slots = []
            for index in range(max(1, math.ceil(needed / fanout))):
                net = f"eco13_{kind}_clear_{island}_{index}"
                patch.gate(f"{kind}_clear_{island}_{index}", "BUF", [roots[kind]], net, spares.centers[island], island)
                slots += [net] * fanout
        for gate, index in direct:
            gate["inputs"][index] = slots.pop(0)
        for number in range(inverters):
            net = f"eco13_{kind}_clear_{island}_n{number}"
            patch.gate(f"{kind}_clear_{island}_n{number}", "INV", [slots.pop(0)], net, spares.centers[island], island)
            for gate, index in inverted[number * fanout:(number + 1) * fanout]:
                gate["inputs"][index] = net


class Spares:
    def __init__(self, design, reserve=("sg13g2_buf_4", "sg13g2_inv_4"), reach=120.0, open_cost=60.0, cell_cost=80.0):
        self.design = design
        self.reserve = reserve
        self.reach = reach
        self.open_cost = open_cost
        self.opened = set()
        self.flop_islands = set()
        self.cell_cost = cell_cost
        self.kinds = {}
        self.fanout = 8
        self.reset_loads = defaultdict(int)
        self.free = {}
        self.islands = defaultdict(list)
        for name, (master, connection) in design.cells.items():
            match = SPARE.match(name)
            if not match or master in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            island = match.group(1)
            ties = {f"spare_{island}_hi", f"spare_{island}_lo"}
            tied = all(net in ties for pin, net in connection.items()
                       if design.library[master].pins.get(pin, {}).get("direction") == "input" and pin != "CLK")
            if tied:
                self.free[name] = island
                self.islands[island].append(name)
        self.centers = {}
        for island, names in self.islands.items():
            points = [design.place[n] for n in names]
            self.centers[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def options(self, role):
        for suffix, inputs, ties in ROLES[role]:
            yield "sg13g2_" + suffix, inputs, ties

    def cost(self, name, rank, place, local):
        island = self.free[name]
        x, y = self.design.place[name]
        distance = abs(x - place[0]) + abs(y - place[1])
        if local is not None:
            return (island != local, distance + 40.0 * rank, name)
        return (0, distance + 40.0 * rank + (0.0 if island in self.opened else self.open_cost), name)

    def free_clock(self, name):
        """The flop's clock pin is reached from the clk_core port through buffers alone, no gate."""
        net = self.design.net(name, "CLK")
        for _ in range(64):
            driver = self.design.driver.get(net)
            if driver is None:
                return net == "clk_core"
            master, connection = self.design.cells[driver[0]]
            if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                return False
            net = connection["A"]
        return False

    def fit(self, island, roles):
        """Free cells of an island for these roles, scarcest role first, or None."""
        free = [n for n in self.islands[island] if n in self.free and self.design.master(n) not in self.reserve]
        chosen = [None] * len(roles)
        order = sorted(range(len(roles)), key=lambda i: len(ROLES[roles[i]]))
        for index in order:
            for rank, (master, inputs, ties) in enumerate(self.options(roles[index])):
                match = [n for n in free if self.design.master(n) == master]
                if match:
                    name = sorted(match)[0]
                    free.remove(name)
                    chosen[index] = (name, master, inputs, ties, rank)
                    break
            if chosen[index] is None:
                return None
        return chosen

    def claim(self, name):
        self.opened.add(self.free.pop(name))

    def reset_near(self, spare):
        """The nearest core reset net of a counter flop that has room for one more load."""
        x, y = self.design.place[spare]
        best = None
        for register in COUNTERS.values():
            for bit in range(16):
                flop = self.design.flop(f"{register}[{bit}]")
                net = self.design.net(flop, "RESET_B")
                loads = len(self.design.loads.get(net, [])) + self.reset_loads[net]
                fx, fy = self.design.place[flop]
                distance = abs(fx - x) + abs(fy - y)
                if loads < self.fanout and self.design.clean(net) and (best is None or (distance, net) < best):
                    best = (distance, net)
        if best is None:
            raise EcoError(f"no counter reset net has room for {spare}")
        self.reset_loads[best[1]] += 1
        return best[1]

    def nearest(self, role, place):
        distances = [abs(self.design.place[n][0] - place[0]) + abs(self.design.place[n][1] - place[1])
                     for master, _, _ in self.options(role) for n in self.free if self.design.master(n) == master]
        return min(distances, default=1e9)

    def take(self, role, place, local=None):
        best = None
        for rank, (master, inputs, ties) in enumerate(self.options(role)):
            for name in self.free:
                if self.design.master(name) != master or (local is None and master in self.reserve):
                    continue
                if role == "FLOP" and (self.free[name] in self.flop_islands or not self.free_clock(name)):
                    continue
                key = self.cost(name, rank, place, local)
                if best is None or key < best[0]:
                    best = (key, name, master, inputs, ties)
        if best is None:
            raise EcoError(f"no free spare cell can take a {role} near {place}")
        _, name, master, inputs, ties = best
        if role == "FLOP":
            self.flop_islands.add(self.free[name])
        self.opened.add(self.free.pop(name))
        return name, master, inputs, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True, help="odb edits for the ECO stage")
    parser.add_argument("--used", required=True, help="CSV of the spare cells taken")
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose wires must not change")
    parser.add_argument("--frozen", required=True, help="nets with wires on a held layer, one a line")
    parser.add_argument("--fanout", type=int, default=8)
    args = parser.parse_args()

    try:
        design = Design(args.netlist, args.def_path, args.liberty)
        design.held = set(args.held)
        design.fanout = args.fanout
        simulator = Simulator(design)
        spares = Spares(design)
        patch, clears, registered, masks = build(design, simulator, spares)
        mask_gates(design, patch, masks)
        distribute(patch, clears, registered, args.fanout)
        placed = patch.gates
        spread = defaultdict(list)
        for gate in placed:
            spread[gate["island"]].append(gate["role"])
        for island, roles in sorted(spread.items()):
            print(f"eco_clears: island {island}: {' '.join(roles)}")
    except EcoError as error:
        print(f"eco_clears: ERROR {error}")
        return 2

    # ONE FUNCTION A CELL
    taken = [gate["spare"] for gate in placed]
    twice = sorted({name for name in taken if taken.count(name) > 1})
    if twice:
        print(f"eco_clears: ERROR spare cells taken twice: {twice}")
        return 1
    outputs = [gate["output"] for gate in placed]
    if len(set(outputs)) != len(outputs):
        print("eco_clears: ERROR two spare cells drive one net")
        return 1

    # FANOUT
    # Loads after the edit: the 1.2 loads, less the pins that move away,
    # plus the spare inputs and moved pins that join.
    fanout = defaultdict(int)
    for gate in placed:
        for pin, net in zip(gate["pins"], gate["inputs"]):
            if net not in ("hi", "lo"):
                fanout[net] += len(pin) if isinstance(pin, tuple) else 1
    for _, _, old, new in patch.moves:
        fanout[new] += 1
        fanout[old] -= 1
    over = {net: count + len(design.loads.get(net, [])) for net, count in fanout.items()
            if count + len(design.loads.get(net, [])) > args.fanout}
    if over:
        print(f"eco_clears: ERROR nets over the fanout limit of {args.fanout}: {over}")
        return 1

    # OUTPUTS
    changed = set()
    lines = ["# Generated by scripts/eco_clears.py from the 1.2 final netlist and DEF."]
    lines.append("set block [ord::get_db_block]")
    lines.append("proc eco_net {name} {")
    lines.append("    set net [[ord::get_db_block] findNet $name]")
    lines.append("    if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc eco_pin {inst pin net} {")
    lines.append("    set term [[[ord::get_db_block] findInst $inst] findITerm $pin]")
    lines.append("    if {$term eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }")
    lines.append("    set old [$term getNet]")
    lines.append("    if {$old ne \"NULL\"} { $old setDoNotTouch 0; $term disconnect }")
    lines.append("    $term connect [eco_net $net]")
    lines.append("}")
    for gate in placed:
        island = gate["island"]
        lines.append(f"[$block findInst {{{gate['spare']}}}] setDoNotTouch 0")
        changed |= {f"spare_{island}_hi", f"spare_{island}_lo"}
        for pin, net in zip(gate["pins"], gate["inputs"]):
            if net in ("hi", "lo"):
                if design.net(gate["spare"], pin) != f"spare_{island}_{net}":
                    print(f"eco_clears: ERROR {gate['spare']}/{pin} is not tied {net} in 1.2")
                    return 1
                continue
            for single in (pin if isinstance(pin, tuple) else (pin,)):
                lines.append(f"eco_pin {{{gate['spare']}}} {single} {{{net}}}")
            changed.add(net)
        out_pin = {"sg13g2_mux2_1": "X", "sg13g2_buf_4": "X", "sg13g2_sdfrbpq_1": "Q"}.get(gate["master"], "Y")
        lines.append(f"eco_pin {{{gate['spare']}}} {out_pin} {{{gate['output']}}}")
        changed.add(gate["output"])
    for inst, pin, old, new in patch.moves:
        lines.append(f"eco_pin {{{inst}}} {pin} {{{new}}}")
        changed |= {old, new}
    for gate in placed:
        lines.append(f"[$block findInst {{{gate['spare']}}}] setDoNotTouch 1")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    unclean = sorted(net for net in changed if not design.clean(net))
    if unclean:
        print(f"eco_clears: ERROR changed nets with wires on a held layer: {unclean[:5]}")
        return 1
    Path(args.nets).write_text("\n".join(sorted(changed)) + "\n")
    # FROZEN NETS
    # Nets with wires on a held layer are fixed for the router, but for
    # those that pass over an island in use: their low wires may have to
    # make way into a spare pin. The mask compare after the stage shows
    # whether a held layer moved. Clock nets are always fixed, so that no
    # clock arrival moves.
    boxes = []
    for island in {gate["island"] for gate in placed}:
        points = [design.place[n] for n in design.cells if SPARE.match(n) and SPARE.match(n).group(1) == island]
        boxes.append((min(p[0] for p in points) - 5.0, min(p[1] for p in points) - 5.0,
                      max(p[0] for p in points) + 15.0, max(p[1] for p in points) + 9.0))
    crossing = nets_over(args.def_path, {net for net in design.layers if not design.clean(net)}, boxes)
    frozen = sorted(net for net in design.layers if net not in changed and
                    (net in design.clock_nets or (not design.clean(net) and net not in crossing)))
    Path(args.frozen).write_text("\n".join(frozen) + "\n")
    clocks = sum(1 for net in frozen if net in design.clock_nets)
    print(f"eco_clears: {len(frozen)} nets fixed for the router ({clocks} clock nets, the rest with wires on a "
          f"held layer), {len(crossing)} with held wires over islands in use left free")

    with open(args.used, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["instance", "master", "island", "role", "function", "output", "x", "y", "anchor_um"])
        for gate in placed:
            x, y = design.place[gate["spare"]]
            kept = list(gate["ties"]) + [pin for pin, net in zip(gate["pins"], gate["inputs"]) if net in ("hi", "lo")]
            tied = "".join(f" tied:{pin}" for pin in kept)
            distance = abs(x - gate["anchor"][0]) + abs(y - gate["anchor"][1])
            table.writerow([gate["spare"], gate["master"], gate["island"], (gate["role"] + tied).strip(),
                            gate["name"], gate["output"], f"{x:.2f}", f"{y:.2f}", f"{distance:.1f}"])
    by_island = defaultdict(int)
    for gate in placed:
        by_island[gate["island"]] += 1
    print(f"eco_clears: {len(placed)} spare cells in {len(by_island)} islands "
          f"({', '.join(f'{i} {n}' for i, n in sorted(by_island.items()))}), {len(patch.moves)} pins moved, "
          f"{len(changed)} nets change")
    return 0


if __name__ == "__main__":
    sys.exit(main())

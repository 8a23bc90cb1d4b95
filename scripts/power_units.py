#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ["registers", "clock tree", "combinational", "macros"]
CLOCK_PORTS = ["clk_core", "clk_fab"]
TOP = "top"


class PowerError(Exception):
    pass


# LIBERTY
# Each cell gives its pin directions and whether it holds state, gates a
# clock or comes from a macro's library.
class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.register = False
        self.clock_gate = False
        self.outputs = set()
        self.inputs = set()
        self.clock_pin = None

    @property
    def physical(self):
        return not self.outputs and not self.inputs


def read_liberty(path, macro, cells):
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such Liberty file")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    depth = 0
    cell = pin = None
    pin_depth = 0
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in text.splitlines():
        opened = group.match(line)
        if opened:
            kind, name = opened.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, Cell(name, macro))
            elif cell and kind in ("pin", "bus") and pin is None:
                pin = re.sub(r"\[.*", "", name)
                pin_depth = depth
            elif cell and depth == 2 and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.register = True
        else:
            found = attribute.match(line)
            if found and cell:
                key, value = found.group(1), found.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif pin and key == "direction":
                    if value == "output":
                        cell.outputs.add(pin)
                    elif value in ("input", "inout"):
                        cell.inputs.add(pin)
                elif pin and key == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pin = pin
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth <= 1:
            cell = None
    if depth != 0:
        raise PowerError(f"{path}: braces do not balance")


def default_liberty():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    macros = json.loads(Path("design.json").read_text())["macros"] if Path("design.json").is_file() else []
    return [str(cells)], [str(kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in macros]


def read_libraries(cell_libs, macro_libs):
    cells = {}
    for path in cell_libs:
        read_liberty(path, False, cells)
    for path in macro_libs:
        read_liberty(path, True, cells)
    if not cells:
        raise PowerError("no Liberty cells read")
    return cells


# NETLIST
# A flat structural netlist: declarations, assigns and cells with named
# connections. Anything else stops the run with its line number.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};,.:=\#])
  | (?P<other>.)
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.insts = {}
        self.aliases = []


def tokenize(path):
    text = Path(path).read_text()
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        line = bisect.bisect_right(starts, match.start())
        if kind == "other":
            raise PowerError(f"{path}:{line}: cannot parse {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, line))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0
        self.netlist = Netlist()

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise PowerError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def parse(self):
        netlist = self.netlist
        while self.peek() is not None:
            word = self.peek()
            if word == "module":
                if netlist.module is not None:
                    self.fail("a second module; the netlist must be flat")
                self.take()
                netlist.module = self.identifier()
                self.skip_header()
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assign()
            else:
                self.instance()
        if netlist.module is None:
            self.fail("no module")
        return netlist

    def skip_header(self):
        if self.peek() == "(":
            depth = 0
            while True:
                _, value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        self.take(";")

    def declaration(self):
        _, direction = self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if width:
                self.netlist.vectors[name] = width
            if direction != "wire":
                self.netlist.ports[name] = direction
            _, value = self.take()
            if value == ";":
                break
            if value != ",":
                self.fail(f"expected ',' or ';', found {value!r}")

    def bits(self, name):
        if name not in self.netlist.vectors:
            return [name]
        msb, lsb = self.netlist.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.take()
        if kind == "const":
            width = re.match(r"\d*", value).group()
            return [None] * (int(width) if width else 1)
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                _, value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    self.fail(f"expected ',' or '}}', found {value!r}")
        if kind not in ("name", "escaped"):
            self.fail(f"cannot read a connection starting with {value!r}")
        if self.peek() != "[":
            return self.bits(value)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take()
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        self.netlist.aliases += [(a, b) for a, b in zip(left, right)]

    def instance(self):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on cell {cell} are not read")
        name = self.identifier()
        if name in self.netlist.insts:
            self.fail(f"instance {name} appears twice")
        pins = []
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            for offset, net in enumerate(bits):
                if net is not None:
                    pins.append((pin, len(bits) - 1 - offset, net))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.netlist.insts[name] = (cell, pins)


def read_netlist(path):
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such netlist")
    return Parser(path).parse()


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        self.cells = cells
        self.masters = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.port_sinks = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise PowerError(f"instance {name}: cell {master} is in no Liberty file read")
            self.masters[name] = cell
            for pin, _, net in pins:
                net = find(net)
                if pin in cell.outputs:
                    self.drivers[net].append(name)
                    self.outputs[name].append(net)
                elif pin in cell.inputs:
                    self.sinks[net].append((name, pin))
                    self.inputs[name].append((pin, net))
                else:
                    raise PowerError(f"instance {name}: cell {master} has no pin {pin}")
        self.port_nets = {}
        for port, direction in netlist.ports.items():
            bits = [f"{port}[{index}]" for index in self._range(netlist, port)] if port in netlist.vectors else [port]
            for bit in bits:
                net = find(bit)
                self.port_nets[bit] = net
                if direction == "output":
                    self.port_sinks[net].append(bit)

    @staticmethod
    def _range(netlist, port):
        msb, lsb = netlist.vectors[port]
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP


# CLOCK TREE
# Every cell between a clock port and the clock pins of registers and macros.
# A cell below a clock gate hangs from that gate, else from the root.
def trace_clocks(graph, clocks):
    tree = {}
    for clock in clocks:
        if clock not in graph.port_nets:
            raise PowerError(f"no clock port {clock} in the netlist")
        stack = [(graph.port_nets[clock], "root")]
        seen = set()
        while stack:
            net, branch = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in graph.sinks[net]:
                cell = graph.masters[name]
                if cell.register or cell.macro:
                    continue
                if cell.clock_gate:
                    if pin != cell.clock_pin:
                        continue
                    below = name
                else:
                    below = branch
                tree.setdefault(name, (clock, below))
                stack += [(out, below) for out in graph.outputs[name]]
    return tree


# UNITS OF THE LOGIC
# A cell takes the unit that most of the registers, macros, clock gates and
# output ports it reaches belong to. Reach sets are bit masks over those
# endpoints, built once for each net.
def logic_units(graph, tree, order):
    endpoints = {}
    unit_masks = defaultdict(int)
    for name, cell in graph.masters.items():
        if cell.register or cell.macro or cell.clock_gate:
            endpoints[name] = len(endpoints)
            unit_masks[unit_of(name)] |= 1 << endpoints[name]
    port_bits = {}
    for net, ports in graph.port_sinks.items():
        for port in ports:
            port_bits[port] = len(endpoints) + len(port_bits)
            unit_masks[TOP] |= 1 << port_bits[port]

    reach = {}
    loops = 0
    for start in graph.sinks.keys() | graph.port_sinks.keys():
        if start in reach:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            net, done = stack.pop()
            if done:
                mask = 0
                for port in graph.port_sinks[net]:
                    mask |= 1 << port_bits[port]
                for name, _ in graph.sinks[net]:
                    if name in endpoints:
                        mask |= 1 << endpoints[name]
                    else:
                        for out in graph.outputs[name]:
                            if out in reach:
                                mask |= reach[out]
                            elif out in active:
                                loops += 1
                reach[net] = mask
                active.discard(net)
                continue
            if net in reach or net in active:
                continue
            active.add(net)
            stack.append((net, True))
            for name, _ in graph.sinks[net]:
                if name not in endpoints:
                    stack += [(out, False) for out in graph.outputs[name] if out not in reach and out not in active]

    rank = {unit: index for index, unit in enumerate(order)}
    units = {}
    unreached = 0
    for name, cell in graph.masters.items():
        if name in endpoints or name in tree or cell.physical:
            continue
        nets = graph.outputs[name] or [net for _, net in graph.inputs[name]]
        mask = 0
        for net in nets:
            mask |= reach.get(net, 0)
        if not mask:
            units[name] = TOP
            unreached += 1
            continue
        counts = {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()}
        units[name] = max(counts, key=lambda unit: (counts[unit], -rank.get(unit, len(rank))))
    return units, unreached, loops


# POWER TABLE
def read_power(path):
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such power table")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise PowerError(f"{path}:1: expected the header {' '.join(expected)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"{path}:{number}: expected 6 fields, got {len(fields)}: {line.strip()!r}")
            name, master = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: a power is not a number: {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise PowerError(f"{path}:{number}: a power is not finite: {line.strip()!r}")
            if name in rows:
                raise PowerError(f"{path}:{number}: instance {name} appears twice")
            rows[name] = (master, values)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def classify(power, netlist, graph, clocks):
    tree = trace_clocks(graph, clocks)
    order = sorted({unit_of(name) for name, cell in graph.masters.items() if cell.register or cell.macro})
    units, unreached, loops = logic_units(graph, tree, order)
    rows = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))
    notes = []
    physical = [0, 0.0]
    for name, (master, values) in power.items():
        if name in netlist.insts:
            if netlist.insts[name][0] != master:
                raise PowerError(f"instance {name} is a {master} in the power table and a {netlist.insts[name][0]} in the netlist")
            cell = graph.masters[name]
        else:
            cell = graph.cells.get(master)
            if cell is None or not cell.physical:
                raise PowerError(f"instance {name} ({master}) of the power table is not in the netlist")
        if cell.physical:
            key, kind = (TOP, "", ""), "combinational"
            physical[0] += 1
            physical[1] += values[3]
        elif name in tree:
            clock, branch = tree[name]
            key, kind = ("clock tree", clock, branch), "clock tree"
        elif cell.clock_gate:
            key, kind = ("clock tree", "unclocked", name), "clock tree"
        elif cell.register:
            key, kind = (unit_of(name), "", ""), "registers"
        elif cell.macro:
            key, kind = (unit_of(name), "", ""), "macros"
        else:
            key, kind = (units[name], "", ""), "combinational"
        entry = rows[key][kind]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    missing = [name for name in netlist.insts if name not in power]
    if missing:
        raise PowerError(f"{len(missing)} netlist instances are not in the power table, {missing[0]} first")
    named = [name for name in graph.masters if re.match(r"clk(buf|load)", name) and name not in tree]
    notes.append(f"{len(tree)} clock tree cells traced from {', '.join(clocks)}; "
                 f"{len(named)} cells named as clock buffers were not reached")
    notes.append(f"{unreached} logic cells reach no register, macro, clock gate or output port and count under {TOP}")
    notes.append(f"{physical[0]} fill and decap cells count under {TOP} "
                 f"({physical[1] * 1e3:.4f} mW)")
    if loops:
        notes.append(f"{loops} combinational loop edges were cut while tracing")
    return rows, notes


# OUTPUT
def ordered_keys(rows):
    units = sorted(key for key in rows if key[0] != "clock tree" and key[0] != TOP)
    clock = sorted((key for key in rows if key[0] == "clock tree"), key=lambda key: (key[1], key[2] != "root", key[2]))
    return units + [key for key in rows if key[0] == TOP] + clock


def write_outputs(rows, notes, source, csv_path, table_path):
    keys = ordered_keys(rows)
    totals = defaultdict(float)
    records = []
    for key in keys:
        kinds = rows[key]
        mw = {kind: kinds[kind][4] * 1e3 if kind in kinds else 0.0 for kind in KINDS}
        cells = sum(entry[0] for entry in kinds.values())
        total = sum(mw.values())
        records.append((key, cells, mw, total))
        for kind in KINDS:
            totals[kind] += mw[kind]
        totals["cells"] += cells
    grand = sum(totals[kind] for kind in KINDS)

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["row", "clock", "branch", "cells"] + [kind.replace(" ", "_") + "_mw" for kind in KINDS] + ["total_mw"])
        for (row, clock, branch), cells, mw, total in records:
            writer.writerow([row, clock, branch, cells] + [f"{mw[kind]:.4f}" for kind in KINDS] + [f"{total:.4f}"])
        writer.writerow(["total", "", "", int(totals["cells"])] + [f"{totals[kind]:.4f}" for kind in KINDS] + [f"{grand:.4f}"])

    lines = [f"power by unit and kind (mW) from {source}", ""]
    head = f"{'unit':<52}{'cells':>8}" + "".join(f"{kind:>15}" for kind in KINDS) + f"{'total':>11}{'share':>8}"
    lines += [head, "-" * len(head)]
    for (row, clock, branch), cells, mw, total in records:
        label = row if row != "clock tree" else f"clock {clock} {branch}"
        lines.append(f"{label[:51]:<52}{cells:>8}" + "".join(f"{mw[kind]:>15.3f}" for kind in KINDS)
                     + f"{total:>11.3f}{100 * total / grand:>7.1f}%")
    lines.append("-" * len(head))
    lines.append(f"{'total':<52}{int(totals['cells']):>8}" + "".join(f"{totals[kind]:>15.3f}" for kind in KINDS)
                 + f"{grand:>11.3f}{100.0:>7.1f}%")
    lines.append("")
    lines += [f"note: {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    if table_path:
        Path(table_path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Power of each instance summed by unit and kind.")
    parser.add_argument("--power", required=True, help="instances.tsv: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--liberty", action="append", default=[], help="standard cell Liberty (default: the kit's typical)")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty (default: design.json's macros)")
    parser.add_argument("--clock", action="append", default=[], help=f"clock port (default: {' '.join(CLOCK_PORTS)})")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", help="plain text table, also printed")
    args = parser.parse_args()
    try:
        cell_libs, macro_libs = default_liberty()
        cells = read_libraries(args.liberty or cell_libs, args.macro_liberty or macro_libs)
        power = read_power(args.power)
        netlist = read_netlist(args.netlist)
        graph = Graph(netlist, cells)
        rows, notes = classify(power, netlist, graph, args.clock or CLOCK_PORTS)
        print(write_outputs(rows, notes, args.power, args.csv, args.table), end="")
    except PowerError as error:
        print(f"power_units: ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

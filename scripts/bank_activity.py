#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_units import PowerError, default_liberty, read_libraries, read_power, unit_of  # noqa: E402


# COVERAGE
# Line and branch points give the count of each block of statements, summed
# over every copy that Verilator folds into one point (generate copies, and
# instances of one module whose names match the point's hierarchy pattern).
class Point:
    def __init__(self, keys, count):
        self.file = keys["f"]
        self.line = int(keys["l"])
        self.type = keys["t"]
        self.hier = keys["h"]
        self.item = keys.get("o", "")
        self.lines = set()
        for part in filter(None, keys.get("S", "").split(",")):
            first, _, last = part.partition("-")
            self.lines.update(range(int(first), int(last or first) + 1))
        self.count = count
        self.pattern = re.compile(re.escape(self.hier).replace(r"\*", ".*") + r"\Z")


def read_coverage(path):
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such coverage file")
    blocks = defaultdict(list)
    toggles = defaultdict(int)
    rises = {}
    record = re.compile(r"^C '(.*)' (\d+)$")
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and line.startswith("#"):
                continue
            found = record.match(line)
            if not found:
                raise PowerError(f"{path}:{number}: cannot parse {line[:80]!r}")
            keys = {}
            for field in found.group(1).split("\x01")[1:]:
                key, _, value = field.partition("\x02")
                keys.setdefault(key, value)
            if not {"f", "l", "t", "h"} <= keys.keys():
                raise PowerError(f"{path}:{number}: a point without file, line, type or hierarchy")
            count = int(found.group(2))
            if keys["t"] == "toggle":
                signal, _, edge = keys.get("o", "").rpartition(":")
                if edge not in ("0->1", "1->0"):
                    raise PowerError(f"{path}:{number}: toggle point {keys.get('o')!r} has no edge")
                toggles[(keys["h"], signal)] += count
                if edge == "0->1":
                    rises[(keys["h"], signal)] = count
            elif keys["t"] in ("line", "branch"):
                blocks[keys["f"]].append(Point(keys, count))
    if not blocks:
        raise PowerError(f"{path}: no line coverage")
    return blocks, toggles, rises


# ELABORATED DESIGN
def children(node):
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield child


def line_of(node):
    return int(node["loc"].split(",")[1].split(":")[0])


def file_of(node, files):
    return files[node["loc"].split(",")[0]]


class Design:
    def __init__(self, tree_path, top):
        tree_path = Path(tree_path)
        meta_path = tree_path.with_name(tree_path.name.replace(".tree.json", ".tree.meta.json"))
        for path in (tree_path, meta_path):
            if not path.is_file():
                raise PowerError(f"{path}: no such file")
        tree = json.loads(tree_path.read_text())
        self.files = {key: value["filename"] for key, value in json.loads(meta_path.read_text())["files"].items()}
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.vars = {}
        self.ports = defaultdict(dict)
        self.cells = defaultdict(list)
        self.assigns = defaultdict(dict)
        self.always = defaultdict(list)
        for module in self.modules.values():
            self.scan(module, module["addr"], "", False)
        tops = [addr for addr, module in self.modules.items() if module["name"] == top]
        if len(tops) != 1:
            raise PowerError(f"{tree_path}: no single module {top}")
        self.instances = {}
        self.parents = {}
        self.elaborate("", tops[0])

    def scan(self, node, module, scope, inside):
        for child in children(node):
            kind = child["type"]
            if kind == "VAR":
                self.vars[child["addr"]] = (module, scope, child["name"], inside)
                if child.get("direction") in ("INPUT", "OUTPUT", "INOUT") and not inside:
                    self.ports[module][child["name"]] = child
                continue
            if kind == "CELL":
                self.cells[module].append((scope, child))
                continue
            if kind == "ALWAYS":
                if child.get("keyword") == "always_ff":
                    self.always[module].append((scope, child))
                self.scan(child, module, scope, inside or child.get("keyword") != "cont_assign")
                continue
            if kind == "ASSIGNW" and not inside:
                target, source = child.get("lhsp", [None])[0], child.get("rhsp", [None])[0]
                if target and source and target["type"] == "VARREF" and source["type"] == "VARREF":
                    self.assigns[module][target["varp"]] = source["varp"]
            if kind == "GENBLOCK" and child.get("name") and not inside:
                inner = f"{scope}.{child['name']}" if scope else child["name"]
                self.scan(child, module, inner, inside)
                continue
            self.scan(child, module, scope, inside)

    def elaborate(self, path, module):
        self.instances[path] = module
        for scope, cell in self.cells[module]:
            name = ".".join(part for part in (path, scope, cell["name"]) if part)
            self.parents[name] = (path, cell)
            self.elaborate(name, cell["modp"])

    # CLOCK ROOTS
    # A clock is followed up through ports, plain assigns and clock gate
    # cells (their CLK pin) to a port of the top. The gate nearest the
    # registers is kept too.
    def root(self, path, var, gate=None, depth=0):
        if depth > 50:
            return None, gate
        module = self.instances[path]
        _, _, name, _ = self.vars[var]
        port = self.ports[module].get(name)
        if port is not None and port.get("direction") == "INPUT":
            if path == "":
                return name, gate
            parent, cell = self.parents[path]
            for pin in cell.get("pinsp", []):
                if pin["name"] == name and pin.get("exprp") and pin["exprp"][0]["type"] == "VARREF":
                    return self.root(parent, pin["exprp"][0]["varp"], gate, depth + 1)
            return None, gate
        if var in self.assigns[module]:
            return self.root(path, self.assigns[module][var], gate, depth + 1)
        for scope, cell in self.cells[module]:
            for pin in cell.get("pinsp", []):
                expr = pin.get("exprp") or [{}]
                if expr[0].get("type") != "VARREF" or expr[0].get("varp") != var:
                    continue
                child = self.modules[cell["modp"]]
                instance = ".".join(part for part in (path, scope, cell["name"]) if part)
                if re.match(r"sg13g2_s?lgcp_\d+$", child["name"]):
                    if pin["name"] != "GCLK":
                        continue
                    for other in cell.get("pinsp", []):
                        if other["name"] == "CLK" and other.get("exprp") and other["exprp"][0]["type"] == "VARREF":
                            return self.root(path, other["exprp"][0]["varp"], gate or instance, depth + 1)
                    return None, gate
                inner = self.ports[cell["modp"]].get(pin["name"])
                if inner is not None and inner.get("direction") == "OUTPUT":
                    return self.root(instance, inner["addr"], gate, depth + 1)
        return None, gate


# ASSIGNMENTS
# Each nonblocking assignment of an always_ff block, with the branch arms and
# loops around it. The reset arm is left out, since a reset is no load.
class Assignment:
    def __init__(self, var, line, arms, loops, blocking, reset):
        self.var = var
        self.line = line
        self.arms = arms
        self.loops = loops
        self.blocking = blocking
        self.reset = reset


def targets(node):
    kind = node["type"]
    if kind == "VARREF":
        return [node]
    if kind in ("CONCAT",):
        return targets(node["lhsp"][0]) + targets(node["rhsp"][0])
    if "fromp" in node and node["fromp"]:
        return targets(node["fromp"][0])
    return []


def refers_to(node, var):
    if node.get("type") == "VARREF" and node.get("varp") == var:
        return True
    return any(refers_to(child, var) for child in children(node))


def reset_arm(condition, var, active_low):
    inverted = False
    while condition["type"] in ("NOT", "LOGNOT"):
        inverted = not inverted
        condition = condition["lhsp"][0]
    if condition["type"] != "VARREF" or condition["varp"] != var:
        return None
    true_when_high = not inverted
    return "else" if true_when_high == active_low else "then"


def collect(design, block):
    senses = [item for tree in block.get("sentreep", []) for item in tree.get("sensesp", [])]
    edges = [(item.get("edgeType"), (item.get("sensp") or [{}])[0].get("varp")) for item in senses]
    if not edges or any(var is None for _, var in edges):
        return None, []

    # The asynchronous reset is the edge that the first if tests, whatever
    # the order of the sensitivity list.
    first_if = None
    statements = list(block.get("stmtsp", []))
    while statements and first_if is None:
        statement = statements.pop(0)
        if statement["type"] == "IF":
            first_if = statement
        elif statement["type"] == "BEGIN":
            statements = list(statement.get("stmtsp", [])) + statements
    tested = [var for _, var in edges if first_if is not None and refers_to(first_if["condp"][0], var)]
    clocks = [var for _, var in edges if var not in tested] if len(edges) > 1 else [edges[0][1]]
    if len(clocks) != 1:
        return None, []
    clock = clocks[0]
    resets = {var: edge == "NEG" for edge, var in edges if var != clock}
    found = []

    def walk(node, arms, loops, top, reset):
        kind = node["type"]
        if kind == "IF":
            condition = node["condp"][0]
            reset_side = None
            if top:
                for var, active_low in resets.items():
                    if refers_to(condition, var):
                        reset_side = reset_arm(condition, var, active_low)
            for arm in ("then", "else"):
                for child in node.get(arm + "sp", []):
                    walk(child, arms + [(node["addr"], arm)], loops, False, reset or arm == reset_side)
            return
        if kind == "CASE":
            for index, item in enumerate(node.get("itemsp", [])):
                for child in item.get("stmtsp", []):
                    walk(child, arms + [(node["addr"], index)], loops, False, reset)
            return
        if kind == "LOOP":
            for child in children(node):
                walk(child, arms, loops + [line_of(node)], False, reset)
            return
        if kind in ("ASSIGNDLY", "ASSIGN"):
            for target in targets(node["lhsp"][0]):
                var = target["varp"]
                if var in design.vars and not design.vars[var][3]:
                    found.append(Assignment(var, line_of(target), arms, loops, kind == "ASSIGN", reset))
            return
        for child in children(node):
            walk(child, arms, loops, top and kind == "BEGIN", reset)

    for statement in block.get("stmtsp", []):
        walk(statement, [], [], True, False)
    return clock, found


# LOAD SHARES
def load_share(assignments, shares):
    # Assignments under the same arms load in the same cycle, and an arm
    # whose path holds another's loads whenever the inner one does.
    groups = defaultdict(list)
    for one in assignments:
        groups[tuple(one.arms)].append(shares[id(one)])
    if any(value is None for values in groups.values() for value in values):
        return None, "no coverage point"
    kept = [arms for arms in groups
            if not any(len(other) < len(arms) and arms[:len(other)] == other for other in groups)]
    exclusive = True
    for index, one in enumerate(kept):
        for other in kept[index + 1:]:
            shared = 0
            while shared < min(len(one), len(other)) and one[shared] == other[shared]:
                shared += 1
            if shared == min(len(one), len(other)) or one[shared][0] != other[shared][0]:
                exclusive = False
    total = sum(max(groups[arms]) for arms in kept)
    if not exclusive:
        return min(total, 1.0), "overlapping branches summed, at most 1"
    return total, ""


def bank_of_flop(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def main():
    parser = argparse.ArgumentParser(description="Register banks with their flops, power and workload load share.")
    parser.add_argument("--tree", required=True, help="Verilator --json-only tree of the design")
    parser.add_argument("--coverage", required=True, help="coverage.dat of the workload run")
    parser.add_argument("--power", help="instances.tsv of a final layout, for the bank table")
    parser.add_argument("--top", default="bsync")
    parser.add_argument("--scope", default="bsync_tb.dut", help="the design's instance in the bench")
    parser.add_argument("--source-dir", default="rtl", help="modules from files under it are read")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--csv", help="bank table, with --power")
    parser.add_argument("--table")
    parser.add_argument("--toggles", help="toggles of each RTL bit, per second of the run")
    parser.add_argument("--rows", type=int, default=40, help="banks in the text table")
    args = parser.parse_args()
    if bool(args.power) != bool(args.csv) or not (args.csv or args.toggles):
        parser.error("give --power with --csv for the bank table, or --toggles, or both")
    try:
        run(args)
    except PowerError as error:
        print(f"bank_activity: ERROR {error}", file=sys.stderr)
        return 1
    return 0


def run(args):
    blocks, toggles, rises = read_coverage(args.coverage)
    design = Design(args.tree, args.top)
    config = json.loads(Path("design.json").read_text()) if Path("design.json").is_file() else {}
    periods = {clock["port"]: clock["period_ns"] for clock in config.get("clocks", [])}

    # CLOCK EDGES
    edges = {}
    for port in design.ports[design.instances[""]]:
        if port in periods:
            if (args.scope, port) not in rises:
                raise PowerError(f"no toggle count for clock {port} at {args.scope}")
            edges[port] = rises[(args.scope, port)]
    if not edges:
        raise PowerError("design.json names no clock")
    run_ns = {port: edges[port] * periods[port] for port in edges}

    # ASSIGNMENTS BY INSTANCE
    occurrences = []
    unresolved = []
    gated = []
    source = args.source_dir.rstrip("/") + "/"
    for path, module in design.instances.items():
        for scope, block in design.always[module]:
            if not file_of(block, design.files).startswith(source):
                continue
            clock, found = collect(design, block)
            root, gate = design.root(path, clock) if clock else (None, None)
            if root not in edges:
                unresolved.append(f"{path or args.top} line {line_of(block)}")
                continue
            if gate:
                gated.append((path, scope, block, gate))
            for assignment in found:
                occurrences.append((path, scope, block, root, assignment))

    # COVERAGE POINT OF EACH ASSIGNMENT
    def point_for(path, file, line, strict_line=None):
        full = f"{args.scope}.{path}" if path else args.scope
        found = [point for point in blocks.get(file, [])
                 if line in point.lines and point.pattern.match(full)
                 and (strict_line is None or (point.line == line) == strict_line)]
        return max(found, key=lambda point: point.line) if found else None

    copies = defaultdict(set)
    pooled = defaultdict(float)
    located = []
    for path, scope, block, root, assignment in occurrences:
        file = file_of(block, design.files)
        point = point_for(path, file, assignment.line)
        located.append((path, scope, block, root, assignment, point))
        if point is not None:
            key = (path, scope, line_of(block))
            if key not in copies[id(point)]:
                copies[id(point)].add(key)
                pooled[id(point)] += edges[root]

    def per_copy(path, block, assignment, point):
        if point is None:
            return None
        if not pooled[id(point)]:
            return None
        count = point.count
        for loop in assignment.loops:
            file = file_of(block, design.files)
            body = point_for(path, file, loop, strict_line=True)
            outer = point_for(path, file, loop, strict_line=False)
            if body is None or outer is None:
                return None
            if body.count == 0:
                return 0.0
            count = count * outer.count / body.count
        return count / pooled[id(point)]

    # BANKS
    by_register = defaultdict(lambda: defaultdict(list))
    clocks = {}
    for path, scope, block, root, assignment, point in located:
        _, var_scope, name, _ = design.vars[assignment.var]
        bank = ".".join(part for part in (path, var_scope, name) if part)
        by_register[bank][(path, scope, block["addr"])].append((assignment, point, block))
        clocks[bank] = root

    banks = {}
    for bank, writers in by_register.items():
        shares, notes = [], set()
        for (path, _, _), entries in writers.items():
            loads = [entry for entry in entries if not entry[0].reset]
            if not loads:
                shares.append(0.0)
                notes.add("reset only")
                continue
            each = {id(assignment): per_copy(path, block, assignment, point) for assignment, point, block in loads}
            share, note = load_share([entry[0] for entry in loads], each)
            shares.append(share)
            if note:
                notes.add(note)
        if any(share is None for share in shares):
            banks[bank] = (None, "; ".join(sorted(notes)))
            continue
        points = {id(entry[1]) for entries in writers.values() for entry in entries if entry[1] is not None}
        folded = max(len(copies[point]) for point in points) if points else 1
        if folded > 1:
            notes.add(f"pooled over {folded} copies")
        if any(entry[0].blocking for entries in writers.values() for entry in entries):
            notes.add("blocking assignment")
        banks[bank] = (sum(shares) / len(shares), "; ".join(sorted(notes)))

    # FLOPS OF THE LAYOUT
    if args.power:
        cell_libs, macro_libs = default_liberty()
        cells = read_libraries(args.liberty or cell_libs, args.macro_liberty or macro_libs)
        power = read_power(args.power)
        flops = defaultdict(lambda: [0, 0.0])
        for name, (master, values) in power.items():
            cell = cells.get(master)
            if cell is None:
                raise PowerError(f"instance {name}: cell {master} is in no Liberty file read")
            if cell.register:
                entry = flops[bank_of_flop(name)]
                entry[0] += 1
                entry[1] += values[3]

        rows = []
        for bank in sorted(set(flops) | set(banks), key=lambda bank: -flops[bank][1] if bank in flops else 0):
            count, watts = flops[bank] if bank in flops else (0, 0.0)
            share, note = banks.get(bank, (None, "no always_ff writes it"))
            if bank in banks and not count:
                note = "; ".join(filter(None, [note, "no flop in the layout"]))
            rows.append((bank, unit_of(bank), clocks.get(bank, ""), count, watts * 1e3, share, note))

        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bank", "unit", "clock", "flops", "power_mw", "load_share", "note"])
            for bank, unit, clock, count, mw, share, note in rows:
                writer.writerow([bank, unit, clock, count, f"{mw:.4f}", "" if share is None else f"{share:.4f}", note])

        mapped = [row for row in rows if row[3] and row[5] is not None]
        lost_flops = [row for row in rows if row[3] and row[5] is None]
        lost_rtl = [row for row in rows if not row[3]]
        total_flops = sum(row[3] for row in rows)
        total_mw = sum(row[4] for row in rows)
        lines = [f"register banks by flop power, {args.power}",
                 f"load share: loads in the workload run over clock edges "
                 + ", ".join(f"{port} {edges[port]}" for port in sorted(edges)), ""]
        head = f"{'bank':<42}{'clock':>9}{'flops':>7}{'mW':>9}{'load':>8}  note"
        lines += [head, "-" * 100]
        for bank, unit, clock, count, mw, share, note in rows[:args.rows]:
            shown = "-" if share is None else f"{100 * share:.1f}%"
            lines.append(f"{bank[:41]:<42}{clock:>9}{count:>7}{mw:>9.3f}{shown:>8}  {note}")
        lines.append("")
        lines.append(f"{len(mapped)} banks with flops and a load share: {sum(r[3] for r in mapped)} of {total_flops} flops, "
                     f"{sum(r[4] for r in mapped):.3f} of {total_mw:.3f} mW")
        lines.append(f"not mapped: {len(lost_flops)} banks of the layout ({sum(r[3] for r in lost_flops)} flops, "
                     f"{sum(r[4] for r in lost_flops):.3f} mW): " + ", ".join(f"{r[0]} ({r[6]})" for r in lost_flops))
        lines.append(f"not mapped: {len(lost_rtl)} RTL registers without flops: " + ", ".join(r[0] for r in lost_rtl))
        if unresolved:
            lines.append(f"not mapped: always_ff blocks whose clock reaches no clock port: {', '.join(unresolved)}")
        lines.append("run length " + ", ".join(f"{port} {run_ns[port]:.0f} ns" for port in sorted(run_ns)))
        text = "\n".join(lines) + "\n"
        if args.table:
            Path(args.table).write_text(text)
        print(text, end="")

    # RTL TOGGLES
    # A point folded over several instances is shared out evenly among them.
    # The toggle points of the gate module are folded over every gate, so a
    # gate's output takes two transitions for each run of the always_ff
    # blocks it clocks instead.
    if args.toggles:
        seconds = max(run_ns.values()) * 1e-9
        runs = defaultdict(float)
        for path, scope, block, gate in gated:
            file = file_of(block, design.files)
            point = point_for(path, file, line_of(block), strict_line=True)
            if point is None:
                raise PowerError(f"no coverage point for the always_ff at {file}:{line_of(block)}")
            folded = sum(1 for other in gated if line_of(other[2]) == line_of(block)
                         and point.pattern.match(f"{args.scope}.{other[0]}" if other[0] else args.scope))
            runs[f"{gate}.GCLK"] = max(runs[f"{gate}.GCLK"], 2 * point.count / folded)
        names = list(design.instances)
        rows = dict(runs)
        for (hier, signal), count in toggles.items():
            if hier != args.scope and not hier.startswith(args.scope + "."):
                continue
            pattern = re.compile(re.escape(hier[len(args.scope) + 1:]).replace(r"\*", ".*") + r"\Z")
            matches = [name for name in names if name and pattern.match(name)] if hier != args.scope else [""]
            for name in matches:
                full = f"{name}.{signal}" if name else signal
                rows.setdefault(full, count / len(matches))
        if not rows:
            raise PowerError("no toggle point inside the design scope")
        with open(args.toggles, "w") as handle:
            handle.write("signal\ttoggles\tdensity_per_s\n")
            for name, count in sorted(rows.items()):
                handle.write(f"{name}\t{count:.1f}\t{count / seconds:.6g}\n")


if __name__ == "__main__":
    sys.exit(main())

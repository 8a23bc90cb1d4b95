#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_units import PowerError, read_netlist  # noqa: E402

# Zero-delay models of the standard cells, written from the Liberty functions.
# The kit's own models clock their flops through the delayed nets of their
# timing checks, which a simulator without timing checks leaves undriven.


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = None
        self.gating = None


def parse_liberty(path):
    if not Path(path).is_file():
        raise PowerError(f"{path}: no such Liberty file")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    depth = 0
    cell = pin = storage = None
    pin_depth = storage_depth = 0
    group = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in text.splitlines():
        opened = group.match(line)
        if opened:
            kind, args = opened.group(1), [arg.strip().strip('"') for arg in opened.group(2).split(",")]
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(args[0], Cell(args[0]))
            elif cell and depth == 2 and kind in ("pin", "bus"):
                pin = cell.pins.setdefault(args[0], {})
                pin_depth = depth
            elif cell and depth == 2 and kind in ("ff", "latch"):
                storage = {"kind": kind, "state": args[0], "inverse": args[1] if len(args) > 1 else None}
                cell.storage = storage
                storage_depth = depth
        else:
            found = attribute.match(line)
            if found and cell:
                key, value = found.group(1), found.group(2).strip()
                if storage is not None:
                    storage[key] = value
                elif pin is not None and depth == pin_depth + 1:
                    pin[key] = value
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell.gating = value
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if storage is not None and depth <= storage_depth:
            storage = None
        if depth <= 1:
            cell = None
    return cells


def expression(function, cell):
    if not function:
        raise PowerError(f"{cell}: a pin without a function")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"(~\1)", function)
    text = re.sub(r"\)'", ")__invert__", text)
    if "__invert__" in text:
        raise PowerError(f"{cell}: cannot read the function {function!r}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


def model(cell):
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    if cell.gating:
        clock = [n for n, p in cell.pins.items() if p.get("clock_gate_clock_pin") == "true"]
        enable = [n for n, p in cell.pins.items() if p.get("clock_gate_enable_pin") == "true"]
        test = [n for n, p in cell.pins.items() if p.get("clock_gate_test_pin") == "true"]
        gated = [n for n, p in cell.pins.items() if p.get("clock_gate_out_pin") == "true"]
        if not cell.gating.startswith("latch_posedge") or len(clock) != 1 or len(enable) != 1 or len(gated) != 1:
            raise PowerError(f"{cell.name}: clock gate style {cell.gating} is not modelled")
        lines.append("  reg open;")
        lines.append(f"  always @* if (!{clock[0]}) open = {' | '.join(enable + test)};")
        lines.append(f"  assign {gated[0]} = {clock[0]} & open;")
    elif cell.storage:
        storage = cell.storage
        state, inverse = storage["state"], storage.get("inverse")
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        clear = storage.get("clear")
        preset = storage.get("preset")
        if clear:
            lines.append(f"  wire clear = {expression(clear, cell.name)};")
        if preset:
            lines.append(f"  wire preset = {expression(preset, cell.name)};")
        if storage["kind"] == "ff":
            lines.append(f"  wire clock = {expression(storage['clocked_on'], cell.name)};")
            events = ["posedge clock"] + ["posedge clear"] * bool(clear) + ["posedge preset"] * bool(preset)
            lines.append(f"  always @({' or '.join(events)})")
            body = f"{state} <= {expression(storage['next_state'], cell.name)};"
        else:
            lines.append(f"  wire open = {expression(storage['enable'], cell.name)};")
            lines.append("  always @*")
            body = f"if (open) {state} = {expression(storage['data_in'], cell.name)};"
        assign = "<=" if storage["kind"] == "ff" else "="
        if clear:
            lines.append(f"    if (clear) {state} {assign} 1'b0;")
            body = "else " + body
        if preset:
            lines.append(f"    {'else ' if clear else ''}if (preset) {state} {assign} 1'b1;")
            body = body if body.startswith("else ") else "else " + body
        lines.append(f"    {body}")
    for name in outputs:
        pin = cell.pins[name]
        if cell.gating and pin.get("clock_gate_out_pin") == "true":
            continue
        function = expression(pin.get("function"), cell.name)
        if pin.get("three_state"):
            function = f"({expression(pin['three_state'], cell.name)}) ? 1'bz : ({function})"
        lines.append(f"  assign {name} = {function};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of the cells a netlist uses.")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere (macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells = {}
        for path in args.liberty:
            cells.update(parse_liberty(path))
        used = sorted({master for master, _ in read_netlist(args.netlist).insts.values()} - set(args.skip))
        unknown = [name for name in used if name not in cells]
        if unknown:
            raise PowerError(f"cells in no Liberty file read: {', '.join(unknown)}")
        Path(args.out).write_text("".join(model(cells[name]) for name in used))
        print(f"cell_models: {len(used)} cells of {args.netlist}")
    except PowerError as error:
        print(f"cell_models: ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Port list of the final netlist's top, and a wrapper netlist around it for the timing views."""

import argparse
import re
import sys


def read_ports(path, top):
    header = []
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if not inside and re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            if not inside:
                continue
            words = line.split()
            if words and words[0] in ("wire", "endmodule") or re.match(r"\s*sg13g2_|\s*RM_IHPSG13_", line):
                break
            header.append(line)
    if not header:
        sys.exit(f"handoff_wrapper: no module {top} in {path}")

    ports = []
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", "".join(header)):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(msb), int(lsb) - step, -step):
                    ports.append((name, direction, bit, (int(msb), int(lsb))))
            else:
                ports.append((name, direction, None, None))
    if not ports:
        sys.exit(f"handoff_wrapper: module {top} in {path} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="one line a port bit: name direction")
    parser.add_argument("--wrapper", required=True, help="Verilog of the wrapper")
    parser.add_argument("--wrapper-name", default="handoff_top")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    with open(args.ports, "w") as out:
        for name, direction, bit, _ in ports:
            out.write(f"{name if bit is None else f'{name}[{bit}]'} {direction}\n")

    # One declaration a port, in the block's own order and widths.
    declared = {}
    for name, direction, _, width in ports:
        declared.setdefault(name, (direction, width))
    lines = [f"module {args.wrapper_name} ({', '.join(declared)});"]
    for name, (direction, width) in declared.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in declared)
    lines += [f"  {args.top} u_block (\n{connections}\n  );", "endmodule", ""]
    with open(args.wrapper, "w") as out:
        out.write("\n".join(lines))
    print(f"handoff_wrapper: {len(declared)} ports, {len(ports)} bits, wrapper {args.wrapper_name}")


if __name__ == "__main__":
    main()

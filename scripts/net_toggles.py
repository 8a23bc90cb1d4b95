#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


# SAIF
# The file is read as nested lists. Only the nets of the scope itself are
# kept. Brackets of a bus bit are escaped in the file (dec_i\[3\]) and
# dropped here.
def parse(text, path):
    stack = [[]]
    for word in re.findall(r"\(|\)|[^\s()]+", text):
        if word == "(":
            stack.append([])
        elif word == ")":
            if len(stack) < 2:
                raise SaifError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(word)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SaifError(f"{path}: unbalanced parentheses")
    return stack[0][0]


def read_saif(path, scope):
    if not Path(path).is_file():
        raise SaifError(f"{path}: no such SAIF file")
    root = parse(re.sub(r"//[^\n]*", "", Path(path).read_text()), path)
    fields = {item[0]: item[1:] for item in root if isinstance(item, list) and item}
    if "TIMESCALE" not in fields or "DURATION" not in fields:
        raise SaifError(f"{path}: no TIMESCALE or DURATION")
    scale = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(fields["TIMESCALE"]))
    if not scale or scale.group(2) not in UNITS:
        raise SaifError(f"{path}: cannot read TIMESCALE {' '.join(fields['TIMESCALE'])}")
    seconds = int(fields["DURATION"][0]) * int(scale.group(1)) * UNITS[scale.group(2)]

    node = root
    for name in scope.split("."):
        found = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if not found:
            raise SaifError(f"{path}: no instance {name} of {scope}")
        node = found[0]
    nets = {}
    for group in node:
        if not (isinstance(group, list) and group and group[0] == "NET"):
            continue
        for net in group[1:]:
            values = {item[0]: int(item[1]) for item in net[1:] if isinstance(item, list) and len(item) == 2}
            if not {"T0", "T1", "TC"} <= values.keys():
                raise SaifError(f"{path}: net {net[0]} lacks T0, T1 or TC")
            nets[net[0].replace("\\", "")] = values
    if not nets:
        raise SaifError(f"{path}: no nets under {scope}")
    return nets, seconds


def main():
    parser = argparse.ArgumentParser(description="Toggles and duty of each net of a gate-level workload run.")
    parser.add_argument("--saif", required=True, help="SAIF of the run, the design's own nets")
    parser.add_argument("--scope", default="bsync_tb.dut")
    parser.add_argument("--clock", action="append", default=[], help="a net that must be in the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        nets, seconds = read_saif(args.saif, args.scope)
        missing = [clock for clock in args.clock if clock not in nets]
        if missing:
            raise SaifError(f"{args.saif}: no net {', '.join(missing)} under {args.scope}")
    except SaifError as error:
        print(f"net_toggles: ERROR {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("signal\ttoggles\tdensity_per_s\tduty\n")
        for name, values in sorted(nets.items()):
            known = values["T0"] + values["T1"]
            duty = values["T1"] / known if known else 0.0
            handle.write(f"{name}\t{values['TC']}\t{values['TC'] / seconds:.6g}\t{duty:.6f}\n")
    clocks = ", ".join(f"{clock} {nets[clock]['TC'] // 2} rising edges" for clock in args.clock)
    print(f"net_toggles: {len(nets)} nets over {seconds * 1e9:.0f} ns{', ' + clocks if clocks else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

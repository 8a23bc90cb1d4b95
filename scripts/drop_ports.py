#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires.

Usage: drop_ports.py PORT... < netlist.v > netlist_without_ports.v
"""
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            raise SystemExit("drop_ports: no module header")
        names = [item.strip() for item in match.group(2).split(",")]
        if port not in names:
            raise SystemExit(f"drop_ports: {port} is not a port")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){name}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports: no single output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1:]))

#!/usr/bin/env python3
"""Nets whose wires differ between two routed DEFs, and the layers of the wires that differ."""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW)\s+(.*?)(?=\s+NEW\s|\s*$)", re.S)
VIA = re.compile(r"\b(Via\d|TopVia\d)\w*")


class RouteError(Exception):
    pass


def nets(path, pins):
    text = Path(path).read_text()
    found = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not found:
        raise RouteError(f"{path}: no NETS section")
    entries = {}
    for entry in found.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise RouteError(f"{path}: cannot read the net entry {entry[:60]!r}")
        name = entry[2:].split()[0].replace("\\", "")
        wiring = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        head = entry.split("+", 1)[0]
        entries[name] = Counter(" ".join(s.split()) for s in STATEMENT.findall(wiring))
        pins[name] = len(re.findall(r"\( \S+ \S+ \)", head))
    if len(entries) != int(found.group(1)):
        raise RouteError(f"{path}: {len(entries)} nets read, the section says {found.group(1)}")
    return entries


def layers(statements):
    found = set()
    for statement in statements:
        found.add(statement.split()[0])
        found |= {match.group(1) for match in VIA.finditer(statement)}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--held", nargs="*", default=[], help="layers no wire may change on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = {}
        before, after = nets(args.before, {}), nets(args.after, pins)
        changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
    except (RouteError, OSError) as error:
        print(f"eco_routes: ERROR {error}")
        return 2
    missing = sorted(changed - set(after))
    if missing:
        print(f"eco_routes: ERROR changed nets not in the new DEF: {missing[:5]}")
        return 2

    rows = []
    touched = Counter()
    held_hits = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, Counter()), after.get(name, Counter())
        if old == new:
            continue
        removed, added = old - new, new - old
        kind = "changed" if name in changed else ("new" if name not in before else "neighbour")
        on = layers(removed) | layers(added)
        for layer in on:
            touched[(kind, layer)] += 1
        if kind == "neighbour" and on & set(args.held):
            held_hits.append(name)
        if kind == "changed" and layers(added) & set(args.held):
            held_hits.append(name)
        rows.append([name, kind, " ".join(sorted(layers(removed))), " ".join(sorted(layers(added))),
                     sum(removed.values()), sum(added.values())])
    unrouted = sorted(name for name in changed if not after.get(name) and pins.get(name, 0) >= 2)
    lone = sorted(name for name in changed if pins.get(name, 0) < 2)
    with open(args.out, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["net", "class", "layers_removed", "layers_added", "statements_removed", "statements_added"])
        table.writerows(rows)

    counts = Counter(row[1] for row in rows)
    if lone:
        print(f"eco_routes: {len(lone)} changed nets keep a single pin and need no wire: {' '.join(lone)}")
    print(f"eco_routes: {len(rows)} nets rerouted ({counts['changed']} changed, {counts['new']} new, "
          f"{counts['neighbour']} neighbours)")
    for kind in ("changed", "new", "neighbour"):
        line = ", ".join(f"{layer} {count}" for (k, layer), count in sorted(touched.items()) if k == kind)
        print(f"eco_routes: layers of {kind} nets: {line or 'none'}")
    status = 0
    if unrouted:
        print(f"eco_routes: FAIL {len(unrouted)} changed nets have no wire, such as {unrouted[0]}")
        status = 1
    if held_hits:
        print(f"eco_routes: FAIL {len(held_hits)} nets changed wires on a held layer, such as {held_hits[0]}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

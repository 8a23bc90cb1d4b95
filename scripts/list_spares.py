#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import KIT_LEFS, read_def, read_lefs, read_settings  # noqa: E402

TIES = {"tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo"}
NAME = re.compile(r"spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")


def expected_mix(settings, island=None):
    """Kinds and cells of an island; the islands at the units carry the extra cells too."""
    words = settings["SPARE_MIX"].split()
    tags = [unit[2:].split("_")[0] for unit in settings["SPARE_UNITS"].split()]
    if island is None or any(re.fullmatch(rf"{tag}\d+", island) for tag in tags):
        words += settings.get("SPARE_UNIT_EXTRA", "").split()
    mix = dict(zip(words[0::2], words[1::2]))
    mix.update(TIES)
    return mix


def connections(design):
    """Net of each (instance, pin), and the pins on each net."""
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    return net_of


def read_used(path):
    """Listed cells by instance, with the pins their role keeps tied; None after an error."""
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            missing = {"instance", "master", "island", "role"} - set(reader.fieldnames or [])
            if missing:
                print(f"list_spares: ERROR {path} lacks the columns {' '.join(sorted(missing))}", file=sys.stderr)
                return None
            listed = {}
            for line, row in enumerate(reader, start=2):
                if None in row or any(row[column] in (None, "") for column in ("instance", "master", "island")):
                    print(f"list_spares: ERROR {path} line {line} cannot be read: {row}", file=sys.stderr)
                    return None
                if row["instance"] in listed:
                    print(f"list_spares: ERROR {path} line {line} lists {row['instance']} again", file=sys.stderr)
                    return None
                row["tied"] = set(re.findall(r"tied:(\w+)", row["role"] or ""))
                listed[row["instance"]] = row
    except OSError as error:
        print(f"list_spares: ERROR cannot read the used list: {error}", file=sys.stderr)
        return None
    return listed


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check their islands.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--out", help="CSV file, standard output if left out")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--used", metavar="CSV",
                        help="spare cells taken by a change: instance, master, island, role; role tied:PIN keeps PIN tied")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = expected_mix(settings)
    masters, _ = read_lefs(args.lef or KIT_LEFS)
    design = read_def(args.def_path)
    components = design["components"]
    net_of = connections(design)
    failures = []
    listed = read_used(args.used) if args.used else None
    if listed is None and args.used:
        return 2

    # ISLANDS BY NAME
    islands = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match or match.group(2) not in mix:
            failures.append(f"{name} is no kind of the mix")
            continue
        islands.setdefault(match.group(1), {})[match.group(2)] = name
    wanted = int(settings["SPARE_ISLANDS"])
    if len(islands) != wanted:
        failures.append(f"{len(islands)} islands against {wanted}")

    def direction(inst, pin):
        return masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or direction(inst, pin) == "OUTPUT":
                return inst
        return None

    def tie_driven(net):
        source = driver(net) if net else None
        return source is not None and components.get(source, {}).get("master") in TIES.values()

    def loads(inst, pin):
        net = net_of.get((inst, pin))
        return [other for other in design["nets"].get(net, []) if other != (inst, pin)] if net else []

    # USED CELLS
    # A listed cell has left its ties: every input joined to logic, unless
    # its role keeps that pin tied (tied:B for a NAND used as an inverter),
    # and its output driving at least one load.
    if listed is not None:
        for name, entry in listed.items():
            component = components.get(name)
            match = NAME.match(name)
            if component is None:
                failures.append(f"{name} is listed as used but is not in the DEF")
                continue
            if not match:
                failures.append(f"{name} is listed as used but is no spare cell")
                continue
            if component["master"] != entry["master"]:
                failures.append(f"{name} is {component['master']}, the used list says {entry['master']}")
            if match.group(1) != entry["island"]:
                failures.append(f"{name} lies in island {match.group(1)}, the used list says {entry['island']}")
            pins = masters.get(component["master"], {}).get("pins", {})
            inputs = [pin for pin, way in pins.items() if way == "INPUT"]
            outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
            for pin in sorted(entry["tied"] - set(inputs)):
                failures.append(f"{name}: role {entry['role']!r} keeps {pin} tied, which is no input of {component['master']}")
            tied = [pin for pin in inputs if tie_driven(net_of.get((name, pin)))]
            for pin in inputs:
                net = net_of.get((name, pin))
                if net is None or driver(net) is None:
                    failures.append(f"{name}/{pin} is used but not driven")
                elif pin in tied and pin not in entry["tied"]:
                    failures.append(f"{name}/{pin} is still on the tie net {net}, and its role {entry['role']!r} does not keep it tied")
                elif pin not in tied and pin in entry["tied"]:
                    failures.append(f"{name}/{pin} is on {net}, though its role {entry['role']!r} keeps it tied")
            if inputs and len(tied) == len(inputs):
                failures.append(f"{name} is listed as used but every input is still tied")
            if not any(loads(name, pin) for pin in outputs):
                failures.append(f"{name} is listed as used but its output drives nothing")

    # CELLS OF EACH ISLAND
    rows = []
    used = 0
    for island in sorted(islands):
        cells = islands[island]
        for kind, master in expected_mix(settings, island).items():
            name = cells.get(kind)
            if name is None:
                failures.append(f"island {island} lacks its {kind} ({master})")
                continue
            component = components[name]
            if component["master"] != master:
                failures.append(f"{name} is {component['master']}, not {master}")
                continue
            if component["status"] != "FIXED":
                failures.append(f"{name} is not fixed")
                continue
            pins = masters.get(master, {}).get("pins", {})
            inputs = [pin for pin, way in pins.items() if way == "INPUT"]
            outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
            loaded = [pin for pin in outputs if len(design["nets"].get(net_of.get((name, pin)), [])) > 1]
            state = "used" if loaded and kind not in TIES else "free"
            used += state == "used"
            row = [name, master, f"{component['x']:.2f}", f"{component['y']:.2f}", island, state]
            if listed is not None:
                nets = ";".join(f"{pin}={net_of.get((name, pin), '')}" for pin in inputs + outputs)
                row += ["yes" if name in listed else "no", listed.get(name, {}).get("role", ""), nets]
            rows.append(row)

            # With a used list, a cell out of it is free: output open, inputs on the ties.
            if listed is not None and name in listed:
                continue
            if listed is not None and loaded and kind not in TIES:
                failures.append(f"{name} drives {net_of.get((name, loaded[0]))} but is not in the used list")
                state = "free"

            if kind in TIES:
                # Once cells of the island are taken, its tie may be left with no load.
                island_used = listed is not None and any(cell in listed for cell in cells.values())
                if not loaded and not island_used:
                    failures.append(f"{name} ties nothing")
            for pin in inputs:
                net = net_of.get((name, pin))
                source = driver(net) if net else None
                if source is None:
                    failures.append(f"{name}/{pin} is not tied")
                elif state == "free" and not (master.startswith("sg13g2_sdf") and pin == "CLK") \
                        and source not in (cells.get("tiehi"), cells.get("tielo")):
                    failures.append(f"{name}/{pin} is on {net}, not on a tie cell of island {island}")

    handle = open(args.out, "w", newline="") if args.out else sys.stdout
    writer = csv.writer(handle)
    writer.writerow(["name", "cell", "x", "y", "island", "state"] + (["used", "role", "nets"] if listed is not None else []))
    writer.writerows(rows)
    if args.out:
        handle.close()

    for failure in failures:
        print(f"list_spares: FAIL {failure}", file=sys.stderr)
    if listed is not None:
        print(f"list_spares: {len(listed)} cells in the used list {args.used}", file=sys.stderr)
    print(f"list_spares: {len(islands)} islands, {len(rows)} cells, {used} used, {len(failures)} failures",
          file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

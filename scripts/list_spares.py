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


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check their islands.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--out", help="CSV file, standard output if left out")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = expected_mix(settings)
    masters, _, _ = read_lefs(args.lef or KIT_LEFS)
    design = read_def(args.def_path)
    components = design["components"]
    net_of = connections(design)
    failures = []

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

            if kind in TIES:
                if not loaded:
                    failures.append(f"{name} ties nothing")
            for pin in inputs:
                net = net_of.get((name, pin))
                source = driver(net) if net else None
                if source is None:
                    failures.append(f"{name}/{pin} is not tied")
                elif state == "free" and not (master.startswith("sg13g2_sdf") and pin == "CLK") \
                        and source not in (cells.get("tiehi"), cells.get("tielo")):
                    failures.append(f"{name}/{pin} is on {net}, not on a tie cell of island {island}")
            rows.append([name, master, f"{component['x']:.2f}", f"{component['y']:.2f}", island, state])

    handle = open(args.out, "w", newline="") if args.out else sys.stdout
    writer = csv.writer(handle)
    writer.writerow(["name", "cell", "x", "y", "island", "state"])
    writer.writerows(rows)
    if args.out:
        handle.close()

    for failure in failures:
        print(f"list_spares: FAIL {failure}", file=sys.stderr)
    print(f"list_spares: {len(islands)} islands, {len(rows)} cells, {used} used, {len(failures)} failures",
          file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

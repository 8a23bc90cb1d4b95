#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# KINDS
KINDS = [
    "synthesized logic",
    "port buffers",
    "design repair",
    "setup repair",
    "hold cells",
    "scan hop buffers",
    "clock buffers and gates",
    "tie cells",
    "spare cells",
    "antenna diodes",
    "decap cells",
    "fill cells",
    "tap cells",
]
PLACED_ONLY = {"decap cells", "fill cells", "tap cells"}

# Each rule gives a kind, the instance name, the master and the master type.
# Netlist rules apply to the first database only, layout rules to every
# instance that a later stage adds.
NETLIST_RULES = [
    ("synthesized logic", r".+", r"(?!sg13g2_(tie|s?lgcp)).+", r"CORE|BLOCK"),
    ("clock buffers and gates", r".+", r"sg13g2_s?lgcp_\d+", r"CORE"),
    ("tie cells", r"_\d+_", r"sg13g2_tie(hi|lo)", r"CORE"),
]
LAYOUT_RULES = [
    ("port buffers", r"(input|output)\d+", r"sg13g2_buf_\d+", r"CORE"),
    ("design repair", r"(fanout|load_slew|max_cap|eco_limit)\d+", r"sg13g2_buf_\d+", r"CORE"),
    ("setup repair", r"rebuffer\d+", r"sg13g2_(buf|inv)_\d+", r"CORE"),
    # Setup repair also maps a gate and its fan-in anew (remap11209, an xor2).
    ("setup repair", r"remap\d+", r"sg13g2_\w+", r"CORE"),
    ("hold cells", r"hold\d+", r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)", r"CORE"),
    ("scan hop buffers", r"scan_hop_buffer_\d+", r"sg13g2_buf_\d+", r"CORE"),
    ("clock buffers and gates", r"clkbuf_\S+", r"sg13g2_buf_\d+", r"CORE"),
    # Tie repair names a new tie cell after the instance it drives (u_ctx.u_ctx.u_mem_8431).
    ("tie cells", r"\S+_\d+", r"sg13g2_tie(hi|lo)", r"CORE"),
    ("spare cells", r"spare_\w+", r"sg13g2_\w+", r"CORE"),
    ("antenna diodes", r"(ANTENNA|sram_diode)_\d+", r"sg13g2_antennanp", r"CORE_ANTENNACELL"),
    ("decap cells", r"DECAP_\d+", r"sg13g2_decap_\d+", r"CORE_SPACER"),
    ("fill cells", r"FILLER_\d+_\d+", r"sg13g2_fill_\d+", r"CORE_SPACER"),
    # The kit has no well-tap cell, so this kind stays empty.
    ("tap cells", r"TAP_\d+", r"\S+", r"CORE_WELLTAP"),
]


class AccountError(Exception):
    pass


def compile_rules(rules):
    return [(kind, re.compile(name), re.compile(master), re.compile(kind_type))
            for kind, name, master, kind_type in rules]


def classify(rules, name, master, master_type):
    return [kind for kind, name_rule, master_rule, type_rule in rules
            if name_rule.fullmatch(name) and master_rule.fullmatch(master) and type_rule.fullmatch(master_type)]


def read_stage(path):
    if not path.is_file():
        raise AccountError(f"{path}: no such file")
    insts = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise AccountError(f"{path}:{number}: expected instance, master and master type, got {line!r}")
            name, master, master_type = fields
            if name in insts:
                raise AccountError(f"{path}:{number}: instance {name} appears twice")
            insts[name] = (master, master_type)
    if not insts:
        raise AccountError(f"{path}: no instances")
    return insts


def synth_cell_count(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+[\d.]+\s+cells\s*$", line)
            if match:
                return int(match.group(1))
    raise AccountError(f"{path}: no cells line")


# ACCOUNT
def stage_order(path):
    match = re.match(r"(\d+)_", path.stem)
    if not match:
        raise AccountError(f"{path}: the name does not begin with a stage number")
    return int(match.group(1))


def account(paths):
    paths = sorted(paths, key=stage_order)
    if len({stage_order(path) for path in paths}) != len(paths):
        raise AccountError("two tables have the same stage number")
    netlist_rules = compile_rules(NETLIST_RULES)
    layout_rules = compile_rules(LAYOUT_RULES)
    stages = []
    kind_of = {}
    previous = {}
    failures = []
    for index, path in enumerate(paths):
        stage = path.stem
        current = read_stage(path)
        added = Counter()
        removed = Counter()
        resized = 0
        for name in [name for name in previous if name not in current]:
            kind = kind_of.pop(name, None)
            if kind:
                removed[kind] += 1
        for name, (master, master_type) in current.items():
            if name in previous:
                resized += master != previous[name][0] and kind_of.get(name) not in PLACED_ONLY
                continue
            kinds = classify(layout_rules if index else netlist_rules, name, master, master_type)
            if len(kinds) != 1:
                reason = "matches no kind" if not kinds else "matches " + " and ".join(kinds)
                failures.append(f"{stage}: {name} ({master}, {master_type}) {reason}")
                continue
            kind_of[name] = kinds[0]
            added[kinds[0]] += 1
        stages.append({"stage": stage, "added": added, "removed": removed, "resized": resized,
                       "count": len(current)})
        previous = current
    if failures:
        shown = failures[:20]
        more = [f"and {len(failures) - len(shown)} more"] if len(failures) > len(shown) else []
        raise AccountError("\n".join(shown + more))
    final = Counter(kind_of.values())
    if sum(final.values()) != stages[-1]["count"]:
        raise AccountError("the kinds of the last database do not add up to its instance count")
    return stages, final


# REPORT
def number(value):
    return f"{value:,}"


def rst_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def format_line(line):
        cells = [str(line[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(line[1:], widths[1:])]
        return " ".join(cells).rstrip()

    lines = [rule, format_line(header), rule] + [format_line(row) for row in rows] + [rule]
    return "\n".join(lines)


def report(stages, final, source):
    adding = [entry for entry in stages if entry["added"]]
    removing = [entry for entry in stages if entry["removed"]]
    resizing = [entry for entry in stages if entry["resized"]]
    quiet = [entry["stage"] for entry in stages[1:] if not (entry["added"] or entry["removed"] or entry["resized"])]

    added_total = Counter()
    removed_total = Counter()
    for entry in stages:
        added_total.update(entry["added"])
        removed_total.update(entry["removed"])

    header = ["kind"] + [entry["stage"] for entry in adding] + ["added", "removed", "final"]
    rows = [[kind] + [number(entry["added"][kind]) for entry in adding]
            + [number(added_total[kind]), number(removed_total[kind]), number(final[kind])] for kind in KINDS]
    placed = sum(count for kind, count in final.items() if kind not in PLACED_ONLY)
    blank = [""] * (len(adding) + 2)
    footer = [
        ["total"] + [number(sum(entry["added"].values())) for entry in adding]
        + [number(sum(added_total.values())), number(sum(removed_total.values())), number(sum(final.values()))],
        ["placed without decap, fill and tap"] + blank + [number(placed)],
        ["placed with decap, fill and tap"] + blank + [number(sum(final.values()))],
    ]

    text = [
        "Placed-cell account",
        "===================",
        "",
        f"Stage databases read from {source}, {stages[0]['stage']} to {stages[-1]['stage']}.",
        f"The first database holds the synthesized netlist, {number(stages[0]['count'])} instances.",
        "A removed instance counts against the kind it was given when it was added.",
        "",
        "Cells added by each stage",
        "-------------------------",
        "",
        rst_table(header, rows + footer),
        "",
    ]
    if removing:
        kinds = [kind for kind in KINDS if removed_total[kind]]
        text += [
            "Cells removed by each stage",
            "---------------------------",
            "",
            rst_table(["kind"] + [entry["stage"] for entry in removing],
                      [[kind] + [number(entry["removed"][kind]) for entry in removing] for kind in kinds]),
            "",
        ]
    if resizing:
        text += [
            "Instances that keep their name on another master (sizing, scan flops)",
            "----------------------------------------------------------------------",
            "",
            rst_table(["stage"] + [entry["stage"] for entry in resizing],
                      [["resized"] + [number(entry["resized"]) for entry in resizing]]),
            "",
        ]
    if quiet:
        text += [f"No instance was added, removed or resized in {', '.join(quiet)}.", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Account for the instances of consecutive stage databases by kind.")
    parser.add_argument("tables", nargs="+", type=Path, help="instance tables (TSV), one a stage, in flow order")
    parser.add_argument("--source", default="the stage databases", help="folder of the databases, for the report")
    parser.add_argument("--synth-report", type=Path, help="synthesis cell report that the first table must match")
    parser.add_argument("--output", "-o", type=Path, help="RST report to write")
    args = parser.parse_args()

    try:
        stages, final = account(args.tables)
        if args.synth_report:
            expected = synth_cell_count(args.synth_report)
            if stages[0]["count"] != expected:
                raise AccountError(f"{stages[0]['stage']} holds {stages[0]['count']} instances, "
                                   f"{args.synth_report} gives {expected} cells")
    except AccountError as error:
        print(f"cell_account: FAIL\n{error}", file=sys.stderr)
        if args.output and args.output.exists():
            args.output.unlink()
        return 1

    text = report(stages, final, args.source)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

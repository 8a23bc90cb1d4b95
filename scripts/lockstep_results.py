#!/usr/bin/env python3
import argparse
import pathlib
import re

RESETS = ("rst_core_n", "rst_fab_n", "both")
SWEEP_LINE = re.compile(r"lockstep sweep: (\S+) in the (\S+) crossing by (\S+) cycle: (\d+) cycles, cases ?([\d ]*)$")
RUN_LINE = re.compile(r"lockstep run: seed (\d+), .* at ([\d.]+) ns, clk_fab phase (\d+) of (\d+) \(first edge at ([\d.]+) ns\)")
ACCESS_LINE = re.compile(r"lockstep access: after (\S+), (\d+) MAC words at the first clk_fab edge, taken at edge (\d+) to (\d+); "
                         r"(\d+) write-backs and (\d+) seed-ready at the first clk_core edge, taken at edge (\d+) to (\d+)")


def judge(run):
    status_file = run.with_suffix(".status")
    log_file = run.with_suffix(".log")
    if not status_file.exists() or not log_file.exists():
        return "broken", "no log", 0
    fields = status_file.read_text().split()
    if len(fields) != 2:
        return "broken", "unreadable status", 0
    status, milliseconds = int(fields[0]), int(fields[1])
    lines = log_file.read_text(errors="replace").splitlines()

    for line in lines:
        match = re.match(r"lockstep: FAIL (\S+) differs at (.*)", line)
        if match:
            return "differs", f"{match.group(1)} at {match.group(2)}", milliseconds
        if line.startswith("lockstep: FAIL"):
            text = line.split("FAIL ", 1)[1]
            return ("refused" if "(interface, " in text else "broken"), text, milliseconds

    compared = [line for line in lines if re.match(r"lockstep: [1-9]\d* clk_core and \d+ clk_fab edges compared", line)]
    if not compared:
        last = lines[-1] if lines else "empty log"
        return "broken", f"no comparison summary (exit {status}): {last[:100]}", milliseconds
    if status != 0:
        return "broken", f"exit {status}", milliseconds
    kind = run.parent.name
    if kind in ("random", "sweep"):
        if not any(line.startswith("lockstep run: resets") for line in lines):
            return "broken", "no run summary", milliseconds
        if kind == "sweep" and not any(re.match(r"lockstep sweep: [1-9]\d* cases", line) for line in lines):
            return "broken", "no sweep cases", milliseconds
    elif kind == "rules":
        if not any(line.startswith("rules_tb:") and "reached its rule" in line for line in lines):
            return "broken", "the scenario did not reach its rule", milliseconds
    else:
        own = [line for line in lines if not line.startswith("- ") and not line.startswith("lockstep:")]
        if any("BENCH FAIL" in line for line in own) or not own or own[-1] != "BENCH PASS":
            return "bench", own[-1][:100] if own else "no bench result", milliseconds
    allowed = re.search(r"(\d+) differences allowed by Event counter clears, (\d+) by Seed banks", compared[0])
    note = compared[0].split(": ", 1)[1].split(",")[0]
    if not allowed:
        return "broken", "unreadable comparison summary", milliseconds
    for line in lines:
        match = RUN_LINE.match(line)
        if match:
            note = f"{float(match.group(2)):.2f} ns, phase {match.group(3)}; " + note
    if int(allowed.group(1)) or int(allowed.group(2)):
        note += f", {allowed.group(1)} counter and {allowed.group(2)} seed word differences allowed"
    for line in lines:
        met = re.match(r"lockstep: (\d+) clears met by rst_fab_n, (\d+) seed writes that met", line)
        if met and (int(met.group(1)) or int(met.group(2))):
            note += f"; {met.group(1)} clears met by rst_fab_n, {met.group(2)} seed writes met"
    return "pass", note, milliseconds


def coverage(runs):
    cases = {}
    phases = {}
    counts = {"cases": 0, "redone": 0, "no room": 0}
    access = {name: {"words": 0, "write-backs": 0, "seed-ready": 0, "word edges": set(), "write-back edges": set()}
              for name in RESETS}
    for run in runs:
        log_file = run.with_suffix(".log")
        if not log_file.exists():
            continue
        period = None
        for line in log_file.read_text(errors="replace").splitlines():
            match = RUN_LINE.match(line)
            if match:
                period = float(match.group(2))
                phases.setdefault((run.parent.name, period), set()).add((int(match.group(3)), float(match.group(5))))
            match = SWEEP_LINE.match(line)
            if match and period is not None:
                row = cases.setdefault((period,) + match.group(1, 2, 3), [])
                for offset, count in enumerate(int(word) for word in match.group(5).split()):
                    row.extend([0] * (offset + 1 - len(row)))
                    row[offset] += count
            match = re.match(r"lockstep sweep: (\d+) cases, (\d+) passes redone, (\d+) cycles without room", line)
            if match:
                for name, value in zip(("cases", "redone", "no room"), match.groups()):
                    counts[name] += int(value)
            match = ACCESS_LINE.match(line)
            if match:
                words, word_low, word_high, backs, ready, back_low, back_high = map(int, match.groups()[1:])
                entry = access[match.group(1)]
                entry["words"] += words
                entry["write-backs"] += backs
                entry["seed-ready"] += ready
                if words:
                    entry["word edges"].update((word_low, word_high))
                if backs:
                    entry["write-back edges"].update((back_low, back_high))
    return cases, phases, counts, access


def print_coverage(runs):
    cases, phases, counts, access = coverage(runs)
    for (kind, period), found in sorted(phases.items()):
        starts = ", ".join(f"{start:.3f}" for _, start in sorted(found))
        print(f"lockstep coverage: {kind} runs at {period:.2f} ns, {len(found)} clk_fab phases (first edge at {starts} ns)")
    if cases:
        print("lockstep coverage: sweep cases at 30 ns, by reset, crossing and cycle of the clock, each offset's count over the phases")
        for key in sorted(cases, key=lambda key: (key[0], RESETS.index(key[1]), key[2], key[3])):
            period, reset, crossing, clock = key
            row = cases[key]
            print(f"  {period:.2f} ns  {reset:10s}  {crossing:6s}  {clock:8s}  {len(row):2d} offsets: {' '.join(map(str, row))}")
        print(f"lockstep coverage: {counts['cases']} sweep cases, {counts['redone']} passes redone, "
              f"{counts['no room']} cycles without room clear of the edges")
    for reset, entry in access.items():
        if not entry["words"]:
            continue
        text = (f"lockstep coverage: after {reset}, {entry['words']} MAC words offered at the first clk_fab edge of the "
                f"north side's release, taken at edge {min(entry['word edges'])} to {max(entry['word edges'])}")
        if entry["write-backs"]:
            text += (f"; {entry['write-backs']} write-backs and {entry['seed-ready']} seed-ready at the first clk_core "
                     f"edge, write-backs taken at edge {min(entry['write-back edges'])} to {max(entry['write-back edges'])}")
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Verdict of the lockstep runs, from their logs and status files.")
    parser.add_argument("--port", help="the runs must fail, each that fails at this port first")
    parser.add_argument("--section", help="the runs must fail, each refused by the rule of this interface section")
    parser.add_argument("--refusal", default="", help="with --section, the words that the refusal must hold")
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    counts = {}
    total = 0
    wrong = 0
    caught = 0
    for run in args.runs:
        verdict, note, milliseconds = judge(run)
        counts[verdict] = counts.get(verdict, 0) + 1
        total += milliseconds
        print(f"{run.parent.name + '/' + run.name:28s} {verdict:8s} {milliseconds / 1000:7.1f} s  {note}")
        if args.port and verdict == "differs" and note.startswith(args.port + " "):
            caught += 1
        elif args.port and verdict != "pass":
            wrong += 1
        if args.section and (f"(interface, {args.section})" not in note or args.refusal not in note):
            wrong += 1
    print(f"lockstep: {total / 1000:.1f} s of simulation in {len(args.runs)} runs")
    print_coverage(run for run in args.runs if run.parent.name in ("random", "sweep"))

    if args.section:
        print(f"lockstep: {len(args.runs) - wrong} runs refused by {args.section}, {wrong} not")
        return 0 if wrong == 0 else 1
    if args.port:
        print(f"lockstep: {caught} runs found {args.port} first, {wrong} failed otherwise, "
              f"{counts.get('pass', 0)} passed")
        return 0 if caught > 0 and wrong == 0 else 1
    passed = counts.get("pass", 0)
    print(f"lockstep: {passed} passed, {len(args.runs) - passed} failed")
    return 0 if passed == len(args.runs) else 1


if __name__ == "__main__":
    raise SystemExit(main())

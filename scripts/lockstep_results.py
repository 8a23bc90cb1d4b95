#!/usr/bin/env python3
import argparse
import pathlib
import re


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
            return "broken", line.split("FAIL ", 1)[1][:100], milliseconds

    compared = [line for line in lines if re.match(r"lockstep: [1-9]\d* clk_core and \d+ clk_fab edges compared", line)]
    if not compared:
        last = lines[-1] if lines else "empty log"
        return "broken", f"no comparison summary (exit {status}): {last[:100]}", milliseconds
    if status != 0:
        return "broken", f"exit {status}", milliseconds
    if run.parent.name == "random":
        if not any(line.startswith("lockstep run: resets") for line in lines):
            return "broken", "no run summary", milliseconds
    else:
        own = [line for line in lines if not line.startswith("- ") and not line.startswith("lockstep:")]
        if any("BENCH FAIL" in line for line in own) or not own or own[-1] != "BENCH PASS":
            return "bench", own[-1][:100] if own else "no bench result", milliseconds
    allowed = re.search(r"(\d+) differences allowed by Event counter clears, (\d+) by Seed banks", compared[0])
    note = compared[0].split(": ", 1)[1].split(",")[0]
    if not allowed:
        return "broken", "unreadable comparison summary", milliseconds
    if int(allowed.group(1)) or int(allowed.group(2)):
        note += f", {allowed.group(1)} counter and {allowed.group(2)} seed word differences allowed"
    for line in lines:
        met = re.match(r"lockstep: (\d+) clears met by rst_fab_n, (\d+) seed writes that met", line)
        if met and (int(met.group(1)) or int(met.group(2))):
            note += f"; {met.group(1)} clears met by rst_fab_n, {met.group(2)} seed writes met"
    return "pass", note, milliseconds


def main():
    parser = argparse.ArgumentParser(description="Verdict of the lockstep runs, from their logs and status files.")
    parser.add_argument("--port", help="the runs must fail, each that fails at this port first")
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    counts = {}
    total = 0
    wrong = 0
    for run in args.runs:
        verdict, note, milliseconds = judge(run)
        counts[verdict] = counts.get(verdict, 0) + 1
        total += milliseconds
        print(f"{run.parent.name + '/' + run.name:28s} {verdict:8s} {milliseconds / 1000:7.1f} s  {note}")
        if args.port and (verdict in ("broken", "bench") or (verdict == "differs" and not note.startswith(args.port + " "))):
            wrong += 1
    print(f"lockstep: {total / 1000:.1f} s of simulation in {len(args.runs)} runs")

    if args.port:
        caught = counts.get("differs", 0)
        print(f"lockstep: {caught} runs found {args.port} first, {wrong} failed otherwise, "
              f"{counts.get('pass', 0)} passed")
        return 0 if caught > 0 and wrong == 0 else 1
    passed = counts.get("pass", 0)
    print(f"lockstep: {passed} passed, {len(args.runs) - passed} failed")
    return 0 if passed == len(args.runs) else 1


if __name__ == "__main__":
    raise SystemExit(main())

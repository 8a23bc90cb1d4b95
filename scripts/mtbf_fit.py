#!/usr/bin/env python3
import argparse
import math
import re
import sys

CASES = {1: "data_rise", 2: "data_fall"}
NOMINAL_OFFSET = 500e-12
# The log-linear region: offsets of 1 fs and less, where the delay no longer
# bends towards the nominal clock-to-Q at the slow corner, down to ten times
# the bisection's final bracket, under which the bracket itself shows.
MAX_OFFSET = 1e-15
FLOOR_FACTOR = 10
MIN_POINTS = 5
MAX_RESIDUAL = 2e-12


def read_log(path):
    cases = {}
    brackets = {}
    done = False
    with open(path) as text:
        for line in text:
            if not line.startswith("mtbf_flop:"):
                continue
            words = line.split()
            if words[1:] == ["done"]:
                done = True
                continue
            match = re.fullmatch(r"mtbf_flop: case (\d) offset (\S+) (clock_to_q (\S+)|not_captured)", line.strip())
            if match:
                case, offset = int(match.group(1)), float(match.group(2))
                delay = float(match.group(4)) if match.group(4) else None
                cases.setdefault(case, []).append((offset, delay))
                continue
            match = re.fullmatch(r"mtbf_flop: case (\d) bracket (\S+)", line.strip())
            if match:
                brackets[int(match.group(1))] = float(match.group(2))
                continue
            raise ValueError(f"unparsed line: {line.strip()}")
    if not done:
        raise ValueError("the run did not finish")
    return cases, brackets


def fit_case(points, bracket):
    nominal = [delay for offset, delay in points if abs(offset - NOMINAL_OFFSET) < 1e-15]
    if len(nominal) != 1 or nominal[0] is None:
        raise ValueError("no nominal clock-to-Q")
    nominal = nominal[0]
    sweep = [(offset, delay) for offset, delay in points if offset < NOMINAL_OFFSET]
    missed = [offset for offset, delay in sweep if delay is None]
    if missed:
        raise ValueError(f"not captured at offset {missed[0]:.3g} s on the early side")
    used = [(offset, delay) for offset, delay in sweep
            if offset <= MAX_OFFSET * 1.0001 and offset >= FLOOR_FACTOR * bracket]
    if len(used) < MIN_POINTS:
        raise ValueError(f"{len(used)} points in the log-linear region, at least {MIN_POINTS} needed")

    # t_cq = A - tau ln(dt), least squares in A and tau
    xs = [math.log(offset) for offset, _ in used]
    ys = [delay for _, delay in used]
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    intercept = mean_y - slope * mean_x
    tau = -slope
    if tau <= 0:
        raise ValueError("the delay does not grow as the offset shrinks")
    residual = max(abs(intercept + slope * x - y) for x, y in zip(xs, ys))

    # The window on one side is the offset at which the delay exceeds the
    # nominal by the resolution time. The late side is taken as equal, so
    # T0 counts both.
    window = 2 * math.exp((intercept - nominal) / tau)
    return {"tau": tau, "window": window, "nominal": nominal, "points": len(used), "residual": residual,
            "from": max(offset for offset, _ in used), "to": min(offset for offset, _ in used)}


def main():
    parser = argparse.ArgumentParser(description="Resolution time constant and window of the synchronizer flop from an ngspice log.")
    parser.add_argument("log")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the log")
    parser.add_argument("--out", required=True, help="fit table to write")
    args = parser.parse_args()
    try:
        cases, brackets = read_log(args.log)
        results = {}
        for case, name in CASES.items():
            if case not in cases or case not in brackets:
                raise ValueError(f"case {name} missing")
            try:
                results[name] = fit_case(cases[case], brackets[case])
            except ValueError as error:
                raise ValueError(f"case {name}: {error}") from None
    except (OSError, ValueError) as error:
        print(f"mtbf_fit: ERROR {args.corner} {args.log}: {error}")
        return 1

    failed = False
    with open(args.out, "w") as table:
        table.write("corner\tcase\ttau_ps\twindow_s\tnominal_ps\tpoints\tresidual_ps\trun\n")
        for name, result in results.items():
            table.write(f"{args.corner}\t{name}\t{result['tau'] * 1e12:.4f}\t{result['window']:.4e}\t"
                        f"{result['nominal'] * 1e12:.2f}\t{result['points']}\t{result['residual'] * 1e12:.3f}\t{args.run}\n")
            print(f"mtbf_fit: {args.corner} {name} tau {result['tau'] * 1e12:.2f} ps T0 {result['window']:.3e} s "
                  f"nominal clock-to-Q {result['nominal'] * 1e12:.1f} ps, {result['points']} points from "
                  f"{result['from']:.2g} to {result['to']:.2g} s, worst residual {result['residual'] * 1e12:.2f} ps")
            if result["residual"] > MAX_RESIDUAL:
                print(f"mtbf_fit: ERROR {args.corner} {name} does not fit within {MAX_RESIDUAL * 1e12:.0f} ps")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600
FIT_COLUMNS = ["corner", "case", "tau_ps", "window_s", "nominal_ps", "points", "residual_ps", "run"]
TIMING_COLUMNS = ["corner", "clk_core_ns", "synchronizer", "bit", "kind", "clock", "period_ns", "first_stage",
                  "master", "second_stage", "cells_between", "clock_to_q_ns", "slack_ns"]

# SYNCHRONIZERS
# name: kind, bits, receiving clock, source of the data rate
SYNCHRONIZERS = {
    "u_ingress_fifo.u_rd_ptr_sync": ("data", 5, "clk_fab", "word"),
    "u_ingress_fifo.u_packets_sync": ("data", 5, "clk_core", "word"),
    "u_egress_fifo.u_rd_ptr_sync": ("data", 5, "clk_core", "word"),
    "u_egress_fifo.u_packets_sync": ("data", 5, "clk_fab", "word"),
    "u_core_reset_sync": ("reset", 1, "clk_core", "reset"),
    "u_fab_reset_sync": ("reset", 1, "clk_fab", "reset"),
    "u_fab_reset_core_sync": ("reset", 1, "clk_core", "reset"),
    "u_core_reset_fab_sync": ("reset", 1, "clk_fab", "reset"),
    "u_core_reset_edge.seen_q": ("reset", 1, "clk_core", "reset"),
    "u_mac_if.core_seen_q": ("reset", 1, "clk_fab", "reset"),
    "u_cfg_regs.drops_clear_q": ("reset", 1, "clk_core", "reset"),
    "u_cfg_regs.missed_clear_q": ("reset", 1, "clk_core", "reset"),
}


class InputError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        raise InputError(f"{path}: {column} '{row[column]}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}: {column} is {row[column]}")
    return value


def read_fits(specs):
    fits = {}
    for spec in specs:
        corner, _, path = spec.partition("=")
        for row in read_table(path, FIT_COLUMNS):
            if row["corner"] != corner:
                raise InputError(f"{path}: corner {row['corner']}, {corner} expected")
            tau = number(row, "tau_ps", path) * 1e-12
            window = number(row, "window_s", path)
            if tau <= 0 or window <= 0:
                raise InputError(f"{path}: {row['case']} has tau or T0 not above zero")
            fits[(corner, row["case"])] = (tau, window, row["run"])
        for case in ("data_rise", "data_fall"):
            if (corner, case) not in fits:
                raise InputError(f"{path}: no fit for {case}")
    return fits


def flop_constants(fits, corner):
    # The worse edge, tau and T0 each. A reset synchronizer's release reaches
    # the master latch through the same input gate as D, so it takes them too.
    cases = ["data_rise", "data_fall"]
    tau = max(fits[(corner, case)][0] for case in cases)
    window = max(fits[(corner, case)][1] for case in cases)
    return tau, window, fits[(corner, cases[0])][2]


def log10_mtbf_years(resolution, tau, window, clock_hz, data_hz):
    exponent = resolution / tau / math.log(10)
    return exponent - math.log10(window * clock_hz * data_hz) - math.log10(SECONDS_PER_YEAR)


def power(log_value):
    mantissa_exponent = math.floor(log_value)
    return f"{10 ** (log_value - mantissa_exponent):.1f}e{mantissa_exponent:+d}"


def main():
    parser = argparse.ArgumentParser(description="Failure rate of every synchronizer of the block from the flop fit and the layout's resolution times.")
    parser.add_argument("--fit", action="append", required=True, help="CORNER=fit table of scripts/mtbf_fit.py")
    parser.add_argument("--timing", action="append", required=True, help="table of flow/sync_timing.tcl")
    parser.add_argument("--grades", required=True, help="clk_core periods in ns that must be present, comma separated")
    parser.add_argument("--word-rate-hz", type=float, required=True)
    parser.add_argument("--reset-rate-hz", type=float, required=True)
    parser.add_argument("--figure-years", type=float, required=True, help="least MTBF of the block's synchronizers together")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rates = {"word": args.word_rate_hz, "reset": args.reset_rate_hz}

    try:
        fits = read_fits(args.fit)
        corners = sorted({corner for corner, _ in fits}, reverse=True)
        grades = [f"{float(grade):.2f}" for grade in args.grades.split(",")]
        bits = {}
        for path in args.timing:
            rows = read_table(path, TIMING_COLUMNS)
            keys = {(row["corner"], f"{number(row, 'clk_core_ns', path):.2f}") for row in rows}
            if len(keys) != 1:
                raise InputError(f"{path}: more than one corner or grade")
            key = keys.pop()
            if any(found == key for found, _ in bits):
                raise InputError(f"{path}: {key[0]} at {key[1]} ns given twice")
            for row in rows:
                name = row["synchronizer"]
                if name not in SYNCHRONIZERS:
                    raise InputError(f"{path}: {name} is not a known synchronizer, so it has no data rate")
                kind, _, clock, _ = SYNCHRONIZERS[name]
                if row["kind"] != kind or row["clock"] != clock:
                    raise InputError(f"{path}: {name} is {row['kind']} on {row['clock']}, {kind} on {clock} expected")
                bits.setdefault((key, name), []).append(
                    (number(row, "slack_ns", path) * 1e-9, number(row, "period_ns", path) * 1e-9))
        for corner in corners:
            for grade in grades:
                for name, (_, count, _, _) in SYNCHRONIZERS.items():
                    found = len(bits.get(((corner, grade), name), []))
                    if found != count:
                        raise InputError(f"{name} has {found} bits at {corner} {grade} ns, {count} expected")
        extra = {key for key, _ in bits} - {(corner, grade) for corner in corners for grade in grades}
        if extra:
            raise InputError(f"timing for {sorted(extra)[0]} has no fit or is not a grade asked for")
    except InputError as error:
        print(f"mtbf: ERROR {error}")
        return 1

    header = ["synchronizer", "kind", "corner", "clk_core_ns", "clock", "f_clk_MHz", "f_data_Hz", "t_r_ns",
              "tau_ps", "T0_s", "MTBF_years", "fit_run"]
    lines = ["\t".join(header)]
    failures = []
    for corner in corners:
        for grade in grades:
            block_rate = 0.0
            for name, (kind, _, clock, rate_source) in SYNCHRONIZERS.items():
                entries = bits[((corner, grade), name)]
                resolution = min(slack for slack, _ in entries)
                clock_hz = 1 / entries[0][1]
                data_hz = rates[rate_source]
                tau, window, run = flop_constants(fits, corner)
                years = log10_mtbf_years(resolution, tau, window, clock_hz, data_hz)
                block_rate += 10 ** -years if years < 300 else 0.0
                lines.append("\t".join([name, kind, corner, grade, clock, f"{clock_hz / 1e6:.1f}", f"{data_hz:.3g}",
                                        f"{resolution * 1e9:.3f}", f"{tau * 1e12:.1f}", f"{window:.2e}", power(years), run]))
                if resolution <= 0 or years < math.log10(args.figure_years):
                    failures.append(f"{name} at {corner} {grade} ns: MTBF {power(years)} years")
            block_years = -math.log10(block_rate) if block_rate > 0 else 300.0
            lines.append("\t".join(["block", "all", corner, grade, "both", "", "", "", "", "", power(block_years)
                                    if block_rate > 0 else "over 1e+300", ""]))
            if block_years < math.log10(args.figure_years):
                failures.append(f"block at {corner} {grade} ns: MTBF {power(block_years)} years")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    widths = [max(len(line.split("\t")[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("mtbf: " + "  ".join(field.ljust(width) for field, width in zip(line.split("\t"), widths)).rstrip())
    if failures:
        for failure in failures:
            print(f"mtbf: FAIL {failure}, under {args.figure_years:.0e} years")
        return 1
    print(f"mtbf: PASS every synchronizer and the block over {args.figure_years:.0e} years "
          f"at {len(corners)} corners and {len(grades)} grades")
    return 0


if __name__ == "__main__":
    sys.exit(main())

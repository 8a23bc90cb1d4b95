#!/usr/bin/env python3
import argparse
import math
import re
import sys


def fit(points):
    best = None
    for step in range(1, 1000):
        vt = step * 1e-3
        if vt >= min(volts for volts, _ in points):
            break
        # ln(t / V) = c - alpha ln(V - Vt), least squares in c and alpha
        xs = [-math.log(volts - vt) for volts, _ in points]
        ys = [math.log(delay / volts) for volts, delay in points]
        mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
        spread = sum((x - mean_x) ** 2 for x in xs)
        alpha = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
        constant = mean_y - alpha * mean_x
        error = max(abs(math.exp(constant + alpha * x) * volts / delay - 1) for x, (volts, delay) in zip(xs, points))
        if best is None or error < best[0]:
            best = (error, vt, alpha)
    return best


def main():
    parser = argparse.ArgumentParser(description="Alpha-power law fitted to the stage delays of an ngspice log.")
    parser.add_argument("log")
    parser.add_argument("--at", type=float, default=1.08, help="supply for the sensitivity")
    args = parser.parse_args()
    points = []
    with open(args.log) as text:
        for line in text:
            match = re.match(r"alpha_power: supply (\S+) stage_delay (\S+)", line)
            if match:
                points.append((float(match.group(1)), float(match.group(2)) * 1e12))
    if len(points) < 4:
        print(f"alpha_fit: ERROR {len(points)} delays in {args.log}, at least 4 needed")
        return 1
    error, vt, alpha = fit(points)
    sensitivity = alpha / (args.at - vt) - 1 / args.at
    for volts, delay in points:
        print(f"alpha_fit: {volts:.2f} V {delay:.1f} ps")
    print(f"alpha_fit: Vt {vt:.3f} V alpha {alpha:.3f}, worst error {error * 100:.2f}%")
    print(f"alpha_fit: delay rises {sensitivity:.2f}% for 10 mV less supply at {args.at:.2f} V")
    if error > 0.01:
        print("alpha_fit: ERROR the law does not fit within 1%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import sys

import core
import cordic
import sample_path

RUNS = (
    [("sample path, seed %d, %d taps" % (seed, taps), sample_path.run, (seed, taps))
     for seed in (1, 2, sample_path.FULL_SCALE_SEED) for taps in (16, 32, 48)]
    + [("estimator and derotator, seed %d" % seed, cordic.run, (seed,)) for seed in (1, 2)]
    + [("core, %d taps, L codes %d and %d" % args, core.run, (1,) + args)
       for args in ((32, 0, 1), (48, 1, 0), (16, 2, 0), (32, 4, 3), (48, 3, 4))]
)


def main():
    passed = failed = 0
    for name, function, args in RUNS:
        if function(*args):
            passed += 1
        else:
            failed += 1
            print("FAILED:", name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

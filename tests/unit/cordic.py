import random
import sys

from common import Checker, BUILD, STAND_INS, rtl, simulate, write_hex, signed
from bsync_model import frequency_estimate, derotate, length_of_code

EST_CASES = 16000
ROT_CASES = 4000
# A maximum gets its estimate only when the next one comes this many cycles
# later or more, since each maximum restarts the iterations.
EST_SPACING = 7


def estimator_cases(rng):
    cases = []
    code = 0
    special = [(0, 0), (-(1 << 28), 0), (0, -(1 << 28)), ((1 << 28) - 1, (1 << 28) - 1),
               (-(1 << 28), -(1 << 28)), (-1, -1), (1, 0), (-1, 0), (0, 1), (-5, 3)]
    for n in range(EST_CASES):
        if n % 200 == 0:
            code = rng.randint(0, 4)
        # the scale holds still while estimates are in flight
        valid = rng.random() < 0.2 and n % 200 < 188
        if n < EST_SPACING * len(special):
            valid = n % EST_SPACING == 0
        if valid and n < EST_SPACING * len(special):
            re, im = special[n // EST_SPACING]
        else:
            bits = rng.randint(1, 29)
            re = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
            im = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        cases.append((code, valid, re, im))
    return cases


def rotator_cases(rng):
    cases = []
    gain = 0
    for n in range(ROT_CASES):
        sof = n % 500 == 17
        if sof:
            gain = rng.choice([rng.getrandbits(16), 39797, 0xFFFF, 0])
        valid = rng.random() < 0.8 or sof
        i = rng.choice([rng.randint(-512, 511), -512, 511])
        q = rng.choice([rng.randint(-512, 511), -512, 511])
        phase = rng.getrandbits(24)
        cases.append((sof, gain, valid, phase, i, q))
    return cases


def run(seed):
    rng = random.Random(seed)
    est = estimator_cases(rng)
    rot = rotator_cases(rng)
    write_hex(BUILD + "/cordic_est.hex",
              [(c << 59) | (v << 58) | ((re & (2**29 - 1)) << 29) | (im & (2**29 - 1)) for c, v, re, im in est], 64)
    write_hex(BUILD + "/cordic_rot.hex",
              [(s << 63) | (g << 47) | (v << 46) | (p << 22) | ((i & 0x3FF) << 10) | (q & 0x3FF)
               for s, g, v, p, i, q in rot], 64)
    lines = simulate("tb_cordic", ["tests/unit/kit.vlt"] + rtl("cfo_est", "clock_gate", "derot") + STAND_INS + ["tests/unit/tb_cordic.sv"])
    check = Checker("cordic seed %d" % seed)

    got = [tuple(int(x) for x in line.split()[1:]) for line in lines if line.startswith("F ")]
    expected = []
    maxima = [n for n, case in enumerate(est) if case[1]]
    for n, after in zip(maxima, maxima[1:] + [EST_CASES + EST_SPACING]):
        code, _, re, im = est[n]
        if after - n >= EST_SPACING:
            expected.append(signed(frequency_estimate(re, im, length_of_code(code)), 24))
    check.equal("superseded maxima", len(maxima) - len(expected) > len(maxima) // 4, True)
    check.equal("estimate count", len(got), len(expected))
    for n, (item, value) in enumerate(zip(got, expected)):
        check.equal("estimate %d" % n, item[0], value)
        check.equal("estimate %d latency" % n, item[1], 8)

    got = [tuple(int(x) for x in line.split()[1:]) for line in lines if line.startswith("O ")]
    expected = []
    gain = 0
    for sof, g, valid, phase, i, q in rot:
        if not valid:
            continue
        if sof:
            gain = g
        out_i, out_q = derotate(i, q, phase, gain)
        expected.append((out_i, out_q, int(sof), 0x1234 if sof else 0, 0x5678 if sof else 0))
    check.equal("east count", len(got), len(expected))
    for n, (item, value) in enumerate(zip(got, expected)):
        check.equal("east %d" % n, item, value)
    return check.finish()


if __name__ == "__main__":
    seeds = [int(arg) for arg in sys.argv[1:]] or [1, 2]
    sys.exit(0 if all(run(seed) for seed in seeds) else 1)

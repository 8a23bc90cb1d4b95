import random
import sys

from common import Checker, KIT_MODELS, STAND_INS, BUILD, rtl, simulate, write_hex
from bsync_model import Correlator, MatchedFilter, detector_fires, length_of_code

CYCLES = 6000
TAPS = 32
FULL_SCALE_SEED = 100


def full_scale():
    # L = 256 at full scale fills R1 and R2 to 2^27
    words = []
    for cycle in range(CYCLES):
        i, q = (-512, -512) if cycle % 1000 < 700 else (511, -512)
        words.append((4 << 24) | (1 << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF))
    return words


def stimulus(seed):
    if seed == FULL_SCALE_SEED:
        return full_scale()
    rng = random.Random(seed)
    words = []
    code = rng.choice([0, 1, 2])
    changes = {1800: rng.choice([0, 1]), 3900: rng.choice([0, 1, 2, 3])}
    period = []
    for cycle in range(CYCLES):
        l_start = cycle in changes
        if l_start:
            code = changes[cycle]
        length = length_of_code(code)
        valid = rng.random() < 0.85
        if (cycle // 300) % 2 == 0:
            # periodic stretch with noise, so the detector fires
            if not period or len(period) != length:
                period = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(length)]
            base_i, base_q = period[cycle % length]
            i = max(-512, min(511, base_i + rng.randint(-20, 20)))
            q = max(-512, min(511, base_q + rng.randint(-20, 20)))
        else:
            i = rng.choice([rng.randint(-512, 511), -512, 511])
            q = rng.choice([rng.randint(-512, 511), -512, 511])
        words.append((l_start << 27) | (code << 24) | (valid << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF))
    return words


def expected(words, conf):
    thr, floor, sign_i, sign_q, enable = conf
    code = (words[0] >> 24) & 7
    corr = Correlator(length_of_code(code))
    mf = MatchedFilter(TAPS)
    restart = False
    index = 0
    sums, judged, east = [], [], []
    for word in words:
        if word >> 27 & 1:
            code = (word >> 24) & 7
            restart = True
        if not (word >> 20) & 1:
            continue
        i = (word >> 10) & 0x3FF
        q = word & 0x3FF
        i = i - 1024 if i >= 512 else i
        q = q - 1024 if q >= 512 else q
        length = length_of_code(code)
        if restart:
            corr.restart(length)
            restart = False
        position, delayed = corr.push(i, q)
        mf.push(i, q)
        full = int(position >= 2 * length - 1)
        sums.append((corr.p_re, corr.p_im, corr.r1, corr.r2, full))
        fire = int(detector_fires(corr.p_re, corr.p_im, corr.r1, corr.r2, position, length, thr, floor))
        judged.append((index, corr.p_re, corr.p_im, fire, mf.metric(sign_i, sign_q, enable, length)))
        if delayed is not None:
            east.append(((index - 2 * length) & 0xFFFFFFFF, delayed[0], delayed[1]))
        index += 1
    return sums, judged, east


def run(seed, taps):
    global TAPS
    TAPS = taps
    rng = random.Random(seed + 1000)
    conf = [rng.randint(0x20, 0xE0), rng.choice([0x100, 0x4000]), rng.getrandbits(TAPS), rng.getrandbits(TAPS),
            rng.getrandbits(TAPS) | rng.choice([0, (1 << TAPS) - 1])]
    words = stimulus(seed)
    write_hex(BUILD + "/sample_path_stim.hex", words, 28)
    write_hex(BUILD + "/sample_path_conf.hex", conf, 64)
    lines = simulate("tb_sample_path", params={"TAPS": taps}, sources=["tests/unit/kit.vlt"] + rtl("sample_in", "sram_2p_256x32", "corr", "detect",
                                                                    "mfilt", "clock_gate")
                     + STAND_INS + KIT_MODELS + ["tests/unit/tb_sample_path.sv"])
    sums, judged, east = expected(words, conf)
    got_sums = [tuple(int(x) for x in line.split()[1:]) for line in lines if line.startswith("R ")]
    got_judged = [tuple(int(x) for x in line.split()[1:]) for line in lines if line.startswith("S ")]
    got_east = [tuple(int(x) for x in line.split()[1:]) for line in lines if line.startswith("E ")]
    check = Checker("sample_path seed %d" % seed)
    check.equal("sum count", len(got_sums), len(sums))
    for n, (got, exp) in enumerate(zip(got_sums, sums)):
        check.equal("sums of sample %d" % n, got, exp)
    check.equal("judged count", len(got_judged), len(judged))
    for got, exp in zip(got_judged, judged):
        check.equal("judge of sample %d" % exp[0], got, exp)
    check.equal("east count", len(got_east), len(east))
    for got, exp in zip(got_east, east):
        check.equal("east sample %d" % exp[0], got, exp)
    fires = sum(item[3] for item in judged)
    print("seed %d, %d taps: %d samples, %d firings, %d east" % (seed, taps, len(judged), fires, len(east)))
    return check.finish()


if __name__ == "__main__":
    seeds = [int(arg) for arg in sys.argv[1:]] or [1, 2, FULL_SCALE_SEED]
    results = [run(seed, taps) for seed in seeds for taps in (16, 32, 48)]
    sys.exit(0 if all(results) else 1)

import random
import sys

from common import Checker, BUILD, STAND_INS, rtl, simulate, write_hex

CYCLES = 20000

# Stimulus word of one cycle:
#   0 desc_valid, 6:1 terminal, 14:7 sequence, 30:15 payload_len, 46:31 window_len,
#   47 trk_start, 48 trk_confirm, 49 trk_miss, 50 est_valid, 74:51 est_f, 75 est_busy,
#   76 max_valid, 79:77 filter_shift, 80 mac_ctx_write, 86:81 its terminal


def stimulus(rng):
    words = []
    shift = 2
    for cycle in range(CYCLES):
        # shift writes come alone, next to estimates and context loads, and in runs
        if rng.random() < 0.03:
            shift = rng.randint(0, 7)
        est_valid = int(rng.random() < 0.2)
        word = int(rng.random() < 0.05)
        word |= rng.getrandbits(6) << 1
        word |= rng.getrandbits(8) << 7
        word |= rng.randint(256, 600) << 15
        word |= rng.randint(0, 40) << 31
        word |= int(rng.random() < 0.05) << 47
        word |= int(rng.random() < 0.05) << 48
        word |= int(rng.random() < 0.05) << 49
        word |= est_valid << 50
        word |= rng.getrandbits(24) << 51
        word |= int(rng.random() < 0.05) << 75
        word |= int(rng.random() < 0.05) << 76
        word |= shift << 77
        word |= int(rng.random() < 0.01) << 80
        word |= rng.getrandbits(6) << 81
        words.append(word)
    return words


def write_data(freq, offset, gain, fest, shift):
    difference = ((fest ^ 0x800000) - 0x800000) - ((offset ^ 0x800000) - 0x800000)
    offset_new = (offset + (difference >> shift)) & 0xFFFFFF
    return (freq << 40) | (offset_new << 16) | gain


def run(seed):
    rng = random.Random(seed + 3000)
    words = stimulus(rng)
    context = [rng.getrandbits(64) for _ in range(64)]
    write_hex(BUILD + "/context_write_stim.hex", words, 96)
    write_hex(BUILD + "/context_write_ctx.hex", context, 64)
    lines = simulate("tb_context_write", ["tests/unit/kit.vlt"] + rtl("burst_ctrl", "clock_gate") + STAND_INS
                     + ["tests/unit/tb_context_write.sv"])
    observed = {}
    loads = {}
    writes = 0
    for line in lines:
        fields = line.split()
        if fields[0] == "W":
            observed[int(fields[1])] = int(fields[2])
        elif fields[0] == "K":
            loads[int(fields[1])] = int(fields[2])
        elif fields[0] == "B":
            writes += 1

    # The register holds in each cycle the write data of the cycle before.
    check = Checker("context write seed %d" % seed)
    freq = offset = gain = fest = 0
    for cycle in range(CYCLES - 1):
        word = words[cycle]
        shift = (word >> 77) & 7
        check.equal("write data of cycle %d" % cycle, observed.get(cycle + 1),
                    write_data(freq, offset, gain, fest, shift))
        if cycle in loads:
            freq = loads[cycle] >> 40
            offset = (loads[cycle] >> 16) & 0xFFFFFF
            gain = loads[cycle] & 0xFFFF
        if (word >> 50) & 1:
            fest = (word >> 51) & 0xFFFFFF
    print("seed %d: %d context loads, %d write-backs" % (seed, len(loads), writes))
    check.equal("context loads seen", len(loads) > 20, True)
    return check.finish()


if __name__ == "__main__":
    seeds = [int(arg) for arg in sys.argv[1:]] or [1, 2]
    sys.exit(0 if all(run(seed) for seed in seeds) else 1)

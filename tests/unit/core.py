import cmath
import math
import random
import sys
from collections import deque

from common import Checker, KIT_MODELS, STAND_INS, BUILD, rtl, simulate, write_hex, signed
import bsync_model as model

CYCLES = 24000
EVENTS = 64
AMPLITUDE = 180
NOISE = 6


class Schedule:
    def __init__(self, seed, taps, code_a, code_b):
        self.rng = random.Random(seed)
        self.taps = taps
        self.code_a = code_a
        self.code_b = code_b
        self.halves = {}
        self.bursts = []      # (start sample, length, payload, cfo in cycles per sample, terminal)
        self.events = []      # (cycle, kind, terminal, seq, payload or code, window)

    def half(self, code):
        if code not in self.halves:
            length = model.length_of_code(code)
            self.halves[code] = [complex(self.rng.choice([-1, 1]), self.rng.choice([-1, 1]))
                                 for _ in range(length)]
        return self.halves[code]

    def signs(self):
        half = self.half(self.code_a)
        preamble = half + half
        length = len(half)
        sign_i = sign_q = 0
        for tap in range(self.taps):
            position = 2 * length - self.taps + tap
            if position < 0:
                continue
            sign_i |= (preamble[position].real < 0) << tap
            sign_q |= (preamble[position].imag < 0) << tap
        return sign_i, sign_q

    def build(self):
        rng = self.rng
        seq = 0
        sample = 0

        def burst(code, start, payload, window_start):
            nonlocal seq
            length = model.length_of_code(code)
            terminal = rng.randint(0, 63)
            cfo = rng.uniform(-0.3, 0.3) / length
            self.bursts.append((start, code, payload, cfo, terminal))
            window = min(0xFFFF, start - window_start + 2 * length + 40)
            self.events.append([None, 1, terminal, seq & 0xFF, payload, window])
            seq += 1
            return start + 2 * length - 1 + payload

        self.events.append([None, 2, 0, 0, self.code_a, 0])

        # old L: a burst from an empty queue, two back to back, a short payload, a miss, one more
        length = model.length_of_code(self.code_a)
        last = burst(self.code_a, 300, length + rng.randint(0, 3 * length), 0)
        start = last + 1 + 16 + rng.randint(0, 4)
        last = burst(self.code_a, start, 4 * length + 60 + rng.randint(1, 40), last + 1)
        # a MAC write to this terminal while it is armed cancels its write-back
        cancelled = self.bursts[-1]
        self.mac_write_sample = cancelled[0] + 3 * length
        self.mac_write_terminal = cancelled[4]
        # eight samples after the previous payload, the closest the schedule allows
        start = last + 9
        last = burst(self.code_a, start, length, last + 1)
        self.events.append([None, 1, 5, seq & 0xFF, length - 1, 100])
        seq += 1
        terminal = rng.randint(0, 63)
        self.events.append([None, 1, terminal, seq & 0xFF, length, 120])
        seq += 1
        miss_end = last + 1 + 120
        start = miss_end + 16 + rng.randint(0, 8)
        last = burst(self.code_a, start, length + rng.randint(0, 2 * length), miss_end)
        old_last = last

        # new L after the delay lines have drained
        self.events.append([None, 2, 0, 0, self.code_b, 0])
        length_b = model.length_of_code(self.code_b)
        start = old_last + 2 * length + 16 + 64
        last = burst(self.code_b, start, length_b, 0)
        start = last + 9
        last = burst(self.code_b, start, length_b + rng.randint(0, 2 * length_b), last + 1)
        self.end_sample = last + 2 * length_b + 64

    def west(self):
        rng = self.rng
        samples = []
        starts = {start: (code, payload, cfo) for start, code, payload, cfo, _ in self.bursts}
        active = None
        for n in range(self.end_sample):
            if n in starts:
                code, payload, cfo = starts[n]
                half = self.half(code)
                symbols = half + half + [complex(rng.choice([-1, 1]), rng.choice([-1, 1])) for _ in range(payload)]
                active = (n, symbols, cfo)
            value = complex(rng.gauss(0, NOISE), rng.gauss(0, NOISE))
            if active is not None:
                start, symbols, cfo = active
                k = n - start
                if k < len(symbols):
                    value += AMPLITUDE * symbols[k] * cmath.exp(2j * math.pi * cfo * k)
                else:
                    active = None
            i = max(-512, min(511, int(round(value.real))))
            q = max(-512, min(511, int(round(value.imag))))
            samples.append((i, q))
        # spread the samples over cycles with gaps
        west = []
        for n, sample in enumerate(samples):
            while rng.random() < 0.12:
                west.append(None)
            if n == self.mac_write_sample:
                self.mac_write_cycle = len(west)
            west.append(sample)
        return west


def run(seed, taps, code_a, code_b):
    rng = random.Random(seed + 7)
    schedule = Schedule(seed, taps, code_a, code_b)
    schedule.build()
    west = schedule.west()
    if len(west) > CYCLES:
        raise SystemExit("stimulus too long")
    west += [None] * (CYCLES - len(west))

    # events in cycles: descriptors from the start, L write after the old ones went in
    cycle = 2
    events = []
    for event in schedule.events:
        event[0] = cycle
        events.append(event)
        cycle += 1
    sign_i, sign_q = schedule.signs()
    enable = (1 << taps) - 1
    conf = [0x80, 0x10000, sign_i, sign_q, enable, rng.randint(0, 4)]
    ctx = []
    for terminal in range(64):
        ctx.append(model.context_word(rng.randint(-3000, 3000), rng.randint(-2000, 2000), rng.randint(20000, 60000)))

    def packed_event(event):
        cycle, kind, terminal, seq, value, window = event
        return (cycle << 40) | (kind << 38) | (terminal << 32) | (seq << 24) | (value << 8)

    write_hex(BUILD + "/core_west.hex",
              [0 if s is None else (1 << 20) | ((s[0] & 0x3FF) << 10) | (s[1] & 0x3FF) for s in west], 21)
    write_hex(BUILD + "/core_events.hex", [packed_event(e) for e in events] +
              [(0xFFFFFF << 40)] * (EVENTS - len(events)), 64)
    write_hex(BUILD + "/core_windows.hex", [e[5] for e in events] + [0] * (EVENTS - len(events)), 16)
    write_hex(BUILD + "/core_conf.hex", conf, 64)
    write_hex(BUILD + "/core_ctx.hex", ctx, 64)
    mac_value = model.context_word(rng.randint(-3000, 3000), rng.randint(-2000, 2000), rng.randint(20000, 60000))
    mac_writes = [(schedule.mac_write_cycle << 72) | (schedule.mac_write_terminal << 64) | mac_value]
    write_hex(BUILD + "/core_mac.hex", mac_writes + [0xFFFFFF << 72] * 3, 96)

    lines = simulate("tb_core", ["tests/unit/kit.vlt"] + rtl(
        "sample_in", "sram_2p_256x32", "corr", "detect", "mfilt", "clock_gate", "cfo_est", "nco", "derot",
        "burst_ctrl") + STAND_INS + KIT_MODELS + ["tests/unit/tb_core.sv"], params={"TAPS": taps})
    fields = lambda tag: [[int(x) for x in line.split()[1:]] for line in lines if line.startswith(tag + " ")]
    accepts = [item[0] for item in fields("A")]
    # the core sees a write of L from the next cycle on, the model in the cycle it is made
    writes = {item[0] + 1: item[1] for item in fields("L")}

    # reference: the model, fed the descriptors in the cycles the core took them
    m = model.Bsync(mf_taps=taps)
    m.resets, m.seed_stalls, m.egress_stalls = [], [], []
    m.north_reset_until = -1
    m.ingress = deque()
    m.threshold, m.floor, m.sign_i, m.sign_q, m.enable, m.filter_shift = conf
    m.ctx = list(ctx)
    m.seed_banks = [[0] * 256 for _ in range(4)]
    descriptors = deque(e for e in events if e[1] == 1)
    accepted = deque(accepts)
    for cycle in range(CYCLES + 40):
        m.cycle = cycle
        if cycle in writes:
            m._cfg_write(cycle, model.REG_L_CODE, writes[cycle])
        while accepted and accepted[0] == cycle:
            accepted.popleft()
            _, _, terminal, seq, payload, window = descriptors.popleft()
            if not m._descriptor(cycle, model.descriptor_packet(terminal, seq, payload, window)):
                raise SystemExit("model queue full at cycle %d" % cycle)
        if cycle == schedule.mac_write_cycle:
            m._ctx_write(cycle, schedule.mac_write_terminal, mac_value)
        m._serve_seeds(cycle)
        if cycle < CYCLES and west[cycle] is not None:
            m._capture(cycle, west[cycle])
        m._arm_from_queue(cycle)
    m._drain_reports(CYCLES + 40)

    check = Checker("core seed %d, %d taps, L codes %d and %d" % (seed, taps, code_a, code_b))
    expected_reports = []
    expected_errors = []
    for _, words in sorted(m.result.reports, key=lambda item: item[0]):
        opcode = words[0] >> 28
        status = (words[0] >> 16) & 0xF
        terminal = (words[0] >> 8) & 0x3F
        seq = words[0] & 0xFF
        if opcode == model.OP_BURST_REPORT:
            expected_reports.append([status, terminal, seq, words[1], words[2] & 0xFFFFFF])
        else:
            expected_errors.append([status, terminal, seq])
    got_reports = [item[1:] for item in fields("R")]
    got_errors = [item[1:] for item in fields("X")]
    check.equal("burst reports", got_reports, expected_reports)
    check.equal("error reports", got_errors, expected_errors)

    got_east = [tuple(item) for item in fields("O")]
    expected_east = []
    for cycle, word, timing in m.result.east:
        sof = word >> 28
        out_i = signed(word >> 14, 14) & 0x3FFF
        out_q = word & 0x3FFF
        expected_east.append((cycle, sof, out_i, out_q, timing >> 16, timing & 0xFFFF))
    check.equal("east count", len(got_east), len(expected_east))
    mismatches = 0
    for got, exp in zip(got_east, expected_east):
        if got != exp:
            mismatches += 1
            check.equal("east sample", got, exp)
            if mismatches > 5:
                break
    check.checks += len(expected_east)

    got_seeds = [item[2] for item in fields("Q")]
    expected_seeds = [tag for _, beat, tag, _ in m.result.seeds if beat == 0]
    check.equal("seed request tags", got_seeds, expected_seeds)

    got_ctx = [item[1] for item in fields("C")]
    check.equal("context after the bursts", got_ctx, list(m.ctx))
    sofs = sum(item[1] for item in got_east)
    print("%d bursts scheduled, %d reports, %d errors, %d east samples, %d with sof" %
          (len(schedule.bursts), len(got_reports), len(got_errors), len(got_east), sofs))
    for report in got_reports:
        print("  report", report)
    return check.finish()


if __name__ == "__main__":
    seeds = [int(arg) for arg in sys.argv[1:]] or [1]
    results = []
    for seed in seeds:
        for taps, code_a, code_b in ((32, 0, 1), (48, 1, 0), (16, 2, 0), (32, 4, 3), (48, 3, 4)):
            results.append(run(seed, taps, code_a, code_b))
    sys.exit(0 if all(results) else 1)

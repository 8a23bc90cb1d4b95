import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bsync_model as bm  # noqa: E402
import channel  # noqa: E402

LENGTHS = (16, 32, 64, 128, 256)


def turns_to_binary_radians(turns):
    return (turns * 65536.0) % 65536.0


def angle_error(estimate, reference):
    difference = (estimate - reference + 32768.0) % 65536.0 - 32768.0
    return abs(difference)


# VECTORING CORDIC

def test_vector_angle_matches_numpy():
    rng = np.random.default_rng(1)
    worst = 0.0
    for _ in range(20000):
        scale = 1 << int(rng.integers(4, 28))
        x = int(rng.integers(-scale, scale))
        y = int(rng.integers(-scale, scale))
        if x == 0 and y == 0:
            continue
        reference = turns_to_binary_radians(np.angle(complex(x, y)) / (2 * np.pi))
        worst = max(worst, angle_error(bm.vector_angle(x, y), reference))
    # the last step A(11) is 5 units of 2^-16 turn, plus table rounding
    assert worst <= 7.5


@pytest.mark.parametrize("x, y, expected", [
    ((1 << 28) - 1, 0, 0),
    (0, (1 << 28) - 1, 16384),
    (-(1 << 28), 0, 32768),
    (0, -(1 << 28), 49152),
    (1000, 1000, 8192),
])
def test_vector_angle_axes(x, y, expected):
    assert angle_error(bm.vector_angle(x, y), expected) <= 6


def test_frequency_estimate_scales_with_length():
    for length in LENGTHS:
        turns_per_sample = 0.3 / (2 * length)
        angle = 2 * np.pi * turns_per_sample * length
        p = 1 << 20
        f_est = bm.frequency_estimate(int(p * np.cos(angle)), int(p * np.sin(angle)), length)
        assert abs(f_est - turns_per_sample * (1 << 24)) <= 3 * (256 // length) + 1


# ROTATION CORDIC

def test_derotate_matches_complex_rotation():
    rng = np.random.default_rng(2)
    worst = 0.0
    for _ in range(20000):
        sample = complex(int(rng.integers(-300, 300)), int(rng.integers(-300, 300)))
        phase = int(rng.integers(0, 1 << 24))
        out_i, out_q = bm.derotate(int(sample.real), int(sample.imag), phase, 39797)
        reference = 16 * sample * np.exp(-2j * np.pi * phase / (1 << 24))
        worst = max(worst, abs(complex(out_i, out_q) - reference))
    # residual angle A(11) at a magnitude of about 6,800
    assert worst < 6.0


def test_derotate_saturates_to_14_bits():
    out_i, out_q = bm.derotate(511, 511, 0x200000, 65535)
    assert out_i == 8191 or out_q == 8191
    assert -8192 <= out_i <= 8191 and -8192 <= out_q <= 8191
    out_i, out_q = bm.derotate(-512, -512, 0, 39797)
    assert out_i == -8192 and abs(out_q + 8192) <= 4


def test_gain_rounds_half_up():
    assert bm.apply_gain(1 << 13, 1 << 4) == 1
    assert bm.apply_gain(-(1 << 13), 1 << 4) == 0
    assert bm.apply_gain(3 << 13, 1 << 4) == 2
    assert bm.apply_gain(-(3 << 13), 1 << 4) == -1
    rng = np.random.default_rng(5)
    for _ in range(2000):
        value = int(rng.integers(-(1 << 17), 1 << 17))
        gain = int(rng.integers(0, 1 << 16))
        expected = int(np.floor(value * gain / 2.0 ** 18 + 0.5))
        assert bm.apply_gain(value, gain) == max(-8192, min(8191, expected))


# CORRELATOR

def brute_sums(samples, start, n, length):
    """Window sums over the fill that began at sample `start`."""
    def r(m):
        return samples[m] if m >= start else None

    def product(a, b):
        return a * np.conj(b)

    p = 0
    r1 = 0
    r2 = 0
    def energy(value):
        return int(value.real) ** 2 + int(value.imag) ** 2

    for m in range(n - length + 1, n + 1):
        if r(m) is not None:
            r1 += energy(r(m))
            if r(m - length) is not None:
                p += product(r(m), r(m - length))
    for m in range(n - 2 * length + 1, n - length + 1):
        if r(m) is not None:
            r2 += energy(r(m))
    return p, r1, r2


@pytest.mark.parametrize("length", LENGTHS)
def test_fill_masking_gives_window_sums(length):
    rng = np.random.default_rng(length)
    count = 5 * length
    restart = 2 * length + 7
    values = rng.integers(-512, 512, (count, 2))
    samples = values[:, 0] + 1j * values[:, 1]
    correlator = bm.Correlator(length)
    for n in range(count):
        if n == restart:
            correlator.restart(length)
        correlator.push(int(values[n, 0]), int(values[n, 1]))
        start = restart if n >= restart else 0
        p, r1, r2 = brute_sums(samples, start, n, length)
        assert (correlator.p_re, correlator.p_im) == (int(p.real), int(p.imag))
        assert (correlator.r1, correlator.r2) == (int(r1), int(r2))
        assert correlator.p_re ** 2 + correlator.p_im ** 2 <= correlator.r1 * correlator.r2


@pytest.mark.parametrize("length", LENGTHS)
def test_sums_hold_full_scale(length):
    correlator = bm.Correlator(length)
    for _ in range(4 * length):
        correlator.push(-512, -512)
    full = length * 2 * 512 * 512
    assert correlator.r1 == full and correlator.r2 == full
    assert correlator.p_re == full and correlator.p_im == 0
    assert correlator.r1 < (1 << 28) and correlator.p_re < (1 << 28)


def test_fill_restart_at_full_scale_after_traffic():
    correlator = bm.Correlator(256)
    rng = np.random.default_rng(3)
    for _ in range(300):
        correlator.push(int(rng.integers(-512, 512)), int(rng.integers(-512, 512)))
    correlator.restart(256)
    for _ in range(1200):
        correlator.push(-512, -512)
    assert correlator.r1 == 1 << 27


# MATCHED FILTER

def test_matched_filter_taps_before_preamble_are_off():
    mfilter = bm.MatchedFilter(48)
    for _ in range(16):
        mfilter.push(500, 0)
    for _ in range(32):
        mfilter.push(0, 0)
    all_taps = (1 << 48) - 1
    assert mfilter.metric(0, 0, all_taps, 16) == 0
    # conj(1 + j) adds a factor of 2 to the metric
    assert mfilter.metric(0, 0, all_taps, 32) == 2 * (16 * 500) ** 2
    assert mfilter.metric(0, 0, all_taps & ~0xFF, 32) == 2 * (8 * 500) ** 2


# DETECTION AND TIMING ON CLEAN PREAMBLES

def clean_burst_run(length, turns_per_sample, threshold=0x80):
    rng = channel.generator(length)
    half = channel.preamble_half(length, 200, rng)
    sign_i, sign_q = channel.sign_reference(half, bm.MF_TAPS)
    packets = [
        bm.Packet(20, bm.cfg_write_packet(bm.REG_L_CODE, bm.log2_length(length) - 4)),
        bm.Packet(24, bm.cfg_write_packet(bm.REG_MF_SIGN_I_LO, sign_i)),
        bm.Packet(28, bm.cfg_write_packet(bm.REG_MF_SIGN_Q_LO, sign_q)),
        bm.Packet(32, bm.cfg_write_packet(bm.REG_THRESHOLD, threshold)),
        bm.Packet(36, bm.ctx_write_packet(5, bm.context_word(0, 0, 39797))),
    ]
    for subband in range(16):
        packets.append(bm.Packet(40 + 2 * subband, bm.seed_write_packet(5, subband, subband)))
    start = 2 * length + 40
    packets.append(bm.Packet(100, bm.descriptor_packet(5, 9, 3 * length, start + 3 * length)))

    # a little noise keeps R2 above zero ahead of the preamble
    count = 12 * length + 200
    stream = channel.SampleStream(count, 2.0, rng)
    t_max = stream.burst(start, half, 3 * length, turns_per_sample)
    west = [None] * 300 + stream.quantized() + [None] * 100
    result = bm.Bsync().run(bm.Stimulus(len(west), west, packets))
    return result, t_max


@pytest.mark.parametrize("length", LENGTHS)
def test_clean_preamble_timing_and_offset(length):
    turns_per_sample = 0.25 / (2 * length)
    result, t_max = clean_burst_run(length, turns_per_sample)
    assert len(result.bursts) == 1
    burst = result.bursts[0]
    assert burst.state == "confirmed" and burst.t_max == t_max
    # quantized samples and noise move the angle of P by a few hundredths of a degree
    assert abs(burst.f_est - turns_per_sample * (1 << 24)) <= 40 * (256 // length)

    sof = [item for item in result.east if item[1] >> 28]
    assert len(sof) == 1
    assert sof[0][2] == (t_max & 0xFFFF) << 16 | bm.burst_tag(1, 9, 5)

    header, word_t, word_f = result.reports[0][1]
    assert header == bm.header(bm.OP_BURST_REPORT, 2, (5 << 8) | 9)
    assert word_t == t_max and word_f == bm.to_unsigned(burst.f_est, 32)


def test_derotated_payload_has_no_drift():
    length = 64
    turns_per_sample = 0.3 / (2 * length)
    result, t_max = clean_burst_run(length, turns_per_sample)
    east = [item for item in result.east]
    first = next(n for n, item in enumerate(east) if item[1] >> 28)
    phases = []
    for cycle, word, _ in east[first:first + 3 * length]:
        out_i = bm.to_signed(word >> 14, 14)
        out_q = bm.to_signed(word, 14)
        phases.append(np.angle(complex(out_i, out_q) ** 4) / 4)
    drift = np.unwrap(np.array(phases) * 4) / 4
    assert abs(drift[-1] - drift[0]) < 0.1


def test_east_latency_follows_captures():
    result, t_max = clean_burst_run(32, 0.0)
    # a sample every cycle from cycle 300, so sample n + 2L is captured at 300 + n + 64
    for cycle, word, _ in result.east:
        assert cycle >= 300 + 64 + bm.EAST_LATENCY
    cycles = [item[0] for item in result.east]
    assert cycles == list(range(cycles[0], cycles[0] + len(cycles)))
    assert cycles[0] == 300 + 64 + bm.EAST_LATENCY


# PACKETS

def test_packet_words():
    assert bm.error_report(bm.ERROR_SHORT_PAYLOAD, 3, 7) == [0x90010307]
    assert bm.burst_report(bm.STATUS_MISSED, 63, 255, 0, 0) == [0x82013FFF, 0, 0]
    assert bm.east_word(1, -1, 1) == 0x10000000 | 0x3FFF << 14 | 1
    assert bm.split_context(bm.context_word(-5, 7, 39797)) == (-5, 7, 39797)


# GENERATOR CHECK

def run_check(folder, name):
    return subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check",
                           "--cases", str(folder), name], capture_output=True, text=True)


def test_check_passes_on_committed_case(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases" / "regs", tmp_path / "regs")
    result = run_check(tmp_path, "regs")
    assert result.returncode == 0, result.stdout


def test_check_fails_on_corrupted_case(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases" / "regs", tmp_path / "regs")
    reads = tmp_path / "regs" / "reads.hex"
    lines = reads.read_text().splitlines()
    lines[3] = "%08x" % (int(lines[3], 16) ^ 1)
    reads.write_text("\n".join(lines) + "\n")
    result = run_check(tmp_path, "regs")
    assert result.returncode == 1
    assert "regs/reads.hex" in result.stdout


# BURST CONTROL

def two_burst_stimulus(first_code, second_code, write_after_first=True):
    """Burst at the first L, a write of the second L right after its end, and a
    burst at the second L whose descriptor follows the write."""
    rng = channel.generator(7)
    first = bm.length_of_code(first_code)
    second = bm.length_of_code(second_code)
    half_first = channel.preamble_half(first, 200, rng)
    half_second = channel.preamble_half(second, 200, rng)
    packets = [bm.Packet(20, bm.cfg_write_packet(bm.REG_L_CODE, first_code)),
               bm.Packet(24, bm.ctx_write_packet(3, bm.context_word(0, 0, 39797)))]
    for subband in range(16):
        packets.append(bm.Packet(30 + 2 * subband, bm.seed_write_packet(3, subband, subband << 8)))
    sign_i, sign_q = channel.sign_reference(half_first, bm.MF_TAPS)
    packets += [bm.Packet(70, bm.cfg_write_packet(bm.REG_MF_SIGN_I_LO, sign_i)),
                bm.Packet(72, bm.cfg_write_packet(bm.REG_MF_SIGN_Q_LO, sign_q)),
                bm.Packet(80, bm.descriptor_packet(3, 1, first + 100, 3000))]

    stream = channel.SampleStream(3000, 3.0, rng)
    t_first = stream.burst(60, half_first, first + 100, 0.0)
    last = t_first + first + 100
    effect = last + 2 * first + 1
    t_second = stream.burst(effect + 100, half_second, second + 150, 0.0)
    start_cycle = 200
    write_at = start_cycle + last + 5
    sign_i, sign_q = channel.sign_reference(half_second, bm.MF_TAPS)
    packets += [bm.Packet(write_at, bm.cfg_write_packet(bm.REG_L_CODE, second_code)),
                bm.Packet(write_at + 2, bm.cfg_write_packet(bm.REG_MF_SIGN_I_LO, sign_i)),
                bm.Packet(write_at + 4, bm.cfg_write_packet(bm.REG_MF_SIGN_Q_LO, sign_q)),
                bm.Packet(write_at + 6, bm.descriptor_packet(3, 2, second + 150, 3000))]
    west = [None] * start_cycle + stream.quantized() + [None] * 200
    stimulus = bm.Stimulus(len(west), west, packets)
    return stimulus, start_cycle, t_first, last, effect, t_second


@pytest.mark.parametrize("first_code, second_code", [(2, 0), (0, 4), (4, 1)])
def test_change_of_l_waits_for_the_last_burst(first_code, second_code):
    stimulus, start_cycle, t_first, last, effect, t_second = two_burst_stimulus(first_code, second_code)
    first = bm.length_of_code(first_code)
    second = bm.length_of_code(second_code)
    result = bm.Bsync().run(stimulus)
    assert [burst.t_max for burst in result.bursts] == [t_first, t_second]

    # every payload sample of the first burst leaves east at the old L
    cycles = [item[0] for item in result.east]
    assert start_cycle + last + 2 * first + bm.EAST_LATENCY in cycles
    gap = [cycle for cycle in cycles if cycle > start_cycle + last + 2 * first + bm.EAST_LATENCY]
    # the new fill starts at sample e + 2L + 1, whose own output comes 2L later
    assert gap[0] == start_cycle + effect + 2 * second + bm.EAST_LATENCY
    assert len(gap) == len(stimulus.west) - start_cycle - 200 - effect - 2 * second


def test_seed_beats_carry_four_subbands_each():
    stimulus, *_ = two_burst_stimulus(2, 2)
    result = bm.Bsync().run(stimulus)
    beats = result.seeds[:4]
    assert [beat for _, beat, _, _ in beats] == [0, 1, 2, 3]
    assert all(tag == bm.burst_tag(0, 1, 3) for _, _, tag, _ in beats)
    for _, beat, _, data in beats:
        assert data == [(4 * beat + bank) << 8 for bank in (3, 2, 1, 0)]


def test_context_write_during_a_burst_cancels_its_write_back():
    stimulus, start_cycle, t_first, *_ = two_burst_stimulus(2, 2)
    written = bm.context_word(100, 200, 30000)
    stimulus.packets.append(bm.Packet(start_cycle + t_first + 40, bm.ctx_write_packet(3, written)))
    stimulus.packets.sort(key=lambda packet: packet.earliest)
    result = bm.Bsync().run(stimulus)
    assert result.reports[0][1][0] >> 16 & 0xF == bm.STATUS_CANCELLED
    assert result.bursts[1].freq_word == 100 and result.bursts[1].gain == 30000


def test_context_access_next_to_an_arm_is_refused():
    # the first descriptor waits for the write of L, which takes effect with
    # the first sample at cycle 200, so its arm falls next to this read
    stimulus, *_ = two_burst_stimulus(2, 2)
    stimulus.packets.append(bm.Packet(190, bm.ctx_read_packet(3)))
    stimulus.packets.sort(key=lambda packet: packet.earliest)
    with pytest.raises(bm.ModelError):
        bm.Bsync().run(stimulus)


# MISSED-BURST COUNTER

def missed_stimulus():
    """Six windows over silence, the last two of which end while the report
    queue is full behind a stalled MAC, then rst_fab_n and rst_core_n."""
    packets = [bm.Packet(20, bm.ctx_write_packet(3, bm.context_word(0, 0, 39797)))]
    for subband in range(16):
        packets.append(bm.Packet(30 + 2 * subband, bm.seed_write_packet(3, subband, subband)))
    for number, window in enumerate((600, 100, 100, 100, 100, 100)):
        packets.append(bm.Packet(120 + 4 * number, bm.descriptor_packet(3, number, 256, window)))
    for at in (3500, 4300, 5300):
        packets.append(bm.Packet(at, bm.cfg_read_packet(bm.REG_MISSED_BURSTS)))
        packets.append(bm.Packet(at + 2, bm.cfg_read_packet(bm.REG_REPORT_DROPS)))
    packets.append(bm.Packet(3600, bm.cfg_write_packet(bm.REG_MISSED_BURSTS, 0)))
    return bm.Stimulus(6000, [(0, 0)] * 4000, packets, egress_stalls=[(100, 3000)],
                       resets=[("fab", 4000, 0), ("core", 5000, 0)])


def register_reads(result, address):
    return [words[1] for _, words in result.reads if words[0] & 0xFFF == address]


def test_missed_bursts_count_dropped_reports_and_survive_rst_fab_n():
    result = bm.Bsync(missed_bursts=True).run(missed_stimulus())
    assert [burst.state for burst in result.bursts] == ["missed"] * 6
    assert register_reads(result, bm.REG_REPORT_DROPS) == [2, 2, 0]
    assert register_reads(result, bm.REG_MISSED_BURSTS) == [6, 6, 0]
    assert bm.error_report(bm.ERROR_BAD_REGISTER) in [words for _, words in result.reports]


def test_missed_bursts_read_zero_without_the_option():
    result = bm.Bsync().run(missed_stimulus())
    assert register_reads(result, bm.REG_MISSED_BURSTS) == [0, 0, 0]


def test_missed_bursts_count_from_the_cycle_after_the_end_and_saturate():
    model = bm.Bsync(missed_bursts=True)
    model.miss_ends = [100]
    model.cycle = 100
    assert model.register(bm.REG_MISSED_BURSTS) == 0
    model.cycle = 101
    assert model.register(bm.REG_MISSED_BURSTS) == 1
    model.miss_ends = [0] * 0x10002
    assert model.register(bm.REG_MISSED_BURSTS) == 0xFFFF


# EVENT COUNTER CLEARS

def clear_stimulus():
    """The missed-burst stimulus with a clear of each counter between the
    reads at 3500 and 4300, a write of SAMPLE_INDEX beside them, and a clear
    of MISSED_BURSTS ahead of rst_fab_n that is followed by one more miss."""
    stimulus = missed_stimulus()
    stimulus.packets.append(bm.Packet(3610, bm.cfg_write_packet(bm.REG_REPORT_DROPS, 0xFFFFFFFF)))
    stimulus.packets.append(bm.Packet(3620, bm.cfg_write_packet(bm.REG_SAMPLE_INDEX, 0)))
    stimulus.packets.append(bm.Packet(3700, bm.descriptor_packet(3, 6, 256, 100)))
    stimulus.packets.append(bm.Packet(3900, bm.cfg_read_packet(bm.REG_MISSED_BURSTS)))
    stimulus.packets.sort(key=lambda packet: packet.earliest)
    return stimulus


def error_reports(result, code):
    return sum(1 for _, words in result.reports if words == bm.error_report(code))


def test_clears_need_the_missed_burst_counter():
    with pytest.raises(ValueError):
        bm.Bsync(counter_clears=True)


def test_writes_clear_each_counter_alone_without_an_error_report():
    result = bm.Bsync(missed_bursts=True, counter_clears=True).run(clear_stimulus())
    assert [burst.state for burst in result.bursts] == ["missed"] * 7
    assert register_reads(result, bm.REG_MISSED_BURSTS) == [6, 1, 1, 0]
    assert register_reads(result, bm.REG_REPORT_DROPS) == [2, 0, 0]
    assert error_reports(result, bm.ERROR_BAD_REGISTER) == 1


def test_without_clears_the_writes_are_answered_with_code_5():
    result = bm.Bsync(missed_bursts=True).run(clear_stimulus())
    assert register_reads(result, bm.REG_MISSED_BURSTS) == [6, 7, 7, 0]
    assert register_reads(result, bm.REG_REPORT_DROPS) == [2, 2, 0]
    assert error_reports(result, bm.ERROR_BAD_REGISTER) == 3


def test_a_clear_keeps_the_events_of_its_own_cycle():
    # written in cycle 100, cleared in cycle 101: the clear cycle's events count
    model = bm.Bsync(missed_bursts=True, counter_clears=True)
    model.miss_ends = [99, 100, 101, 102]
    model.drop_cycles = [99, 100, 100, 101, 101, 101]
    model._cfg_write(100, bm.REG_MISSED_BURSTS, 0x1234)
    model._cfg_write(100, bm.REG_REPORT_DROPS, 0)
    model.cycle = 102
    assert model.register(bm.REG_MISSED_BURSTS) == 1
    assert model.register(bm.REG_REPORT_DROPS) == 3
    model.cycle = 103
    assert model.register(bm.REG_MISSED_BURSTS) == 2
    assert not model.result.reports


def test_a_clear_at_saturation_counts_from_zero():
    model = bm.Bsync(missed_bursts=True, counter_clears=True)
    model.miss_ends = [50] * 0x10001 + [201]
    model.drop_cycles = [50] * 0x10001 + [201, 201]
    model.cycle = 200
    assert model.register(bm.REG_MISSED_BURSTS) == 0xFFFF
    assert model.register(bm.REG_REPORT_DROPS) == 0xFFFF
    model._cfg_write(200, bm.REG_MISSED_BURSTS, 0)
    model._cfg_write(200, bm.REG_REPORT_DROPS, 0)
    model.cycle = 202
    assert model.register(bm.REG_MISSED_BURSTS) == 1
    assert model.register(bm.REG_REPORT_DROPS) == 2

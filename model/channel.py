import numpy as np

SAMPLE_MAX = 511
SAMPLE_MIN = -512


def generator(seed):
    return np.random.default_rng(seed)


def qpsk(count, amplitude, rng):
    signs_i = rng.integers(0, 2, count) * 2 - 1
    signs_q = rng.integers(0, 2, count) * 2 - 1
    return amplitude * (signs_i + 1j * signs_q)


def preamble_half(length, amplitude, rng):
    return qpsk(length, amplitude, rng)


def preamble(half):
    return np.concatenate([half, half])


def qam16(count, amplitude, rng):
    levels = np.array([-3, -1, 1, 3]) * (amplitude / 3.0)
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def offset_tone(count, cycles_per_sample, phase=0.0):
    n = np.arange(count)
    return np.exp(2j * np.pi * (cycles_per_sample * n + phase))


def noise(count, sigma, rng):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(values):
    i = np.clip(np.round(values.real), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    q = np.clip(np.round(values.imag), SAMPLE_MIN, SAMPLE_MAX).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def valid_cycles(start, end, gap_fraction, rng):
    cycles = np.arange(start, end)
    if gap_fraction <= 0:
        return cycles
    keep = rng.random(len(cycles)) >= gap_fraction
    return cycles[keep]


def sign_reference(half, taps):
    # tap t holds preamble sample 2L - taps + t, the newest tap the last sample
    samples = preamble(half)[-taps:]
    if len(samples) < taps:
        samples = np.concatenate([np.zeros(taps - len(samples)), samples])
    sign_i = 0
    sign_q = 0
    for tap, value in enumerate(samples):
        if value.real < 0:
            sign_i |= 1 << tap
        if value.imag < 0:
            sign_q |= 1 << tap
    return sign_i, sign_q


class SampleStream:
    """Complex baseband by sample index, quantized once at the end."""

    def __init__(self, count, sigma, rng):
        self.rng = rng
        self.values = noise(count, sigma, rng) if sigma > 0 else np.zeros(count, complex)

    def __len__(self):
        return len(self.values)

    def burst(self, start, half, payload_len, offset, amplitude=None, payload="qpsk"):
        length = len(half)
        scale = 1.0 if amplitude is None else amplitude / np.abs(half[0].real)
        if payload == "qam16":
            data = qam16(payload_len, np.abs(half[0].real) * scale, self.rng)
        else:
            data = qpsk(payload_len, np.abs(half[0].real) * scale, self.rng)
        waveform = np.concatenate([preamble(half) * scale, data])
        phase = self.rng.random()
        waveform = waveform * offset_tone(len(waveform), offset, phase)
        self.values[start:start + len(waveform)] += waveform
        return start + 2 * length - 1

    def constant(self, start, count, value):
        self.values[start:start + count] = value

    def quantized(self):
        return quantize(self.values)

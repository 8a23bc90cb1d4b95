from collections import deque
from dataclasses import dataclass, field

# CONSTANTS

ATAN_TABLE = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20)
ID_VALUE = 0x42530001
MF_TAPS = 24
TERMINALS = 64
SUBBANDS = 16
EAST_LATENCY = 15
RESET_L_CODE = 4
DESCRIPTOR_DEPTH = 4
DEROTATOR_DEPTH = 2
SEED_REQUEST_DEPTH = 2
REPORT_DEPTH = 4

# REGISTER MAP

REG_ID = 0x000
REG_L_CODE = 0x001
REG_THRESHOLD = 0x002
REG_ENERGY_FLOOR = 0x003
REG_FILTER_SHIFT = 0x004
REG_STATUS = 0x005
REG_REPORT_DROPS = 0x006
REG_SAMPLE_INDEX = 0x007
REG_MISSED_BURSTS = 0x008     # release 1.1
REG_MF_SIGN_I_LO = 0x010
REG_MF_SIGN_I_HI = 0x011
REG_MF_SIGN_Q_LO = 0x012
REG_MF_SIGN_Q_HI = 0x013
REG_MF_ENABLE_LO = 0x014
REG_MF_ENABLE_HI = 0x015

READ_ONLY = (REG_ID, REG_STATUS, REG_REPORT_DROPS, REG_SAMPLE_INDEX)

# PACKET OPCODES

OP_DESCRIPTOR = 1
OP_CFG_WRITE = 2
OP_CFG_READ = 3
OP_CTX_WRITE = 4
OP_CTX_READ = 5
OP_SEED_WRITE = 6
OP_SEED_READ = 7
OP_BURST_REPORT = 8
OP_ERROR_REPORT = 9

PACKET_LENGTH = {
    OP_DESCRIPTOR: 1,
    OP_CFG_WRITE: 1,
    OP_CFG_READ: 0,
    OP_CTX_WRITE: 2,
    OP_CTX_READ: 0,
    OP_SEED_WRITE: 1,
    OP_SEED_READ: 0,
}

STATUS_CONFIRMED = 0
STATUS_MISSED = 1
STATUS_CANCELLED = 2

ERROR_SHORT_PAYLOAD = 1
ERROR_SEED_DROPPED = 3
ERROR_BAD_PACKET = 4
ERROR_BAD_REGISTER = 5


class ModelError(Exception):
    pass


# INTEGER HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def redundant_sign_bits(value, bits):
    magnitude = value if value >= 0 else ~value
    return bits - 1 - magnitude.bit_length()


def length_of_code(code):
    return 16 << code


def log2_length(length):
    return length.bit_length() - 1


# FREQUENCY ESTIMATOR

def vector_angle(p_re, p_im):
    if not (fits_signed(p_re, 29) and fits_signed(p_im, 29)):
        raise ModelError("P outside 29 bits")
    shift = min(redundant_sign_bits(p_re, 29), redundant_sign_bits(p_im, 29))
    x = (p_re << shift) >> 13
    y = (p_im << shift) >> 13
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17

    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        z = to_unsigned(z, 18)
        if not (fits_signed(x, 20) and fits_signed(y, 20)):
            raise ModelError("vectoring CORDIC outside 20 bits")

    return to_unsigned((z + 2) >> 2, 16)


def frequency_estimate(p_re, p_im, length):
    angle = to_signed(vector_angle(p_re, p_im), 16)
    return angle << (8 - log2_length(length))


# DEROTATOR

def derotate(sample_i, sample_q, phase, gain):
    angle = to_unsigned((1 << 16) - (phase >> 8), 16)
    quadrant = ((angle + (1 << 13)) >> 14) & 3
    z = to_signed((angle << 2) - quadrant * (1 << 16), 18)
    x = sample_i << 6
    y = sample_q << 6
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x

    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        if not (fits_signed(x, 18) and fits_signed(y, 18)):
            raise ModelError("rotation CORDIC outside 18 bits")

    return apply_gain(x, gain), apply_gain(y, gain)


def apply_gain(value, gain):
    return saturate((value * gain + (1 << 17)) >> 18, 14)


# CORRELATOR

class Correlator:
    def __init__(self, length):
        self.restart(length)

    def restart(self, length):
        self.length = length
        self.fill = 0
        self.history = deque(maxlen=2 * length)
        self.p_re = 0
        self.p_im = 0
        self.r1 = 0
        self.r2 = 0

    def push(self, sample_i, sample_q):
        length = self.length
        position = self.fill
        history = self.history

        # products and energies
        e0 = sample_i * sample_i + sample_q * sample_q
        new_re = new_im = old_re = old_im = 0
        e1 = e2 = 0
        delayed = None
        if position >= length:
            li, lq = history[-length]
            new_re = sample_i * li + sample_q * lq
            new_im = sample_q * li - sample_i * lq
            e1 = li * li + lq * lq
        if position >= 2 * length:
            delayed = history[0]
            di, dq = delayed
            li, lq = history[-length]
            old_re = li * di + lq * dq
            old_im = lq * di - li * dq
            e2 = di * di + dq * dq

        # moving sums
        self.p_re += new_re - old_re
        self.p_im += new_im - old_im
        self.r1 += e0 - e1
        self.r2 += e1 - e2
        if not (fits_signed(self.p_re, 29) and fits_signed(self.p_im, 29)):
            raise ModelError("P outside 29 bits")
        if not (0 <= self.r1 < (1 << 28) and 0 <= self.r2 < (1 << 28)):
            raise ModelError("R1 or R2 outside 28 bits")

        history.append((sample_i, sample_q))
        self.fill = min(position + 1, 2 * length)
        return position, delayed


def detector_fires(p_re, p_im, r1, r2, position, length, threshold, floor):
    power = p_re * p_re + p_im * p_im
    return (power << 8) >= threshold * r1 * r2 and r1 >= floor and r2 >= floor and position >= 2 * length - 1


# MATCHED FILTER

class MatchedFilter:
    def __init__(self, taps=MF_TAPS):
        self.taps = taps
        self.line = deque([(0, 0)] * taps, maxlen=taps)

    def push(self, sample_i, sample_q):
        self.line.append((sample_i, sample_q))

    def metric(self, sign_i, sign_q, enable, length):
        first = max(0, self.taps - 2 * length)
        y_re = 0
        y_im = 0
        for tap in range(first, self.taps):
            if not (enable >> tap) & 1:
                continue
            sample_i, sample_q = self.line[tap]
            ci = -1 if (sign_i >> tap) & 1 else 1
            cq = -1 if (sign_q >> tap) & 1 else 1
            y_re += sample_i * ci + sample_q * cq
            y_im += sample_q * ci - sample_i * cq
        return y_re * y_re + y_im * y_im


# PACKETS

def header(opcode, length, fields=0):
    return (opcode << 28) | (length << 24) | fields


def descriptor_packet(terminal, sequence, payload_len, window_len):
    return [header(OP_DESCRIPTOR, 1, (terminal << 8) | sequence),
            (window_len << 16) | payload_len]


def cfg_write_packet(address, value):
    return [header(OP_CFG_WRITE, 1, address), to_unsigned(value, 32)]


def cfg_read_packet(address):
    return [header(OP_CFG_READ, 0, address)]


def ctx_write_packet(terminal, context):
    return [header(OP_CTX_WRITE, 2, terminal), context >> 32, context & 0xFFFFFFFF]


def ctx_read_packet(terminal):
    return [header(OP_CTX_READ, 0, terminal)]


def seed_write_packet(terminal, subband, value):
    return [header(OP_SEED_WRITE, 1, (terminal << 4) | subband), value]


def seed_read_packet(terminal, subband):
    return [header(OP_SEED_READ, 0, (terminal << 4) | subband)]


def context_word(freq_word, offset, gain):
    return (to_unsigned(freq_word, 24) << 40) | (to_unsigned(offset, 24) << 16) | gain


def split_context(word):
    return to_signed(word >> 40, 24), to_signed(word >> 16, 24), word & 0xFFFF


def burst_tag(status, sequence, terminal):
    return (status << 14) | (sequence << 6) | terminal


def burst_report(status, terminal, sequence, t_max, f_est):
    return [header(OP_BURST_REPORT, 2, (status << 16) | (terminal << 8) | sequence),
            to_unsigned(t_max, 32), to_unsigned(f_est, 32)]


def error_report(code, terminal=0, sequence=0):
    return [header(OP_ERROR_REPORT, 0, (code << 16) | (terminal << 8) | sequence)]


def east_word(sof, out_i, out_q):
    return (sof << 28) | (to_unsigned(out_i, 14) << 14) | to_unsigned(out_q, 14)


# STIMULUS AND TIMING

@dataclass
class Packet:
    earliest: int
    words: list
    optional: bool = False     # a write of what is already stored, may be lost at a reset
    ready: int = 0


@dataclass
class Stimulus:
    cycles: int
    west: list
    packets: list = field(default_factory=list)
    writebacks: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    seed_stalls: list = field(default_factory=list)
    egress_stalls: list = field(default_factory=list)


@dataclass
class Timing:
    parse_delay: int = 12      # last word offered to packet parsed
    arm_delay: int = 2         # armable head to arm, queue was empty
    seed_service: int = 8      # ready cycles to hand over four beats
    reset_release: int = 8     # assert to release of a minimum reset
    reset_side: int = 0        # -1 or 1 moves each reset to the edge of its spread
    egress_fill: int = 300     # stall start to a full egress path
    egress_drain: int = 40     # stall end to room in the egress path


CONFIRM_LATENCY = 10
ESTIMATE_LATENCY = 19
HAZARD_GUARD = 40


@dataclass
class Descriptor:
    terminal: int
    sequence: int
    payload_len: int
    window_len: int
    generation: int
    accepted: int


@dataclass
class Entry:
    increment: int
    gain: int
    tag: int
    timing: int = 0
    confirmed: bool = False


@dataclass
class Burst:
    descriptor: Descriptor
    length: int
    w0: int
    arm_cycle: int
    freq_word: int
    offset: int
    gain: int
    entry: Entry
    state: str = "search"
    first: int = 0
    best_metric: int = 0
    best_index: int = 0
    f_est: int = 0
    t_max: int = 0
    new_offset: int = 0
    cancelled: bool = False
    confirm_cycle: int = 0
    status: int = STATUS_CONFIRMED


@dataclass
class SeedRequest:
    terminal: int
    tag: int
    arm_cycle: int
    started: int = None
    finished: int = None
    ready_cycles: int = 0


@dataclass
class Result:
    east: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    seeds: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    dropped_packets: list = field(default_factory=list)
    drops: int = 0


# TOP

class Bsync:
    def __init__(self, mf_taps=MF_TAPS, timing=None, missed_bursts=False, counter_clears=False):
        if counter_clears and not missed_bursts:
            raise ValueError("counter clears need the missed-burst counter")
        self.mf_taps = mf_taps
        self.missed_bursts = missed_bursts
        self.counter_clears = counter_clears
        self.timing = timing or Timing()
        self.ctx = [None] * TERMINALS
        self.seed_banks = [[None] * 256 for _ in range(4)]
        self.result = Result()
        self.cycle = 0
        self.reset_core(0)

    # RESETS

    def reset_core(self, cycle):
        self.sample_index = 0
        self.capture = []
        self.code = RESET_L_CODE
        self.length = length_of_code(self.code)
        self.pending_code = None
        self.generation = 0
        self.correlator = Correlator(self.length)
        self.mfilter = MatchedFilter(self.mf_taps)
        self.threshold = 0x80
        self.floor = 0x100
        self.filter_shift = 2
        tap_mask = (1 << self.mf_taps) - 1
        self.sign_i = 0
        self.sign_q = 0
        self.enable = tap_mask
        self.drop_cycles = []
        self.drops_from = -10**9
        self.miss_ends = []
        self.misses_from = -10**9
        self.queue = deque()
        self.armed = None
        self.arm_at = None
        self.miss_end_cycle = -10**9
        self.last_end_cycle = -10**9
        self.drain_index = None
        self.mac_context_access = {}
        self.burst_context_access = {}
        self.entries = deque()
        self.phase = 0
        self.increment = 0
        self.gain = 0
        self.seed_requests = deque()
        self.report_queue = []
        self.parser_free = cycle
        self.core_reset_until = -1

    def _reset_start(self, cycle, spread):
        return cycle + self.timing.reset_side * spread

    def _apply_resets(self, cycle):
        for kind, start, spread in self.resets:
            start = self._reset_start(start, spread)
            release = start + self.timing.reset_release
            if cycle == start:
                self._drop_in_flight(cycle, release)
                if kind in ("core", "both"):
                    self.reset_core(cycle)
                    self.core_reset_until = release
                    self.ctx = [None] * TERMINALS
                    self.seed_banks = [[None] * 256 for _ in range(4)]
                self.north_reset_until = max(self.north_reset_until, release)
                self.parser_free = max(self.parser_free, release)

    def _drop_in_flight(self, cycle, release):
        while self.ingress and self.ingress[0].earliest < cycle:
            packet = self.ingress.popleft()
            if not packet.optional:
                raise ModelError("packet %08x in flight at a reset" % packet.words[0])
            self.result.dropped_packets.append(packet)
        for packet in self.ingress:
            packet.ready = max(packet.ready, release + self.timing.parse_delay)

    # RUN

    def run(self, stimulus):
        self.resets = sorted(stimulus.resets, key=lambda item: item[1])
        self.seed_stalls = stimulus.seed_stalls
        self.egress_stalls = stimulus.egress_stalls
        self.north_reset_until = -1
        self.ingress = deque()
        for packet in stimulus.packets:
            self.ingress.append(Packet(packet.earliest, list(packet.words), packet.optional,
                                       packet.earliest + self.timing.parse_delay))
        writebacks = deque(sorted(stimulus.writebacks, key=lambda item: item[0]))

        for cycle in range(stimulus.cycles):
            self.cycle = cycle
            self._apply_resets(cycle)
            in_reset = cycle < self.core_reset_until

            if not in_reset:
                self._parse(cycle)
                # Taken in the cycle it is offered, and forwarded to any later seed read.
                while writebacks and writebacks[0][0] <= cycle:
                    _, address, data = writebacks.popleft()
                    self._seed_write(address, data, cycle, writeback=True)
                self._serve_seeds(cycle)

            sample = stimulus.west[cycle] if cycle < len(stimulus.west) else None
            if sample is not None:
                if in_reset:
                    raise ModelError("west sample during a core reset at cycle %d" % cycle)
                self._capture(cycle, sample)

            if not in_reset:
                self._arm_from_queue(cycle)

        self._drain_reports(stimulus.cycles)
        self.result.reports.sort(key=lambda item: item[0])
        return self.result

    # NORTH INGRESS

    def _parse(self, cycle):
        if cycle < self.parser_free or cycle < self.north_reset_until:
            return
        if not self.ingress or self.ingress[0].ready > cycle:
            return
        packet = self.ingress[0]
        words = packet.words
        opcode = words[0] >> 28
        length = (words[0] >> 24) & 0xF
        if PACKET_LENGTH.get(opcode) != length:
            self._report(cycle, error_report(ERROR_BAD_PACKET))
        elif opcode == OP_DESCRIPTOR:
            if not self._descriptor(cycle, words):
                return
        elif opcode in (OP_CFG_READ, OP_CTX_READ, OP_SEED_READ):
            if self._egress_blocked(cycle):
                return
            self._read(cycle, opcode, words[0])
        elif opcode == OP_CFG_WRITE:
            self._cfg_write(cycle, words[0] & 0xFFF, words[1])
        elif opcode == OP_CTX_WRITE:
            self._ctx_write(cycle, words[0] & 0x3F, (words[1] << 32) | words[2])
        elif opcode == OP_SEED_WRITE:
            self._seed_write(words[0] & 0x3FF, words[1], cycle)
        self.ingress.popleft()
        self.parser_free = cycle + len(words)

    def _descriptor(self, cycle, words):
        terminal = (words[0] >> 8) & 0x3F
        sequence = words[0] & 0xFF
        window_len = words[1] >> 16
        payload_len = words[1] & 0xFFFF
        code = self.code if self.pending_code is None else self.pending_code
        if window_len == 0:
            raise ModelError("descriptor %d/%d with an empty window" % (terminal, sequence))
        if payload_len < length_of_code(code):
            self._report(cycle, error_report(ERROR_SHORT_PAYLOAD, terminal, sequence))
            return True
        if len(self.queue) >= DESCRIPTOR_DEPTH:
            return False
        generation = self.generation + (0 if self.pending_code is None else 1)
        if not self.queue and self.armed is None and generation == self.generation and \
                abs(cycle - self.last_end_cycle) < HAZARD_GUARD:
            raise ModelError("descriptor %d/%d meets a burst end at cycle %d" % (terminal, sequence, cycle))
        self.queue.append(Descriptor(terminal, sequence, payload_len, window_len, generation, cycle))
        return True

    def _cfg_write(self, cycle, address, value):
        tap_mask = (1 << self.mf_taps) - 1
        if address == REG_L_CODE:
            code = value & 7
            if code > 4:
                self._report(cycle, error_report(ERROR_BAD_REGISTER))
            else:
                self.pending_code = code
        elif address == REG_THRESHOLD:
            self.threshold = value & 0xFF
        elif address == REG_ENERGY_FLOOR:
            self.floor = value & 0xFFFFFFF
        elif address == REG_FILTER_SHIFT:
            self.filter_shift = value & 7
        elif address == REG_MF_SIGN_I_LO:
            self.sign_i = (self.sign_i & ~0xFFFFFFFF | value) & tap_mask
        elif address == REG_MF_SIGN_I_HI:
            self.sign_i = (self.sign_i & 0xFFFFFFFF | (value & 0xFFFF) << 32) & tap_mask
        elif address == REG_MF_SIGN_Q_LO:
            self.sign_q = (self.sign_q & ~0xFFFFFFFF | value) & tap_mask
        elif address == REG_MF_SIGN_Q_HI:
            self.sign_q = (self.sign_q & 0xFFFFFFFF | (value & 0xFFFF) << 32) & tap_mask
        elif address == REG_MF_ENABLE_LO:
            self.enable = (self.enable & ~0xFFFFFFFF | value) & tap_mask
        elif address == REG_MF_ENABLE_HI:
            self.enable = (self.enable & 0xFFFFFFFF | (value & 0xFFFF) << 32) & tap_mask
        elif address == REG_REPORT_DROPS and self.counter_clears:
            self.drops_from = cycle + 1
        elif address == REG_MISSED_BURSTS and self.counter_clears:
            self.misses_from = cycle + 1
        else:
            self._report(cycle, error_report(ERROR_BAD_REGISTER))

    def register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_L_CODE:
            value = self.code
            if self.pending_code is not None:
                value |= (1 << 8) | (self.pending_code << 16)
            return value
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_ENERGY_FLOOR:
            return self.floor
        if address == REG_FILTER_SHIFT:
            return self.filter_shift
        if address == REG_STATUS:
            value = len(self.queue)
            if self.armed is not None:
                value |= 1 << 4
                value |= {"search": 0, "track": 1 << 5, "confirmed": 1 << 6}[self.armed.state]
            return value
        if address == REG_REPORT_DROPS:
            return min(sum(1 for drop in self.drop_cycles if drop >= self.drops_from), 0xFFFF)
        if address == REG_SAMPLE_INDEX:
            return to_unsigned(self.sample_index, 32)
        if address == REG_MISSED_BURSTS and self.missed_bursts:
            # a miss counts from the cycle after its burst end, whether its report was queued or dropped
            return min(sum(1 for end in self.miss_ends if self.misses_from <= end < self.cycle), 0xFFFF)
        if address == REG_MF_SIGN_I_LO:
            return self.sign_i & 0xFFFFFFFF
        if address == REG_MF_SIGN_I_HI:
            return self.sign_i >> 32
        if address == REG_MF_SIGN_Q_LO:
            return self.sign_q & 0xFFFFFFFF
        if address == REG_MF_SIGN_Q_HI:
            return self.sign_q >> 32
        if address == REG_MF_ENABLE_LO:
            return self.enable & 0xFFFFFFFF
        if address == REG_MF_ENABLE_HI:
            return self.enable >> 32
        return 0

    def _read(self, cycle, opcode, word):
        if opcode == OP_CFG_READ:
            address = word & 0xFFF
            words = [header(OP_CFG_READ, 1, address), self.register(address)]
        elif opcode == OP_CTX_READ:
            terminal = word & 0x3F
            self._context_hazard(terminal, cycle)
            # an unknown word is left as None, and the generator refuses to compare it
            value = self.ctx[terminal]
            if value is None:
                words = [header(OP_CTX_READ, 2, terminal), None, None]
            else:
                words = [header(OP_CTX_READ, 2, terminal), value >> 32, value & 0xFFFFFFFF]
        else:
            address = word & 0x3FF
            value = self.seed_banks[address & 3][(address >> 4) * 4 + ((address >> 2) & 3)]
            words = [header(OP_SEED_READ, 1, address), value]
        self.result.reads.append((cycle, words))

    def _ctx_write(self, cycle, terminal, value):
        self._context_hazard(terminal, cycle)
        self.ctx[terminal] = value
        if self.armed is not None and self.armed.descriptor.terminal == terminal:
            self.armed.cancelled = True

    # The order of a MAC access and an arm read or write-back of the same
    # terminal depends on the crossing, so cases keep them apart.
    def _context_hazard(self, terminal, cycle):
        last = self.burst_context_access.get(terminal)
        if last is not None and abs(cycle - last) < HAZARD_GUARD:
            raise ModelError("MAC context access of terminal %d meets burst control at cycle %d"
                             % (terminal, cycle))
        self.mac_context_access[terminal] = cycle

    def _burst_context(self, terminal, cycle, ordered_until=None):
        last = self.mac_context_access.get(terminal)
        if ordered_until is not None and last is not None and last <= ordered_until:
            last = None
        if last is not None and abs(cycle - last) < HAZARD_GUARD:
            raise ModelError("burst control of terminal %d meets a MAC context access at cycle %d"
                             % (terminal, cycle))
        self.burst_context_access[terminal] = cycle

    # SEEDS

    def _seed_word(self, terminal, subband):
        value = self.seed_banks[subband & 3][terminal * 4 + (subband >> 2)]
        if value is None:
            raise ModelError("seed %d/%d read before it was written" % (terminal, subband))
        return value

    # A request is made at its arm cycle, which burst end may have decided
    # already. A write taken before that cycle precedes every read of it. So
    # does a write-back taken while the request waits behind another one that
    # has had at most two ready cycles, because a beat is read only after the
    # beat two places ahead of it has been taken.
    def _seed_hazard(self, terminal, cycle, writeback):
        for position, request in enumerate(self.seed_requests):
            if request.terminal != terminal or request.arm_cycle > cycle:
                continue
            if writeback and position > 0:
                ahead = self.seed_requests[position - 1]
                if ahead.finished is None and ahead.ready_cycles <= 2:
                    continue
            raise ModelError("seed write to terminal %d with a request outstanding" % terminal)

    def _seed_write(self, address, value, cycle, writeback=False):
        self._seed_hazard(address >> 4, cycle, writeback)
        self.seed_banks[address & 3][(address >> 4) * 4 + ((address >> 2) & 3)] = value

    def _seed_stalled(self, cycle):
        return any(start <= cycle < end for start, end in self.seed_stalls)

    def _serve_seeds(self, cycle):
        while self.seed_requests and self.seed_requests[0].finished is not None:
            self.seed_requests.popleft()
        if not self.seed_requests:
            return
        request = self.seed_requests[0]
        if request.started is None:
            if cycle <= request.arm_cycle:
                return
            request.started = cycle
            request.ready_cycles = 0
            for beat in range(4):
                data = [self._seed_word(request.terminal, 4 * beat + bank) for bank in (3, 2, 1, 0)]
                self.result.seeds.append((cycle, beat, request.tag, data))
        if not self._seed_stalled(cycle):
            request.ready_cycles += 1
            if request.ready_cycles >= self.timing.seed_service:
                request.finished = cycle

    def _seed_request(self, cycle, terminal, tag, sequence):
        outstanding = [request for request in self.seed_requests if request.finished is None]
        if len(outstanding) >= SEED_REQUEST_DEPTH:
            self._report(cycle, error_report(ERROR_SEED_DROPPED, terminal, sequence))
            return
        self.seed_requests.append(SeedRequest(terminal, tag, cycle))

    # REPORTS

    def _egress_blocked(self, cycle):
        for start, end in self.egress_stalls:
            if start + self.timing.egress_fill <= cycle < end + self.timing.egress_drain:
                return True
        return False

    def _report(self, cycle, words):
        for start, end in self.egress_stalls:
            if start <= cycle < start + self.timing.egress_fill + HAZARD_GUARD:
                raise ModelError("report at cycle %d while the egress fills" % cycle)
            if end - HAZARD_GUARD <= cycle < end + self.timing.egress_drain + HAZARD_GUARD:
                raise ModelError("report at cycle %d while the egress drains" % cycle)
        for kind, start, spread in self.resets:
            start = self._reset_start(start, spread)
            if start - HAZARD_GUARD - spread <= cycle < start + self.timing.reset_release + HAZARD_GUARD + spread:
                raise ModelError("report at cycle %d near a reset" % cycle)
        self._drain_reports(cycle)
        if self._egress_blocked(cycle):
            if len(self.report_queue) >= REPORT_DEPTH:
                self.drop_cycles.append(cycle)
                self.result.drops += 1
                return
            self.report_queue.append((cycle, words))
            return
        self.result.reports.append((cycle, words))

    def _drain_reports(self, cycle):
        if self.report_queue and not self._egress_blocked(cycle):
            self.result.reports.extend(self.report_queue)
            self.report_queue = []

    # BURST CONTROL

    def _arm_from_queue(self, cycle):
        if self.armed is not None or not self.queue:
            return
        if self.queue[0].generation != self.generation:
            return
        if self.arm_at is None:
            self.arm_at = cycle + self.timing.arm_delay
        if cycle >= self.arm_at:
            self._arm(cycle, self.sample_index)

    def _arm(self, cycle, w0):
        self.arm_at = None
        if len(self.entries) >= DEROTATOR_DEPTH:
            raise ModelError("arm waits for a derotator entry at cycle %d" % cycle)
        descriptor = self.queue.popleft()
        self._burst_context(descriptor.terminal, cycle, descriptor.accepted)
        value = self.ctx[descriptor.terminal]
        if value is None:
            raise ModelError("context %d read before it was written" % descriptor.terminal)
        freq_word, offset, gain = split_context(value)
        entry = Entry(to_unsigned(freq_word + offset, 24), gain,
                      burst_tag(1, descriptor.sequence, descriptor.terminal))
        self.entries.append(entry)
        self.armed = Burst(descriptor, self.length, w0, cycle, freq_word, offset, gain, entry)
        self._seed_request(cycle, descriptor.terminal,
                           burst_tag(0, descriptor.sequence, descriptor.terminal), descriptor.sequence)

    def _finish(self, end_cycle, next_w0):
        burst = self.armed
        self.armed = None
        self.last_end_cycle = end_cycle
        self.result.bursts.append(burst)
        if self.queue and self.queue[0].generation == self.generation:
            self._arm(end_cycle + 1, next_w0)

    def _burst_sample(self, cycle, index, position, p_re, p_im, r1, r2):
        burst = self.armed
        if burst is None:
            return
        descriptor = burst.descriptor
        length = burst.length

        if burst.state == "search":
            offset = to_unsigned(index - burst.w0, 32)
            if offset < descriptor.window_len and detector_fires(
                    p_re, p_im, r1, r2, position, length, self.threshold, self.floor):
                burst.state = "track"
                burst.first = index
                burst.best_metric = self._metric()
                self._new_maximum(burst, index, p_re, p_im)
            elif offset == descriptor.window_len - 1:
                end_cycle = cycle + CONFIRM_LATENCY
                self.entries.remove(burst.entry)
                self.miss_ends.append(end_cycle)
                self._report(end_cycle, burst_report(STATUS_MISSED, descriptor.terminal,
                                                     descriptor.sequence, 0, 0))
                burst.state = "missed"
                self.miss_end_cycle = end_cycle
                self._finish(end_cycle, to_unsigned(burst.w0 + descriptor.window_len, 32))
            return

        if burst.state == "track":
            metric = self._metric()
            if metric > burst.best_metric:
                burst.best_metric = metric
                self._new_maximum(burst, index, p_re, p_im)
            if to_unsigned(index - burst.first, 32) == length - 1:
                burst.state = "confirmed"
                burst.t_max = burst.best_index
                burst.entry.timing = burst.t_max
                burst.entry.confirmed = True
                burst.confirm_cycle = cycle + CONFIRM_LATENCY
                difference = burst.f_est - burst.offset
                burst.new_offset = to_signed(burst.offset + (difference >> self.filter_shift), 24)
            return

        if burst.state == "confirmed":
            last = to_unsigned(burst.t_max + descriptor.payload_len, 32)
            if index != last:
                return
            end_cycle = max(cycle + 1, self.capture[burst.t_max] + ESTIMATE_LATENCY,
                            burst.confirm_cycle)
            status = STATUS_CANCELLED if burst.cancelled else STATUS_CONFIRMED
            self._burst_context(descriptor.terminal, end_cycle)
            if not burst.cancelled:
                self.ctx[descriptor.terminal] = context_word(burst.freq_word, burst.new_offset, burst.gain)
            self._report(end_cycle, burst_report(status, descriptor.terminal, descriptor.sequence,
                                                 burst.t_max, burst.f_est))
            burst.status = status
            self.drain_index = to_unsigned(last + 2 * length, 32)
            self._finish(end_cycle, to_unsigned(last + 1, 32))

    def _new_maximum(self, burst, index, p_re, p_im):
        burst.best_index = index
        burst.f_est = to_signed(frequency_estimate(p_re, p_im, burst.length), 24)
        burst.entry.increment = to_unsigned(burst.freq_word + burst.f_est, 24)

    def _metric(self):
        return self.mfilter.metric(self.sign_i, self.sign_q, self.enable, self.length)

    # SAMPLE PATH

    def _l_takes_effect(self, cycle):
        if self.pending_code is None or self.armed is not None:
            return False
        if any(descriptor.generation == self.generation for descriptor in self.queue):
            return False
        if self.drain_index is not None:
            if to_unsigned(self.sample_index - self.drain_index, 32) >= (1 << 31) or \
                    self.sample_index == self.drain_index:
                return False
        if cycle - self.miss_end_cycle < HAZARD_GUARD:
            raise ModelError("change of L meets a missed window at cycle %d" % cycle)
        return True

    def _capture(self, cycle, sample):
        sample_i, sample_q = sample
        if not (fits_signed(sample_i, 10) and fits_signed(sample_q, 10)):
            raise ModelError("west sample outside 10 bits")

        if self._l_takes_effect(cycle):
            self.code = self.pending_code
            self.pending_code = None
            self.length = length_of_code(self.code)
            self.generation += 1
            self.correlator.restart(self.length)
            self.drain_index = None

        index = self.sample_index
        self.capture.append(cycle)
        self.sample_index = to_unsigned(index + 1, 32)
        position, delayed = self.correlator.push(sample_i, sample_q)
        self.mfilter.push(sample_i, sample_q)
        correlator = self.correlator
        self._burst_sample(cycle, index, position, correlator.p_re, correlator.p_im,
                           correlator.r1, correlator.r2)

        if delayed is not None:
            self._east(cycle, to_unsigned(index - 2 * self.length, 32), delayed)

    def _east(self, cycle, index, sample):
        sof = 0
        timing = 0
        if self.entries and self.entries[0].confirmed and \
                to_unsigned(self.entries[0].timing + 1, 32) == index:
            entry = self.entries.popleft()
            self.increment = entry.increment
            self.gain = entry.gain
            self.phase = 0
            sof = 1
            timing = (entry.timing & 0xFFFF) << 16 | entry.tag
        else:
            self.phase = to_unsigned(self.phase + self.increment, 24)
        out_i, out_q = derotate(sample[0], sample[1], self.phase, self.gain)
        self.result.east.append((cycle + EAST_LATENCY, east_word(sof, out_i, out_q), timing))

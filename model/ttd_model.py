import re
from collections import deque
from pathlib import Path

# TIMING
LATENCY = 18        # beam word m is presented in cycle m + 18
START_OFFSET = 16   # epoch in cycle k starts an armed channel at word k + 16
APPLY_OFFSET = 2    # epoch in cycle k applies enables and gain from cycle k + 2
ARM_OFFSET = START_OFFSET  # ARM or STOP written for cycle n acts on words from n + 16
HANDOVER_DELAY = 16  # queue to next-segment register
MASK_FIRST = 1      # applied enable must be 1 in cycles m + 1 to m + 9
MASK_LAST = 9
GAIN_OFFSET = 14    # beam word m uses the gain applied in cycle m + 14

# SIZES
CHANNELS = 4
RING_SAMPLES = 2048
QUEUE_DEPTH = 32
DMAX = 1955
DELAY_POINT = 29                      # D has its binary point at bit 29
DMAX_RAW = DMAX << DELAY_POINT
RATE_LIMIT = (1 << 45) - 1
GAIN_ONE = 0x4000

# CHANNEL STATES
IDLE, ARMED, PLAYING, UNDERRUN = 0, 1, 2, 3

# FLAG BITS (bit 6c + f)
FLAG_UNDERFLOW = 0
FLAG_UNDERRUN = 1
FLAG_JUMP = 2
FLAG_CLAMP_DELAY = 3
FLAG_CLAMP_RATE = 4
FLAG_DROP = 5
FLAG_MASK = (1 << 6 * CHANNELS) - 1

# CORE REGISTERS
ADDR_ID = 0x00
ADDR_CMD = 0x04
ADDR_ENABLE = 0x08
ADDR_GAIN = 0x0C
ADDR_APPLIED = 0x10
ADDR_FLAGS = 0x14
ADDR_STATE = 0x18
ID_BASE = 0x54544400

# CONTROL RING
RING_ACK, RING_ERR, RING_DROP = 1, 2, 4
RING_LOCAL = {0x20, 0x24, 0x28, 0x2C}

REPOSITORY = Path(__file__).resolve().parent.parent


def package_frac_bits(path="rtl/ttd_pkg.sv"):
    source = Path(path)
    if not source.is_absolute():
        source = REPOSITORY / source
    text = source.read_text()
    match = re.search(r"\bFRAC_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no FRAC_BITS in {source}")
    frac_bits = int(match.group(1))
    if not 8 <= frac_bits <= 12:
        raise ValueError(f"FRAC_BITS {frac_bits} outside 8 to 12")
    return frac_bits


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def _check_field(name, value, bits, is_signed):
    if is_signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} {value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def pack_segment(d0, d1, d2, d3, length):
    return (_check_field("D0", d0, 32, False)
            | _check_field("d1", d1, 32, True) << 32
            | _check_field("d2", d2, 22, True) << 64
            | _check_field("d3", d3, 22, True) << 86
            | _check_field("LEN", length, 20, False) << 108)


def unpack_segment(segment):
    return (segment & 0xFFFFFFFF,
            signed(segment >> 32, 32),
            signed(segment >> 64, 22),
            signed(segment >> 86, 22),
            (segment >> 108) & 0xFFFFF)


def segment(delay, rate=0.0, accel=0.0, jerk=0.0, length=1):
    """Fields from real values: delay in samples and the first, second and third
    forward differences of the delay per clock (the segment's own d1, d2, d3)."""
    return pack_segment(round(delay * 2**21), round(rate * 2**29),
                        round(accel * 2**45), round(jerk * 2**61), length)


def sample(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def word(s0, s1):
    return (s0 & 0xFFFFFFFF) | (s1 & 0xFFFFFFFF) << 32


def split_word(value):
    """(I0, Q0, I1, Q1) of a 64-bit word as signed integers."""
    return (signed(value, 16), signed(value >> 16, 16),
            signed(value >> 32, 16), signed(value >> 48, 16))


# ARITHMETIC

def farrow(ym1, y0, y1, y2, f, frac_bits):
    """Cubic Lagrange value at f / 2**frac_bits, in half input LSBs."""
    c3 = y2 - ym1 + 3 * (y0 - y1)
    c2 = 3 * (ym1 + y1) - 6 * y0
    c1 = 6 * y1 - 3 * y0 - 2 * ym1 - y2
    c0 = 6 * y0
    h2 = (c2 << 3) + ((c3 * f) >> (frac_bits - 3))
    h1 = (c1 << 3) + ((h2 * f) >> frac_bits)
    h0 = (c0 << 3) + ((h1 * f) >> frac_bits)
    return (h0 * 43691 + 2**19) >> 20


def round_half_even(product, shift=15):
    quotient = product >> shift
    remainder = product - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate16(value):
    return max(-32768, min(32767, value))


def beam_component(total, gain):
    return saturate16(round_half_even(total * gain))


def split_delay(delay_raw, frac_bits):
    return (delay_raw >> DELAY_POINT,
            (delay_raw >> (DELAY_POINT - frac_bits)) & ((1 << frac_bits) - 1))


# TRAJECTORY AND CHANNEL STATE

class Channel:
    """One partition's trajectory, state machine and next-segment register."""

    def __init__(self):
        self.state = IDLE
        self.delay = 0
        self.rate = 0
        self.accel = 0
        self.jerk = 0
        self.steps_left = 0
        self.length = 1
        self.next_segment = None
        self.emptied_cycle = 0
        self.events = 0

    def _load(self, segment):
        d0, d1, d2, d3, length = unpack_segment(segment)
        self.delay, clamped_delay = clamp(d0 << 8, 0, DMAX_RAW)
        self.rate, clamped_rate = clamp(d1 << 16, -RATE_LIMIT, RATE_LIMIT)
        self.accel = d2 << 16
        self.jerk = d3
        self.length = max(length, 1)
        if clamped_delay:
            self.events |= 1 << FLAG_CLAMP_DELAY
        if clamped_rate:
            self.events |= 1 << FLAG_CLAMP_RATE

    def _advance(self):
        self.delay, clamped_delay = clamp(self.delay + (self.rate >> 16), 0, DMAX_RAW)
        self.rate, clamped_rate = clamp(self.rate + (self.accel >> 16),
                                        -RATE_LIMIT, RATE_LIMIT)
        self.accel += self.jerk
        if clamped_delay:
            self.events |= 1 << FLAG_CLAMP_DELAY
        if clamped_rate:
            self.events |= 1 << FLAG_CLAMP_RATE

    def _freeze(self):
        self.rate = self.accel = self.jerk = 0

    def _take_next(self, cycle):
        segment = self.next_segment
        self.next_segment = None
        self.emptied_cycle = cycle
        return segment

    def next_word(self, cycle, arm, stop, start):
        """Advances to the next trajectory word and tells whether the queue must be flushed."""
        if stop:
            self.state = IDLE
            self._freeze()
            self.next_segment = None
            self.emptied_cycle = cycle
            return True

        if start and self.state == ARMED:
            self.state = PLAYING
            self.steps_left = self.length - 1
            return False

        if arm and self.state == IDLE and self.next_segment is not None:
            self._load(self._take_next(cycle))
            self.state = ARMED
            return False

        if self.state == PLAYING:
            if self.steps_left > 0:
                self._advance()
                self.steps_left -= 1
            elif self.next_segment is not None:
                self._load(self._take_next(cycle))
                self.steps_left = self.length - 1
            else:
                self._advance()
                self._freeze()
                self.state = UNDERRUN
                self.events |= 1 << FLAG_UNDERRUN
                return True
        return False


# WHOLE BLOCK

def _power_up_contents(seed):
    # Ring macros power up with arbitrary data and keep it through a reset, so
    # the model fills them with a fixed pattern that the written count must hide.
    values = []
    state = seed
    for _ in range(RING_SAMPLES):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        values.append(signed(state >> 8, 16))
    return values


class Block:
    """The whole block's core domain, cycle by cycle."""

    def __init__(self, frac_bits=None):
        self.frac_bits = package_frac_bits() if frac_bits is None else frac_bits
        if not 8 <= self.frac_bits <= 12:
            raise ValueError(f"FRAC_BITS {self.frac_bits} outside 8 to 12")
        self._ring_i = [_power_up_contents(2 * c + 1) for c in range(CHANNELS)]
        self._ring_q = [_power_up_contents(2 * c + 2) for c in range(CHANNELS)]
        self.reset()

    def reset(self):
        self.cycle = 0
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.queues = [deque() for _ in range(CHANNELS)]

        # delays of words cycle .. cycle + 15, and of the two words before
        self._ahead = [deque([0] * START_OFFSET) for _ in range(CHANNELS)]
        self._behind = [deque([0, 0]) for _ in range(CHANNELS)]

        # register file
        self.enable = 0
        self.gain = GAIN_ONE
        self._flags = 0
        self._arm = 0
        self._stop = 0
        self._applied = (0, 0)
        self._apply_schedule = deque()

        # per-cycle and per-word history for the beam unit
        self._history = 32
        self._enable_history = [0] * self._history
        self._gain_history = [0] * self._history
        self._outputs = [[(0, 0, 0, 0)] * self._history for _ in range(CHANNELS)]

    # REGISTER ACCESS

    def write(self, address, data):
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address == ADDR_CMD:
            self._arm |= data & 0xF
            self._stop |= (data >> 4) & 0xF
        elif address == ADDR_ENABLE:
            self.enable = data & 0xF
        elif address == ADDR_GAIN:
            self.gain = data & 0xFFFF
        elif address == ADDR_FLAGS:
            self._flags &= ~data & FLAG_MASK

    def read(self, address):
        address &= 0xFC
        if address == ADDR_ID:
            return ID_BASE + self.frac_bits
        if address == ADDR_ENABLE:
            return self.enable
        if address == ADDR_GAIN:
            return self.gain
        if address == ADDR_APPLIED:
            enables, gain = self._applied_in(self.cycle)
            return enables | gain << 16
        if address == ADDR_FLAGS:
            return self._flags
        if address == ADDR_STATE:
            value = 0
            for c in range(CHANNELS):
                value |= (self.channels[c].state | len(self.queues[c]) << 2) << 8 * c
            return value
        return 0

    def push(self, channel, segment):
        queue = self.queues[channel]
        if len(queue) >= QUEUE_DEPTH or self.channels[channel].state == UNDERRUN:
            self._flags |= 1 << (6 * channel + FLAG_DROP)
            return True
        queue.append((segment, self.cycle))
        return False

    # OBSERVATION

    def delay(self, channel):
        return split_delay(self._ahead[channel][0], self.frac_bits)

    def state(self, channel):
        return self.channels[channel].state

    def occupancy(self, channel):
        return len(self.queues[channel])

    def flags(self):
        return self._flags

    # ONE CORE CYCLE

    def _applied_in(self, cycle):
        applied = self._applied
        for when, values in self._apply_schedule:
            if when <= cycle:
                applied = values
        return applied

    def _tap(self, channel, position):
        # positions below 0 lie beyond the written count since the reset
        if position < 0:
            return 0, 0
        index = position & (RING_SAMPLES - 1)
        return self._ring_i[channel][index], self._ring_q[channel][index]

    def _interpolate(self, channel, m):
        """Farrow outputs (I0, Q0, I1, Q1) of word m, in half input LSBs."""
        before, current = self._behind[channel]
        dint, f = split_delay(current, self.frac_bits)
        previous_dint = before >> DELAY_POINT

        # p-1 is held from the previous read only for these advances
        jump = not -2 <= dint - previous_dint <= 1
        if jump:
            self._flags |= 1 << (6 * channel + FLAG_JUMP)

        a = 2 * m - dint
        taps = [self._tap(channel, a + 2 - k) for k in range(5)]
        if jump:
            taps[4] = (0, 0)
        frac_bits = self.frac_bits
        result = []
        for phase in (0, 1):
            window = taps[1 - phase:5 - phase]
            for part in (0, 1):
                y = [tap[part] for tap in window]
                result.append(farrow(y[0], y[1], y[2], y[3], f, frac_bits))
        return result[0], result[1], result[2], result[3]

    def step(self, words, valids, epoch=False):
        n = self.cycle
        slot = n % self._history

        # INPUT AND RING WRITE
        for c in range(CHANNELS):
            if valids[c]:
                i0, q0, i1, q1 = split_word(words[c])
            else:
                i0 = q0 = i1 = q1 = 0
                self._flags |= 1 << (6 * c + FLAG_UNDERFLOW)
            index = (2 * n) & (RING_SAMPLES - 1)
            self._ring_i[c][index], self._ring_q[c][index] = i0, q0
            self._ring_i[c][index + 1], self._ring_q[c][index + 1] = i1, q1

        # WINDOW AND FARROW, one word behind the write
        for c in range(CHANNELS):
            if n >= 1:
                self._outputs[c][(n - 1) % self._history] = self._interpolate(c, n - 1)
            self._behind[c].popleft()
            self._behind[c].append(self._ahead[c].popleft())

        # APPLIED REGISTERS
        while self._apply_schedule and self._apply_schedule[0][0] <= n:
            self._applied = self._apply_schedule.popleft()[1]
        self._enable_history[slot] = self._applied[0]
        self._gain_history[slot] = self._applied[1]

        # BEAM UNIT
        beam_valid, beam_data = self._beam(n - LATENCY)

        # SEGMENT HAND-OVER
        # A queued segment reaches the partition 16 clocks after its push or after the register
        # was emptied, whichever is later. That is the RTL's longest hand-over time.
        for c in range(CHANNELS):
            channel = self.channels[c]
            queue = self.queues[c]
            if channel.next_segment is None and queue:
                segment, pushed = queue[0]
                if max(pushed, channel.emptied_cycle) + HANDOVER_DELAY <= n:
                    queue.popleft()
                    channel.next_segment = segment

        # TRAJECTORY
        # The trajectory runs 16 words ahead, so the commands, start pulse and hand-over of
        # cycle n act on word n + 16 and a boundary is decided 16 cycles before its word.
        for c in range(CHANNELS):
            channel = self.channels[c]
            flush = channel.next_word(n, self._arm >> c & 1, self._stop >> c & 1, epoch)
            if flush:
                self.queues[c].clear()
            self._flags |= channel.events << 6 * c
            channel.events = 0
            self._ahead[c].append(channel.delay)
        self._arm = self._stop = 0

        # TIME BASE
        if epoch:
            self._apply_schedule.append((n + APPLY_OFFSET, (self.enable, self.gain)))

        self.cycle += 1
        return beam_valid, beam_data

    def _beam(self, m):
        if m < 0:
            return False, 0
        counted = []
        for c in range(CHANNELS):
            if all(self._enable_history[(m + j) % self._history] >> c & 1
                   for j in range(MASK_FIRST, MASK_LAST + 1)):
                counted.append(c)
        if not counted:
            return False, 0
        gain = self._gain_history[(m + GAIN_OFFSET) % self._history]
        slot = m % self._history
        parts = []
        for part in range(4):
            total = sum(self._outputs[c][slot][part] for c in counted)
            parts.append(beam_component(total, gain))
        return True, word(sample(parts[0], parts[1]), sample(parts[2], parts[3]))


# CONTROL RING FRAMES

def ring_frame(hop, read, address, data=0):
    data &= 0xFFFFFFFF
    return [hop & 0xFF, 1 if read else 0, address & 0xFF,
            data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, (data >> 24) & 0xFF, 0]


def ring_reply(frame, status, data=None):
    reply = [(frame[0] - 1) & 0xFF] + list(frame[1:8])
    if frame[1] & 1:
        value = 0 if data is None else data & 0xFFFFFFFF
        reply[3:7] = [(value >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    reply[7] = status & (RING_ACK | RING_ERR | RING_DROP)
    return reply

"""Tavira-TR reference model"""

import math
from collections import Counter
from dataclasses import dataclass

import numpy as np

import farrow_design

TONES = 2048
MASK32 = (1 << 32) - 1
COEFFICIENT_UNITY = 0x2000

# register reset values
RESET_KP = 4
RESET_KI = 14
RESET_STEP = 6
RESET_ENABLE = 1

# configuration opcodes
OP_NOP = 0x0
OP_TABLE = 0x1
OP_GAINS = 0x2
OP_STEP = 0x3
OP_READ = 0x4
OP_LOOP = 0x5

# status word kinds
KIND_HEADER = 0x1
KIND_LOST = 0x2
KIND_AVERAGE = 0x4

# flags of status word 3
RATE_CLIPPED_BIT = 8

# solve minimums
WEIGHT_MINIMUM = 4
DENOMINATOR_MINIMUM = 1 << 16

ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3]

ROT_COS = [round(16384 * math.cos(2 * math.pi * q / 1024)) for q in range(1024)]
ROT_SIN = [round(16384 * math.sin(2 * math.pi * q / 1024)) for q in range(1024)]


def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_signed(value, shift):
    return rnd(value, shift) if shift > 0 else value << -shift


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def pack_pair(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def unpack_pair(word):
    return (signed(word >> 16, 16), signed(word, 16))


@dataclass(frozen=True)
class ToneWord:
    config: int
    last: int
    index: int
    data: int

    def pack(self):
        return (self.config << 45) | (self.last << 44) | (self.index << 32) | (self.data & MASK32)


@dataclass(frozen=True)
class DmWord:
    status: int
    last: int
    bits: int
    index: int
    data: int

    def pack(self):
        return ((self.status << 48) | (self.last << 47) | (self.bits << 43)
                | (self.index << 32) | (self.data & MASK32))


def tone_word(index, pair, last=0):
    return ToneWord(0, last, index, pack_pair(pair))


def config_word(opcode, index=0, field=0, last=0):
    return ToneWord(1, last, index, (opcode << 28) | field)


def slice_axis(value, bits):
    if bits == 0:
        return 0
    level = (value + 32768) >> (16 - bits)
    return (((level << 1) + 1) << (15 - bits)) - 32768


def cordic_phase(z):
    x = z[0] >> 7
    y = z[1] >> 7
    angle = 0

    # fold the left half plane by a quarter turn
    if x < 0 and y >= 0:
        x, y, angle = y, -x, 65536
    elif x < 0 and y < 0:
        x, y, angle = -y, x, -65536

    for step, arctangent in enumerate(ATAN):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + arctangent
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - arctangent
    return angle


@dataclass
class Solve:
    delta: int
    weight_low: int
    denominator_low: int
    valid: int


def solve_slope(weight, sum_k, sum_kk, sum_p, sum_kp):
    denominator = weight * sum_kk - sum_k * sum_k
    numerator = weight * sum_kp - sum_k * sum_p
    assert denominator >= 0
    weight_low = int(weight < WEIGHT_MINIMUM)
    denominator_low = int(denominator < DENOMINATOR_MINIMUM)
    if weight_low or denominator_low:
        # No slope is defined, so the drift is reported as zero.
        return Solve(0, weight_low, denominator_low, 0)

    exponent = denominator.bit_length() - 1
    if exponent >= 15:
        mantissa = denominator >> (exponent - 15)
    else:
        mantissa = denominator << (15 - exponent)
    reciprocal = (1 << 31) // mantissa
    delta = sat(shift_signed(numerator * reciprocal, exponent - 10), 32)
    return Solve(delta, 0, 0, 1)


class TonePath:
    """In-order tone pipeline, slope estimator and loop filter"""

    def __init__(self):
        self.reset()

    def reset(self):
        # tables as the sweep leaves them
        self.coefficient = [(COEFFICIENT_UNITY, 0)] * TONES
        self.bit_load = [0] * TONES
        self.weight = [0] * TONES
        self.average = [0] * TONES

        # registers
        self.kp = RESET_KP
        self.ki = RESET_KI
        self.step = RESET_STEP
        self.enable = RESET_ENABLE
        self.theta = 0
        self.rate = 0
        self.symbol_count = 0
        self.clear_sums()

        self.loads = []
        self.solves = []
        self.rate_clipped = []
        self.updates = []
        self.clipped = Counter()

    def clip(self, name, value, bits):
        limited = sat(value, bits)
        if limited != value:
            self.clipped[name] += 1
        return limited

    def clear_sums(self):
        self.sum_w = 0
        self.sum_k = 0
        self.sum_kk = 0
        self.sum_p = 0
        self.sum_kp = 0

    def accept(self, word):
        if word.config:
            return self.configure(word)
        return self.tone(word.index, unpack_pair(word.data), word.last)

    def configure(self, word):
        opcode = (word.data >> 28) & 0xF
        field = word.data & 0x0FFFFFFF
        if opcode == OP_TABLE:
            self.bit_load[word.index] = field & 0xF
            self.weight[word.index] = (field >> 4) & 0xF
        elif opcode == OP_GAINS:
            self.kp = field & 0x1F
            self.ki = (field >> 8) & 0x1F
        elif opcode == OP_STEP:
            self.step = field & 0xF
        elif opcode == OP_READ:
            data = (KIND_AVERAGE << 28) | self.average[word.index]
            return [DmWord(1, 1, 0, word.index, data)]
        elif opcode == OP_LOOP:
            self.enable = field & 1
        return []

    def equalize(self, index, sample):
        phase = (index * self.theta) & MASK32
        entry = ((phase + (1 << 21)) >> 22) & 1023
        rotation = (ROT_COS[entry], ROT_SIN[entry])
        turned = complex_product(sample, rotation)
        rotated = (self.clip("rotated", rnd(turned[0], 14), 16),
                   self.clip("rotated", rnd(turned[1], 14), 16))
        product = complex_product(self.coefficient[index], rotated)
        equalized = (self.clip("equalized", rnd(product[0], 13), 16),
                     self.clip("equalized", rnd(product[1], 13), 16))
        return rotated, equalized

    def tone(self, index, sample, last):
        rotated, equalized = self.equalize(index, sample)
        bits = self.bit_load[index]
        words = [DmWord(0, last, bits, index, pack_pair(equalized))]
        if bits:
            self.update(index, bits, rotated, equalized)
        if last:
            words += self.solve()
        return words

    def update(self, index, bits, rotated, equalized):
        # slice, error and LMS step
        decision = (slice_axis(equalized[0], (bits + 1) >> 1),
                    slice_axis(equalized[1], bits >> 1))
        error = (decision[0] - equalized[0], decision[1] - equalized[1])
        product = complex_product(error, conjugate(rotated))
        old = self.coefficient[index]
        new = (self.clip("coefficient", old[0] + rnd(product[0], 17 + self.step), 16),
               self.clip("coefficient", old[1] + rnd(product[1], 17 + self.step), 16))
        self.coefficient[index] = new

        # error average
        energy = min(65535, rnd(error[0] * error[0] + error[1] * error[1], 18))
        self.average[index] += (energy - self.average[index]) >> 4

        # least-squares sums
        weight = self.weight[index]
        phase = None
        if weight:
            phase = cordic_phase(complex_product(new, conjugate(old)))
            self.sum_w += weight
            self.sum_k += weight * index
            self.sum_kk += weight * index * index
            self.sum_p += weight * phase
            self.sum_kp += weight * index * phase
        self.updates.append((index, old, new, phase))

    def solve(self):
        result = solve_slope(self.sum_w, self.sum_k, self.sum_kk, self.sum_p, self.sum_kp)
        if result.valid and abs(result.delta) >= (1 << 31) - 1:
            self.clipped["delta"] += 1
        self.clear_sums()
        applied, jump, rate_clipped = self.loop_filter(result)
        self.loads.append((jump, self.rate))
        self.solves.append(result)
        self.rate_clipped.append(rate_clipped)

        # symbol status packet
        header = ((KIND_HEADER << 28) | ((self.symbol_count & 0xFFF) << 16)
                  | (result.denominator_low << 2) | (result.weight_low << 1) | applied)
        self.symbol_count = (self.symbol_count + 1) & 0xFFF
        return [DmWord(1, 0, 0, 0, header),
                DmWord(1, 0, 0, 1, result.delta & MASK32),
                DmWord(1, 0, 0, 2, self.rate & MASK32),
                DmWord(1, 1, 0, 3, (KIND_LOST << 28) | (rate_clipped << RATE_CLIPPED_BIT))]

    def loop_filter(self, result):
        """Correction of one solve: applied, the jump and the rate clipped flag."""
        applied = int(result.valid and self.enable)
        jump = 0
        rate_clipped = 0
        if applied:
            jump = result.delta >> self.kp
            total = self.rate + (result.delta >> self.ki)
            self.rate = self.clip("rate", total, 24)
            rate_clipped = int(self.rate != total)
        self.theta = (self.theta - (jump >> 12)) & MASK32
        return applied, jump, rate_clipped


def tone_path(words, path=None):
    """Demapper words and NCO loads (jump, rate), one load per symbol."""
    path = path if path is not None else TonePath()
    first_load = len(path.loads)
    output = []
    for word in words:
        output += path.accept(word)
    return output, path.loads[first_load:]


def interpolate(windows, mu, table, fraction_bits=farrow_design.FRACTION_BITS):
    """Farrow output for each row of windows (d[0] newest) and its phase mu.

    table holds integers with fraction_bits fraction bits."""
    windows = np.asarray(windows, dtype=np.int64).reshape(-1, len(table[0]))
    mu = np.asarray(mu, dtype=np.int64).reshape(-1)
    taps = windows.shape[1]
    half = taps // 2
    horner = (mu >> 16) - 32768

    branch = []
    for order in range(4):
        sign = 1 if order % 2 == 0 else -1
        accumulator = np.zeros(len(windows), dtype=np.int64)
        for tap in range(half):
            pair = windows[:, tap] + sign * windows[:, taps - 1 - tap]
            accumulator += table[order][tap] * pair
        # products are in steps of 2**-(13 + fraction_bits) of full scale, branches in 2**-15
        branch.append(np.clip(vector_rnd(accumulator, fraction_bits - 2), -(1 << 19), (1 << 19) - 1))

    value = branch[3]
    for order in (2, 1, 0):
        value = np.clip(branch[order] + vector_rnd(value * horner, 15), -(1 << 19), (1 << 19) - 1)
    return np.clip(vector_rnd(value, 1), -(1 << 15), (1 << 15) - 1)


def vector_rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Resampler:
    """Farrow resampler and NCO, one output at a time in order"""

    def __init__(self, taps=6, table=None, fraction_bits=farrow_design.FRACTION_BITS):
        self.taps = taps
        self.table = table if table is not None else farrow_design.coefficients(taps)
        self.fraction_bits = fraction_bits
        if len(self.table[0]) != taps:
            raise ValueError(f"table has {len(self.table[0])} taps, not {taps}")
        self.mu = 0
        self.rate = 0
        self.jump = 0
        self.count = 0
        self.steps = []
        self.jumps = []
        self.flush()

    def flush(self):
        self.line = []
        self.need = self.taps

    def load(self, jump, rate):
        self.jump = sat(self.jump + jump, 32)
        self.rate = rate

    def step(self):
        self.jumps.append(self.jump)
        total = self.mu - self.rate - self.jump
        advance = 1 - (total >> 32)
        self.mu = total & MASK32
        self.jump = 0
        self.need = advance
        self.steps.append(advance)

    def run(self, samples, loads=()):
        """Outputs for samples, with loads (position, jump, rate) applied
        before the output of that position (counted from the start)."""
        pending = sorted(loads, key=lambda load: load[0])
        stream = list(self.line)
        rows = []
        phases = []
        for sample in samples:
            stream.append(signed(sample, 14))
            self.need -= 1
            while self.need == 0:
                while pending and pending[0][0] <= self.count:
                    self.load(*pending.pop(0)[1:])
                rows.append(len(stream))
                phases.append(self.mu)
                self.count += 1
                self.step()
        while pending and pending[0][0] <= self.count:
            self.load(*pending.pop(0)[1:])
        if pending:
            raise ValueError(f"load at output {pending[0][0]} never reached")
        self.line = stream[-self.taps:]

        if not rows:
            return []
        history = np.array(stream, dtype=np.int64)
        ends = np.array(rows, dtype=np.int64)
        offsets = np.arange(self.taps, dtype=np.int64)
        windows = history[ends[:, None] - 1 - offsets[None, :]]
        return [int(value) for value in interpolate(windows, phases, self.table, self.fraction_bits)]


def sample_path(samples, loads=(), taps=6, resampler=None):
    """FFT samples for AFE samples with loads (position, jump, rate)."""
    resampler = resampler if resampler is not None else Resampler(taps)
    return resampler.run(samples, loads)


def segment_path(segments, loads, taps=6, resampler=None):
    """FFT samples per segment, load i applied after segment i."""
    resampler = resampler if resampler is not None else Resampler(taps)
    outputs = []
    for number, segment in enumerate(segments):
        outputs.append(resampler.run(segment))
        if number < len(loads):
            resampler.load(*loads[number])
    return outputs

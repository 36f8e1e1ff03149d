"""Bit-exact model of the FFT engine."""

import math

import numpy as np

POINTS = 2048
STAGES = 11
BUTTERFLIES = 1024
LATENCY = 8
TWIDDLE_ONE = 16384
OCTANT_COS45 = 11585
TRANSFORM_CYCLES = STAGES * BUTTERFLIES + 2 * LATENCY


def parity(value):
    return bin(value).count("1") & 1


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def check_width(fft_w):
    if not 12 <= fft_w <= 16:
        raise ValueError(f"FFT_W must lie in 12..16, not {fft_w}")


# bank map

class BankMap:
    """bank = {parity of the 11 address bits, address bit `special_bit`}.

    The specification's map uses bit 10. Bit 0 gives the faulty map of design
    review finding R1, with the butterfly order mirrored onto bit 0.
    """

    def __init__(self, special_bit=10):
        self.special_bit = special_bit
        self.other_bits = [bit for bit in range(11) if bit != special_bit]

    def bank(self, address):
        return (parity(address) << 1) | ((address >> self.special_bit) & 1)

    def word(self, address):
        # the lowest non-special bit follows from the parity
        word = 0
        for position, bit in enumerate(self.other_bits[1:]):
            word |= ((address >> bit) & 1) << position
        return word

    def spread(self, value, bits):
        address = 0
        for position, bit in enumerate(bits):
            address |= ((value >> position) & 1) << bit
        return address

    def low_address(self, counter, pair_bit):
        """Low address of butterfly `counter` in a stage that pairs on `pair_bit`."""
        if pair_bit == self.special_bit:
            # diagonal stage: counter bit 3 becomes the parity, so parity(a) = c[3]
            value = (counter & ~8) | (parity(counter & 0x3FF) << 3)
            return self.spread(value, self.other_bits)
        row = (counter >> 3) & 1
        rest = (counter & 7) | ((counter >> 4) << 3)
        bits = [bit for bit in self.other_bits if bit != pair_bit]
        return self.spread(rest, bits) | (row << self.special_bit)


BANK_MAP = BankMap(10)


def pair_bit(stage, inverse):
    return stage if inverse else 10 - stage


def stage_order(stage, inverse, bank_map=BANK_MAP):
    """Low addresses of one stage's butterflies, in the order they are read."""
    bit = pair_bit(stage, inverse)
    return [bank_map.low_address(counter, bit) for counter in range(BUTTERFLIES)]


def stage_starts(inverse, wait=LATENCY):
    """First read cycle of each stage, counted from the transform's first read.

    The one wait sits between the stage that pairs on bit 10 and its neighbour.
    """
    starts = []
    cycle = 0
    for stage in range(STAGES):
        if inverse and stage == 10:
            cycle += wait
        starts.append(cycle)
        cycle += BUTTERFLIES
        if not inverse and stage == 0:
            cycle += wait
    return starts


def twiddle_index(low, stage, inverse):
    bit = pair_bit(stage, inverse)
    return (low & ((1 << bit) - 1)) << (10 - bit)


# twiddles

def twiddle_table():
    """The 256 table entries (cos, sin) in Q2.14, as the host loads them."""
    table = []
    for m in range(256):
        angle = 2 * math.pi * m / POINTS
        table.append((math.floor(math.cos(angle) * TWIDDLE_ONE + 0.5),
                      math.floor(math.sin(angle) * TWIDDLE_ONE + 0.5)))
    return table


def twiddle_word(cos_value, sin_value):
    return ((cos_value & 0xFFFF) << 16) | (sin_value & 0xFFFF)


def twiddle_from_word(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed16(word >> 16), signed16(word & 0xFFFF)


def octant(k, table):
    """cos and sin of 2*pi*k/2048 for k = 0..1023 from the 256-entry table."""
    if k < 256:
        return table[k][0], table[k][1]
    if k == 256:
        return OCTANT_COS45, OCTANT_COS45
    if k < 512:
        m = 512 - k
        return table[m][1], table[m][0]
    if k < 768:
        m = k - 512
        return -table[m][1], table[m][0]
    if k == 768:
        return -OCTANT_COS45, OCTANT_COS45
    m = 1024 - k
    return -table[m][0], table[m][1]


# arithmetic

def cmul(x_re, x_im, w_re, w_im):
    return ((x_re * w_re - x_im * w_im + 8192) >> 14,
            (x_re * w_im + x_im * w_re + 8192) >> 14)


def rsh_array(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def saturate_array(values, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    clamped = np.clip(values, low, high)
    return clamped, bool(np.any(clamped != values))


class StageTables:
    """Butterfly order and twiddles of every stage, for one direction."""

    def __init__(self, inverse, table, bank_map=BANK_MAP):
        cos_all = np.zeros(BUTTERFLIES, dtype=np.int64)
        sin_all = np.zeros(BUTTERFLIES, dtype=np.int64)
        for k in range(BUTTERFLIES):
            cos_all[k], sin_all[k] = octant(k, table)
        self.low = []
        self.high = []
        self.cos = []
        self.sin = []
        for stage in range(STAGES):
            low = np.array(stage_order(stage, inverse, bank_map), dtype=np.int64)
            span = 1 << pair_bit(stage, inverse)
            k = np.array([twiddle_index(a, stage, inverse) for a in low], dtype=np.int64)
            self.low.append(low)
            self.high.append(low + span)
            self.cos.append(cos_all[k])
            self.sin.append(sin_all[k])


_tables_cache = {}


def stage_tables(inverse, table):
    key = (inverse, tuple(table))
    if key not in _tables_cache:
        _tables_cache[key] = StageTables(inverse, table)
    return _tables_cache[key]


class TransformResult:
    def __init__(self, re, im, stream, overflow):
        self.re = re
        self.im = im
        self.stream = stream
        self.overflow = overflow


def transform(re, im, inverse, scale, fft_w, table, stream=False, trace=None):
    """One transform of the 2048 bank words (indexed by address).

    Returns the bank contents afterwards, the fo_ stream (fo_index, lane 0,
    lane 1 in butterfly order, each lane a (re, im) pair) when `stream` is
    set, and the overflow flag of this transform. A `trace` list receives the
    largest magnitude of each stage's results before saturation.
    """
    check_width(fft_w)
    tables = stage_tables(inverse, table)
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    overflow = False
    stream_words = None

    for stage in range(STAGES):
        low = tables.low[stage]
        high = tables.high[stage]
        cos_w = tables.cos[stage]
        sin_w = tables.sin[stage]
        a_re, a_im = re[low], im[low]
        b_re, b_im = re[high], im[high]

        if inverse:
            t_re, t_im = cmul(b_re, b_im, cos_w, sin_w)
            out0_re, out0_im = a_re + t_re, a_im + t_im
            out1_re, out1_im = a_re - t_re, a_im - t_im
        else:
            out0_re, out0_im = a_re + b_re, a_im + b_im
            out1_re, out1_im = cmul(a_re - b_re, a_im - b_im, cos_w, -sin_w)

        shift = (scale >> stage) & 1
        if trace is not None:
            trace.append(max(int(np.max(np.abs(rsh_array(values, shift))))
                             for values in (out0_re, out0_im, out1_re, out1_im)))
        results = []
        for values in (out0_re, out0_im, out1_re, out1_im):
            clamped, saturated = saturate_array(rsh_array(values, shift), fft_w)
            overflow |= saturated
            results.append(clamped)
        out0_re, out0_im, out1_re, out1_im = results

        if stream and stage == STAGES - 1:
            index = (low & 0x3FF) if inverse else (low >> 1)
            stream_words = list(zip(index.tolist(),
                                    zip(out0_re.tolist(), out0_im.tolist()),
                                    zip(out1_re.tolist(), out1_im.tolist())))
            break

        re[low], im[low] = out0_re, out0_im
        re[high], im[high] = out1_re, out1_im

    return TransformResult(re, im, stream_words, overflow)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


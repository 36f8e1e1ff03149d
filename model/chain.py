"""Bit-exact model of the acquisition chain, from capture words to the result file."""

import numpy as np

import fft

SAMPLE_RATE = 4.092e6
SAMPLES_PER_MS = 4092
CAPTURE_SAMPLES = 16384
SATELLITES = 8
ASSIST_WORDS = 6
RESULT_WORDS = 5
LIST_LENGTH = 6

STATUS_FFT_OVF = 1 << 10
STATUS_COH_SAT = 1 << 11
STATUS_CODE_SAT = 1 << 12

RESET_SCALE_FWD = 0x000
RESET_SCALE_INV = 0x7E0
RESET_SCALE_CODE = 0x007

RESAMPLE_CYCLES = fft.BUTTERFLIES
MIDDLE_PASS_CYCLES = fft.POINTS
LAST_PASS_CYCLES = fft.BUTTERFLIES


# capture

SAMPLE_VALUE = {0: 1, 1: 3, 2: -1, 3: -3}
OFFSET_BINARY_VALUE = {0: -3, 1: -1, 2: 1, 3: 3}


def capture_words(cap_ms):
    return (cap_ms * SAMPLES_PER_MS + 7) // 8


def pack_samples(samples):
    """Capture words from 4-bit samples {I1, I0, Q1, Q0}, sample 0 in bits [3:0]."""
    if len(samples) % 8:
        raise ValueError("a capture holds whole words of 8 samples")
    words = []
    for first in range(0, len(samples), 8):
        word = 0
        for position in range(8):
            word |= (samples[first + position] & 0xF) << (4 * position)
        words.append(word)
    return words


def unpack_words(words):
    return [(word >> (4 * position)) & 0xF for word in words for position in range(8)]


def sample_iq(nibble, fe_format=0):
    """I and Q of a capture sample, decoded as CONFIG.FE_FORMAT says.

    The second-source front-end (FE_FORMAT 1) is offset binary and has its I
    on the pins where the present one puts Q, so its I is in bits [1:0].
    """
    if fe_format:
        return OFFSET_BINARY_VALUE[nibble & 3], OFFSET_BINARY_VALUE[(nibble >> 2) & 3]
    return SAMPLE_VALUE[(nibble >> 2) & 3], SAMPLE_VALUE[nibble & 3]


def capture_address(sample_index):
    """Memory (0 for CAP0, 1 for CAP1) and address of a capture sample."""
    word = sample_index >> 3
    return word >> 10, word & 0x3FF


# resampler

WIPE = [(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def resample(samples, written, n_ms, step, start, freq0, rate, fe_format=0):
    """Points of one bin, 2048 per millisecond, as (re, im) arrays.

    `freq0` is the bin's carrier frequency word (F0 + b*DF), `rate` the
    assistance word W4, `fe_format` the CONFIG bit that decodes the raw
    samples. A read outside the written part of the capture raises, because
    the memories hold stale data there.
    """
    if not 1 << 24 <= step < 2 << 24:
        raise ValueError(f"STEP {step:#x} outside 1.0 to 2.0")
    points = n_ms * fft.POINTS
    re = np.zeros(points, dtype=np.int64)
    im = np.zeros(points, dtype=np.int64)
    position = start << 24
    phase = 0
    freq = (freq0 & 0xFFFFFFFF) << 16
    rate48 = signed(rate, 32) & ((1 << 48) - 1)

    for point in range(points):
        following = (position + step) & ((1 << 38) - 1)
        first = position >> 24
        count = ((following >> 24) - first) & (CAPTURE_SAMPLES - 1)
        cos_w, sin_w = WIPE[phase >> 29]
        sum_re = 0
        sum_im = 0
        for offset in range(count):
            index = (first + offset) & (CAPTURE_SAMPLES - 1)
            if index >= written:
                raise ValueError(f"point {point} reads sample {index}, "
                                 f"beyond the {written} captured")
            i_value, q_value = sample_iq(samples[index], fe_format)
            sum_re += i_value * cos_w + q_value * sin_w
            sum_im += q_value * cos_w - i_value * sin_w
        re[point] = sum_re
        im[point] = sum_im
        position = following
        phase = (phase + (freq >> 16)) & 0xFFFFFFFF
        freq = (freq + rate48) & ((1 << 48) - 1)
    return re, im


# code unit

# G2 phase selection (two taps) per PRN, from the GPS interface specification,
# Navstar GPS Space Segment/Navigation User Interfaces, section 3.2.1.3 and its
# table of code phase assignments.
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}


def gold_code(prn):
    """The 1023 chips (0 or 1) of a C/A code, both registers starting all ones."""
    tap1, tap2 = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[tap1 - 1] ^ g2[tap2 - 1])
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return chips


def code_points(prn, fft_w):
    chips = gold_code(prn)
    amplitude = 1 << (fft_w - 6)
    return [-amplitude if chips[point * 1023 // fft.POINTS] else amplitude
            for point in range(fft.POINTS)]


def conjugate_quantize(x_re, x_im, fft_w):
    """CODE entry of one bin: 8+8 bits, conjugated, and its saturation flag."""
    shift = fft_w - 8
    re = fft.saturate(fft.rsh(x_re, shift), 8)
    im = fft.saturate(fft.rsh(x_im, shift), 8)
    negated = fft.saturate(-im, 8)
    saturated = (re != fft.rsh(x_re, shift) or im != fft.rsh(x_im, shift)
                 or negated != -im)
    return re, negated, saturated


def code_transform(prn, scale, fft_w, table):
    """CODE0 and CODE1 contents (1024 (re, im) each) and the flags of one PRN."""
    values = code_points(prn, fft_w)
    result = fft.transform(values, [0] * fft.POINTS, False, scale, fft_w, table,
                           stream=True)
    code = [[None] * fft.BUTTERFLIES, [None] * fft.BUTTERFLIES]
    code_sat = False
    for index, lane0, lane1 in result.stream:
        for lane, value in enumerate((lane0, lane1)):
            re, im, saturated = conjugate_quantize(value[0], value[1], fft_w)
            code[lane][index] = (re, im)
            code_sat |= saturated
    return code, result.overflow, code_sat


# product unit

def saturate16(values):
    return fft.saturate_array(values, 16)


def product(x_re, x_im, c_re, c_im, fft_w):
    p_re = x_re * c_re - x_im * c_im
    p_im = x_re * c_im + x_im * c_re
    shift = fft_w - 8
    out_re, sat_re = saturate16(fft.rsh_array(p_re, shift))
    out_im, sat_im = saturate16(fft.rsh_array(p_im, shift))
    return out_re, out_im, sat_re or sat_im


def to_fft(values, fft_w):
    return fft.saturate_array(fft.rsh_array(values, 16 - fft_w), fft_w)


def by_storage(values):
    """Bank words to storage order: lane 0 holds word 2j, lane 1 word 2j+1."""
    return values[0::2], values[1::2]


def from_storage(lane0, lane1):
    values = np.empty(2 * len(lane0), dtype=np.int64)
    values[0::2] = lane0
    values[1::2] = lane1
    return values


def stream_to_words(stream):
    """Forward fo_ stream to bank-word arrays (word 2j on lane 0, 2j+1 on lane 1)."""
    re = np.zeros(fft.POINTS, dtype=np.int64)
    im = np.zeros(fft.POINTS, dtype=np.int64)
    for index, lane0, lane1 in stream:
        re[2 * index], im[2 * index] = lane0
        re[2 * index + 1], im[2 * index + 1] = lane1
    return re, im


# peak and noise search

def circular_distance(first, second):
    distance = abs(first - second)
    return min(distance, fft.POINTS - distance)


class SearchResult:
    def __init__(self, peak_index, peak_power, second_index, second_power, noise):
        self.peak_index = peak_index
        self.peak_power = peak_power
        self.second_index = second_index
        self.second_power = second_power
        self.noise = noise


def search(stream):
    """Peak, second peak and noise from the inverse transform's fo_ stream."""
    largest = []
    total = 0
    for index, lane0, lane1 in stream:
        for point, (re, im) in ((index, lane0), (index + 1024, lane1)):
            power = re * re + im * im
            total += power
            place = next((position for position, entry in enumerate(largest)
                          if entry[0] < power), len(largest))
            if place < LIST_LENGTH:
                largest.insert(place, (power, point))
                del largest[LIST_LENGTH:]
    peak_power, peak_index = largest[0]
    second_power, second_index = next(entry for entry in largest
                                      if circular_distance(entry[1], peak_index) > 2)
    return SearchResult(peak_index, peak_power, second_index, second_power, total >> 11)


# one bin

class Flags:
    def __init__(self):
        self.fft_ovf = False
        self.coh_sat = False
        self.code_sat = False

    def merge(self, other):
        self.fft_ovf |= other.fft_ovf
        self.coh_sat |= other.coh_sat
        self.code_sat |= other.code_sat

    def status(self):
        return ((STATUS_FFT_OVF if self.fft_ovf else 0)
                | (STATUS_COH_SAT if self.coh_sat else 0)
                | (STATUS_CODE_SAT if self.code_sat else 0))


def run_bin(points_re, points_im, n_ms, code, settings, table):
    """Forward transforms, product passes, inverse transform and search."""
    fft_w = settings.fft_w
    flags = Flags()
    code_re = [np.array([entry[0] for entry in code[lane]], dtype=np.int64)
               for lane in (0, 1)]
    code_im = [np.array([entry[1] for entry in code[lane]], dtype=np.int64)
               for lane in (0, 1)]
    coh_re = coh_im = None
    bank_re = bank_im = None

    for ms in range(n_ms):
        first = ms * fft.POINTS
        stream = ms == 0 and n_ms >= 2
        forward = fft.transform(points_re[first:first + fft.POINTS],
                                points_im[first:first + fft.POINTS],
                                False, settings.scale_fwd, fft_w, table, stream)
        flags.fft_ovf |= forward.overflow
        if stream:
            x_re, x_im = stream_to_words(forward.stream)
        else:
            x_re, x_im = forward.re, forward.im
        x_lanes_re = by_storage(x_re)
        x_lanes_im = by_storage(x_im)

        sums_re = []
        sums_im = []
        for lane in (0, 1):
            p_re, p_im, saturated = product(x_lanes_re[lane], x_lanes_im[lane],
                                            code_re[lane], code_im[lane], fft_w)
            flags.coh_sat |= saturated
            if ms == 0:
                s_re, s_im = p_re, p_im
            else:
                s_re, sat_re = saturate16(coh_re[lane] + p_re)
                s_im, sat_im = saturate16(coh_im[lane] + p_im)
                flags.coh_sat |= sat_re or sat_im
            sums_re.append(s_re)
            sums_im.append(s_im)

        if ms < n_ms - 1:
            coh_re, coh_im = sums_re, sums_im
            continue

        # Last ms: the sum goes into the banks as the inverse transform's input.
        # A clamp in this narrowing also counts as a COH saturation.
        bank_re, sat_re = to_fft(from_storage(*sums_re), fft_w)
        bank_im, sat_im = to_fft(from_storage(*sums_im), fft_w)
        flags.coh_sat |= sat_re or sat_im

    inverse = fft.transform(bank_re, bank_im, True, settings.scale_inv, fft_w, table,
                            stream=True)
    flags.fft_ovf |= inverse.overflow
    return search(inverse.stream), flags


# register settings

class Settings:
    """Register values latched at START, plus the FFT_W parameter."""

    def __init__(self, config, scale_fwd, scale_inv, scale_code, fft_w=13):
        fft.check_width(fft_w)
        self.config = config
        self.cap_ms = (config & 3) + 1
        self.coh_ms = ((config >> 2) & 3) + 1
        self.nbins = ((config >> 4) & 7) + 1
        self.fe_format = (config >> 16) & 1
        self.scale_fwd = scale_fwd & 0x7FF
        self.scale_inv = scale_inv & 0x7FF
        self.scale_code = scale_code & 0x7FF
        self.fft_w = fft_w


def make_config(cap_ms, coh_ms, nbins, fe_format=0):
    return (cap_ms - 1) | ((coh_ms - 1) << 2) | ((nbins - 1) << 4) | (fe_format << 16)


class Assistance:
    def __init__(self, words):
        self.prn = (words[0] & 0x1F) + 1
        self.enabled = bool(words[0] >> 7 & 1)
        self.step = words[1] & 0x1FFFFFF
        self.freq0 = words[2] & 0xFFFFFFFF
        self.delta = words[3] & 0xFFFFFFFF
        self.rate = words[4] & 0xFFFFFFFF
        self.start = words[5] & 0x3FFF

    def bin_frequency(self, bin_index):
        return (self.freq0 + bin_index * self.delta) & 0xFFFFFFFF


# whole search

def result_words(best, best_bin, flags, valid, bins_searched):
    return [
        (int(valid) << 31) | (int(flags.fft_ovf) << 30) | (int(flags.coh_sat) << 29)
        | (int(flags.code_sat) << 28) | (best_bin << 24) | best.peak_index,
        best.peak_power,
        best.second_power,
        best.noise,
        (best.second_index << 16) | bins_searched,
    ]


def run_search(settings, twiddle_words, assist_words, samples):
    """Result file (8 x 5 words) and sticky flags of one search.

    `samples` are the capture's 4-bit samples from sample 0, `assist_words`
    the 48 assistance words (satellite s word w at 6s+w), `twiddle_words`
    the 256 TWID words.
    """
    table = [fft.twiddle_from_word(word) for word in twiddle_words]
    if settings.coh_ms > settings.cap_ms:
        return {"start_refused": True}
    written = capture_words(settings.cap_ms) * 8
    if len(samples) < written:
        raise ValueError(f"{len(samples)} samples given, the capture holds {written}")

    results = [0] * (SATELLITES * RESULT_WORDS)
    status = Flags()
    satellites = []
    for satellite in range(SATELLITES):
        assist = Assistance(assist_words[ASSIST_WORDS * satellite:
                                         ASSIST_WORDS * (satellite + 1)])
        if not assist.enabled:
            satellites.append(None)
            continue
        flags = Flags()
        code, code_ovf, code_sat = code_transform(assist.prn, settings.scale_code,
                                                  settings.fft_w, table)
        flags.fft_ovf |= code_ovf
        flags.code_sat |= code_sat

        best = None
        best_bin = 0
        bins = []
        for bin_index in range(settings.nbins):
            points_re, points_im = resample(samples, written, settings.coh_ms,
                                            assist.step, assist.start,
                                            assist.bin_frequency(bin_index), assist.rate,
                                            settings.fe_format)
            found, bin_flags = run_bin(points_re, points_im, settings.coh_ms, code,
                                       settings, table)
            flags.merge(bin_flags)
            bins.append(found)
            if best is None or found.peak_power > best.peak_power:
                best = found
                best_bin = bin_index
        words = result_words(best, best_bin, flags, True, settings.nbins)
        results[RESULT_WORDS * satellite:RESULT_WORDS * (satellite + 1)] = words
        status.merge(flags)
        satellites.append({"prn": assist.prn, "bins": bins, "best_bin": best_bin,
                           "flags": flags})
    return {"start_refused": False, "results": results, "status": status.status(),
            "flags": status, "satellites": satellites}


# cycle budget

def code_cycles():
    """Load, then the forward transform with CODE stored in its last stage."""
    return RESAMPLE_CYCLES + fft.TRANSFORM_CYCLES


def bin_cycles(n_ms):
    """One bin without the fill between passes.

    Every ms is resampled and transformed, the middle ones add a product pass
    at one bin per cycle, and the last ms's product pass (2 bins per cycle) and
    the inverse transform with its search close the bin. The first ms's product
    runs inside its transform, so a 1 ms bin has only the last pass.
    """
    passes = n_ms * (RESAMPLE_CYCLES + fft.TRANSFORM_CYCLES)
    passes += max(n_ms - 2, 0) * MIDDLE_PASS_CYCLES
    return passes + LAST_PASS_CYCLES + fft.TRANSFORM_CYCLES


def search_cycles(satellites, nbins, n_ms):
    return satellites * (code_cycles() + nbins * bin_cycles(n_ms))

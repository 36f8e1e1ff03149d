"""Synthetic front-end captures and the assistance that goes with them."""

import math

import numpy as np

import chain
import fft

L1_HZ = 1575.42e6
CHIP_RATE = 1.023e6
CODE_LENGTH = 1023
NOMINAL_STEP = chain.SAMPLES_PER_MS / fft.POINTS


class Satellite:
    """One signal: PRN, code phase in points at sample `start`, carrier and level.

    `code_doppler` is the relative code rate offset; left as None it follows the
    carrier Doppler (doppler / 1575.42 MHz). The carrier frequency is
    `doppler` at sample `start` and changes by `doppler_rate` Hz per second.
    """

    def __init__(self, prn, code_phase, doppler, cn0_dbhz=45.0, doppler_rate=0.0,
                 code_doppler=None, carrier_phase=0.0):
        self.prn = prn
        self.code_phase = code_phase
        self.doppler = doppler
        self.doppler_rate = doppler_rate
        self.code_doppler = doppler / L1_HZ if code_doppler is None else code_doppler
        self.cn0_dbhz = cn0_dbhz
        self.carrier_phase = carrier_phase

    def step(self):
        """Samples per point for this satellite's code rate."""
        return NOMINAL_STEP / (1.0 + self.code_doppler)


def amplitude(cn0_dbhz, noise_sigma):
    """Complex carrier amplitude for a C/N0 against complex noise of sigma per component."""
    return math.sqrt(10 ** (cn0_dbhz / 10) * 2 * noise_sigma ** 2 / chain.SAMPLE_RATE)


def baseband(satellites, count, start, noise_sigma, rng):
    time = np.arange(count) / chain.SAMPLE_RATE
    start_time = start / chain.SAMPLE_RATE
    signal = noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    for satellite in satellites:
        chips = np.array(chain.gold_code(satellite.prn))
        values = 1.0 - 2.0 * chips
        epoch = start + satellite.code_phase * satellite.step()
        chip_rate = CHIP_RATE * (1.0 + satellite.code_doppler)
        chip_position = (np.arange(count) - epoch) / chain.SAMPLE_RATE * chip_rate
        code = values[np.floor(chip_position).astype(np.int64) % CODE_LENGTH]
        since = time - start_time
        phase = 2 * math.pi * (satellite.doppler * since
                               + 0.5 * satellite.doppler_rate * since ** 2)
        level = amplitude(satellite.cn0_dbhz, noise_sigma)
        signal += level * code * np.exp(1j * (phase + satellite.carrier_phase))
    return signal


def quantize(values, threshold):
    """2-bit sign and magnitude: 00 +1, 01 +3, 10 -1, 11 -3."""
    sign = (values < 0).astype(np.int64)
    magnitude = (np.abs(values) >= threshold).astype(np.int64)
    return (sign << 1) | magnitude


def make_samples(satellites, cap_ms, start=0, noise_sigma=1.0, threshold=1.0, seed=1):
    """The capture's samples as nibbles {I1, I0, Q1, Q0}, sample 0 first."""
    rng = np.random.default_rng(seed)
    count = chain.capture_words(cap_ms) * 8
    signal = baseband(satellites, count, start, noise_sigma, rng)
    nibbles = (quantize(signal.real, threshold * noise_sigma) << 2) | quantize(
        signal.imag, threshold * noise_sigma)
    return nibbles.tolist()


SIGN_MAGNITUDE_CODE = {value: code for code, value in chain.SAMPLE_VALUE.items()}
OFFSET_BINARY_CODE = {value: code for code, value in chain.OFFSET_BINARY_VALUE.items()}


def second_source(nibbles):
    """The same samples as the second-source front-end puts them on the pins.

    Each value is coded offset binary, and its I goes to the FE_Q pins and
    its Q to the FE_I pins, so the capture holds {Q1, Q0, I1, I0}.
    """
    coded = []
    for nibble in nibbles:
        i_value, q_value = chain.sample_iq(nibble)
        coded.append((OFFSET_BINARY_CODE[q_value] << 2) | OFFSET_BINARY_CODE[i_value])
    return coded


def square_wave(count, cycles, inverted_from=None, period=chain.SAMPLES_PER_MS):
    """I and Q both carry a +-1 square wave of `cycles` per `period` samples, as nibbles.

    The wave is +1 over the half cycle centred on phase 0, so it is the sign
    of a cosine. From sample `inverted_from` on it is negated.
    """
    samples = []
    for sample in range(count):
        phase = (cycles * sample + period // 4) % period
        negative = phase >= period // 2
        if inverted_from is not None and sample >= inverted_from:
            negative = not negative
        value = 2 if negative else 0
        samples.append((value << 2) | value)
    return samples


# assistance

def step_word(step):
    return int(round(step * (1 << 24)))


def frequency_word(doppler, step):
    """Carrier cycles per point, times 2^32, as a 32-bit word."""
    return int(round(doppler * step / chain.SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def rate_word(doppler_rate, step):
    point_time = step / chain.SAMPLE_RATE
    return int(round(doppler_rate * point_time ** 2 * 2 ** 48)) & 0xFFFFFFFF


def assist_words(prn, step, first_doppler, bin_spacing, doppler_rate=0.0, start=0,
                 enabled=True):
    """W0 to W5 of one satellite: bins at first_doppler + b * bin_spacing."""
    return [
        ((prn - 1) & 0x1F) | (0x80 if enabled else 0),
        step_word(step),
        frequency_word(first_doppler, step),
        frequency_word(bin_spacing, step),
        rate_word(doppler_rate, step),
        start & 0x3FFF,
    ]


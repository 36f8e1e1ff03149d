import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import fft  # noqa: E402

TABLE = fft.twiddle_table()
BITREV = [fft.bitrev(address, 11) for address in range(fft.POINTS)]


def random_points(seed, sigma):
    rng = np.random.default_rng(seed)
    re = np.round(rng.normal(0, sigma, fft.POINTS)).astype(np.int64)
    im = np.round(rng.normal(0, sigma, fft.POINTS)).astype(np.int64)
    return re, im


class OctantTest(unittest.TestCase):
    def test_every_twiddle_within_half_lsb(self):
        for k in range(fft.BUTTERFLIES):
            cos_value, sin_value = fft.octant(k, TABLE)
            angle = 2 * math.pi * k / fft.POINTS
            self.assertLessEqual(abs(cos_value - math.cos(angle) * 16384), 0.5, k)
            self.assertLessEqual(abs(sin_value - math.sin(angle) * 16384), 0.5, k)

    def test_table_word_round_trip(self):
        for entry in TABLE:
            self.assertEqual(fft.twiddle_from_word(fft.twiddle_word(*entry)), entry)
        self.assertEqual(fft.twiddle_word(*TABLE[0]), 0x40000000)


class OrderTest(unittest.TestCase):
    def test_each_stage_pairs_every_word_once(self):
        for inverse in (False, True):
            for stage in range(fft.STAGES):
                order = fft.stage_order(stage, inverse)
                span = 1 << fft.pair_bit(stage, inverse)
                self.assertEqual(sorted(order + [a + span for a in order]),
                                 list(range(fft.POINTS)))
                self.assertTrue(all(a & span == 0 for a in order))

    def test_transform_length(self):
        for inverse in (False, True):
            starts = fft.stage_starts(inverse)
            self.assertEqual(starts[-1] + fft.BUTTERFLIES - 1 + fft.LATENCY + 1,
                             fft.TRANSFORM_CYCLES)
        self.assertEqual(fft.TRANSFORM_CYCLES, 11280)


class ArithmeticTest(unittest.TestCase):
    # Unscaled rounding noise grows through the later stages, about 0.4 LSB
    # per stage times sqrt(2) per stage that follows, so we allow 1% RMS.
    def test_forward_matches_numpy_without_scaling(self):
        re, im = random_points(1, 100)
        result = fft.transform(re, im, False, 0, 16, TABLE)
        self.assertFalse(result.overflow)
        got = (result.re + 1j * result.im)[BITREV]
        expected = np.fft.fft(re + 1j * im)
        error = np.sqrt(np.mean(np.abs(got - expected) ** 2))
        level = np.sqrt(np.mean(np.abs(expected) ** 2))
        self.assertLess(error / level, 0.01)
        self.assertLess(np.max(np.abs(got - expected)), 64)

    def test_inverse_matches_numpy_without_scaling(self):
        re, im = random_points(2, 100)
        result = fft.transform(re[BITREV], im[BITREV], True, 0, 16, TABLE)
        self.assertFalse(result.overflow)
        got = result.re + 1j * result.im
        expected = np.fft.ifft(re + 1j * im) * fft.POINTS
        error = np.sqrt(np.mean(np.abs(got - expected) ** 2))
        level = np.sqrt(np.mean(np.abs(expected) ** 2))
        self.assertLess(error / level, 0.01)

    # Round-half-up leaves about +0.5 LSB per component in every bin.
    def test_fully_scaled_forward_within_rounding(self):
        re, im = random_points(3, 3000)
        result = fft.transform(re, im, False, 0x7FF, 14, TABLE)
        got = (result.re + 1j * result.im)[BITREV]
        error = got - np.fft.fft(re + 1j * im) / fft.POINTS
        self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)), 1.5)
        self.assertLess(np.max(np.abs(error)), 5.0)
        self.assertAlmostEqual(np.mean(error.real), 0.5, delta=0.1)

    def test_overflow_flag(self):
        re = np.full(fft.POINTS, 100, dtype=np.int64)
        im = np.zeros(fft.POINTS, dtype=np.int64)
        self.assertTrue(fft.transform(re, im, False, 0, 13, TABLE).overflow)
        self.assertFalse(fft.transform(re, im, False, 0x7FF, 13, TABLE).overflow)
        result = fft.transform(re, im, False, 0x7FF, 13, TABLE)
        self.assertEqual(result.re[0], 100)

    def test_saturation_clamps_to_width(self):
        re = np.full(fft.POINTS, 4095, dtype=np.int64)
        im = np.full(fft.POINTS, -4096, dtype=np.int64)
        result = fft.transform(re, im, False, 0, 13, TABLE)
        self.assertEqual(result.re[0], 4095)
        self.assertEqual(result.im[0], -4096)

    def test_stream_carries_the_last_stage(self):
        re, im = random_points(4, 40)
        for inverse in (False, True):
            written = fft.transform(re, im, inverse, 0x003, 13, TABLE)
            streamed = fft.transform(re, im, inverse, 0x003, 13, TABLE, stream=True)
            self.assertEqual(len(streamed.stream), fft.BUTTERFLIES)
            for index, lane0, lane1 in streamed.stream:
                low, high = (index, index + 1024) if inverse else (2 * index, 2 * index + 1)
                self.assertEqual(lane0, (written.re[low], written.im[low]))
                self.assertEqual(lane1, (written.re[high], written.im[high]))

    def test_rounding_and_saturation(self):
        self.assertEqual(fft.rsh(3, 1), 2)
        self.assertEqual(fft.rsh(-3, 1), -1)
        self.assertEqual(fft.rsh(5, 0), 5)
        self.assertEqual(fft.saturate(9000, 14), 8191)
        self.assertEqual(fft.saturate(-9000, 14), -8192)
        self.assertEqual(fft.saturate(5000, 13), 4095)
        self.assertEqual(fft.saturate(-5000, 13), -4096)
        self.assertEqual(fft.cmul(16384, 0, 11585, 11585), (11585, 11585))


if __name__ == "__main__":
    unittest.main()

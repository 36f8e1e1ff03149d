import io
import os
import shutil
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

import case_files  # noqa: E402
import chain  # noqa: E402
import fft  # noqa: E402
import gen_capture  # noqa: E402
import make_cases  # noqa: E402
import run_case  # noqa: E402

# First 10 chips of each C/A code in octal, from the GPS interface specification,
# Navstar GPS Space Segment/Navigation User Interfaces, section 3.2.1.3 and its
# table of code phase assignments.
FIRST_CHIPS = [
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
]


class CodeTest(unittest.TestCase):
    def test_first_chips_of_every_prn(self):
        for prn in range(1, 33):
            chips = chain.gold_code(prn)
            value = int("".join(str(chip) for chip in chips[:10]), 2)
            self.assertEqual(value, FIRST_CHIPS[prn - 1], prn)

    def test_cross_correlation_takes_three_values(self):
        first = 1.0 - 2.0 * np.array(chain.gold_code(1))
        for prn in (2, 17, 32):
            other = 1.0 - 2.0 * np.array(chain.gold_code(prn))
            values = {int(round(np.dot(first, np.roll(other, shift))))
                      for shift in range(1023)}
            self.assertLessEqual(values, {-65, -1, 63})

    def test_code_points(self):
        points = chain.code_points(1, 13)
        self.assertEqual(len(points), 2048)
        self.assertEqual(set(points), {128, -128})
        self.assertEqual(points[0], -128)
        self.assertEqual(set(chain.code_points(1, 16)), {1024, -1024})


class CaptureTest(unittest.TestCase):
    def test_word_sizes(self):
        self.assertEqual([chain.capture_words(ms) for ms in range(1, 5)],
                         [512, 1023, 1535, 2046])

    def test_packing(self):
        samples = list(range(16))
        words = chain.pack_samples(samples)
        self.assertEqual(words, [0x76543210, 0xFEDCBA98])
        self.assertEqual(chain.unpack_words(words), samples)
        self.assertEqual(chain.capture_address(8 * 1024 + 9), (1, 1))
        self.assertEqual(chain.sample_iq(0b0011), (1, -3))
        self.assertEqual(chain.sample_iq(0b1000), (-1, 1))

    def test_second_source_decode(self):
        # offset binary, I in bits [1:0] and Q in bits [3:2]
        self.assertEqual(chain.sample_iq(0b0011, 1), (3, -3))
        self.assertEqual(chain.sample_iq(0b1001, 1), (-1, 1))
        self.assertEqual(chain.sample_iq(0b0110, 1), (1, -1))
        for nibble in range(16):
            coded = gen_capture.second_source([nibble])[0]
            self.assertEqual(chain.sample_iq(coded, 1), chain.sample_iq(nibble), nibble)
        self.assertEqual(sorted(gen_capture.second_source(list(range(16)))),
                         list(range(16)))

    def test_fe_format_is_config_bit_16(self):
        self.assertEqual(chain.make_config(1, 1, 2, 1), 0x10010)
        self.assertEqual(chain.Settings(0x10010, 0, 0x7E0, 7).fe_format, 1)
        self.assertEqual(chain.Settings(0x0FFEF, 0, 0x7E0, 7).fe_format, 0)


class ResamplerTest(unittest.TestCase):
    def test_points_take_one_or_two_samples(self):
        samples = [0] * 16384
        step = int(1.5 * (1 << 24))
        re, im = chain.resample(samples, 16384, 1, step, 0, 0, 0)
        # phase 0 wipes (1, 1) with (2, 1): 3 and -1 per sample
        self.assertEqual(list(re[:4]), [3, 6, 3, 6])
        self.assertEqual(list(im[:4]), [1, 2, 1, 2])

    def test_carrier_octants(self):
        samples = [0] * 16384
        step = 1 << 24
        freq = 1 << 29
        re, im = chain.resample(samples, 16384, 1, step, 0, freq, 0)
        expected = [(cos + sin, cos - sin) for cos, sin in chain.WIPE]
        self.assertEqual(list(zip(re[:8], im[:8])), expected)

    def test_rate_adds_to_frequency(self):
        samples = [0] * 16384
        for rate in (1 << 30, -(1 << 30)):
            re, im = chain.resample(samples, 16384, 1, 1 << 24, 0, 0, rate & 0xFFFFFFFF)
            for point in range(0, 2048, 7):
                phase = (rate >> 16) * point * (point - 1) // 2 & 0xFFFFFFFF
                cos, sin = chain.WIPE[phase >> 29]
                self.assertEqual((re[point], im[point]), (cos + sin, cos - sin), point)

    def test_read_past_capture_raises(self):
        with self.assertRaises(ValueError):
            chain.resample([0] * 4096, 4096, 2, 1 << 25, 0, 0, 0)


class ProductTest(unittest.TestCase):
    def test_shift_is_fft_w_minus_eight(self):
        # 100000 / 2^(FFT_W - 8), rounded half up
        for fft_w, expected in ((12, 6250), (13, 3125), (14, 1563), (16, 391)):
            p_re, p_im, saturated = chain.product(np.array([1000]), np.array([0]),
                                                  np.array([100]), np.array([0]), fft_w)
            self.assertEqual((p_re[0], p_im[0], saturated), (expected, 0, False), fft_w)
        p_re, p_im, _ = chain.product(np.array([0]), np.array([1000]),
                                      np.array([0]), np.array([100]), 13)
        self.assertEqual(p_re[0], -3125)

    def test_only_the_corner_saturates_one_product(self):
        p_re, p_im, saturated = chain.product(np.array([4095]), np.array([4095]),
                                              np.array([127]), np.array([127]), 13)
        self.assertEqual((p_re[0], p_im[0], saturated), (0, 32504, False))
        p_re, p_im, saturated = chain.product(np.array([-4096]), np.array([-4096]),
                                              np.array([-128]), np.array([-128]), 13)
        self.assertEqual((p_re[0], p_im[0], saturated), (0, 32767, True))

    def test_narrowing_into_the_fft_rounds_and_clamps(self):
        values, saturated = chain.to_fft(np.array([32767, -32768, 32763]), 13)
        self.assertEqual(list(values), [4095, -4096, 4095])
        self.assertTrue(saturated)
        values, saturated = chain.to_fft(np.array([32763, -32768]), 13)
        self.assertFalse(saturated)
        values, saturated = chain.to_fft(np.array([32765, -32768]), 14)
        self.assertEqual((list(values), saturated), ([8191, -8192], False))


class ResetScaleTest(unittest.TestCase):
    def test_reset_values(self):
        self.assertEqual((chain.RESET_SCALE_FWD, chain.RESET_SCALE_INV,
                          chain.RESET_SCALE_CODE), (0x000, 0x7E0, 0x007))

    def test_cases_run_at_the_reset_scales(self):
        for case in make_cases.CASES_LIST:
            folder = os.path.join(make_cases.CASES, case.name)
            settings = case_files.read_case(folder)["settings"]
            self.assertEqual(settings.fft_w, 13, case.name)
            expected_inv = 0x780 if case.name == "saturation" else 0x7E0
            self.assertEqual((settings.scale_fwd, settings.scale_inv), (0x000, expected_inv),
                             case.name)
            expected_code = 0x005 if case.name == "saturation" else 0x007
            self.assertEqual(settings.scale_code, expected_code, case.name)

    # Three halvings keep every PRN's code transform and CODE store in range at
    # the chip's width. Two (0x005) overflow or saturate all but PRN 20.
    def test_reset_code_scale_suits_every_prn(self):
        table = fft.twiddle_table()
        for prn in range(1, 33):
            code, overflow, saturated = chain.code_transform(prn, 0x007, 13, table)
            self.assertEqual((overflow, saturated), (False, False), prn)
            self.assertGreater(max(abs(value) for lane in code for entry in lane
                                   for value in entry), 40, prn)
        flags = {prn: chain.code_transform(prn, 0x005, 13, table)[1:]
                 for prn in (7, 20, 25)}
        self.assertEqual(flags, {7: (True, False), 20: (False, False),
                                 25: (False, True)})


class SearchTest(unittest.TestCase):
    def test_ties_keep_the_older_entry(self):
        stream = [(index, (0, 0), (0, 0)) for index in range(1024)]
        stream[5] = (5, (3, 4), (0, 0))
        stream[9] = (9, (4, 3), (5, 0))
        found = chain.search(stream)
        self.assertEqual((found.peak_index, found.peak_power), (5, 25))
        self.assertEqual((found.second_index, found.second_power), (9, 25))
        self.assertEqual(found.noise, 75 >> 11)

    def test_second_peak_is_outside_two_points(self):
        stream = [(index, (0, 0), (0, 0)) for index in range(1024)]
        for index, value in ((100, 10), (101, 9), (102, 8), (103, 7), (200, 2)):
            stream[index] = (index, (value, 0), (0, 0))
        found = chain.search(stream)
        self.assertEqual(found.peak_index, 100)
        self.assertEqual(found.second_index, 103)

    def test_distance_wraps(self):
        self.assertEqual(chain.circular_distance(2047, 1), 2)


class CycleTest(unittest.TestCase):
    def test_budget(self):
        self.assertEqual(chain.code_cycles(), 12304)
        self.assertEqual([chain.bin_cycles(n) for n in range(1, 5)],
                         [24608, 36912, 51264, 65616])
        self.assertEqual(chain.search_cycles(8, 5, 4), 2723072)


class CaseTest(unittest.TestCase):
    def test_cases_find_the_planted_satellites(self):
        outcomes = {}
        for case in make_cases.CASES_LIST:
            outcome = make_cases.build(case)[4]
            outcomes[case.name] = outcome
            self.assertEqual(make_cases.found_faults(case, outcome,
                                                     outcomes.get(case.reference)),
                             [], case.name)

    def test_format_cases_check_against_their_reference(self):
        cases = {case.name: case for case in make_cases.CASES_LIST}
        reference = make_cases.build(cases["bin_1ms"])[4]
        matched = make_cases.build(cases["second_source_1ms"])[4]
        misread = make_cases.build(cases["second_source_as_present"])[4]
        self.assertEqual(matched["results"], reference["results"])
        self.assertEqual(make_cases.found_faults(cases["second_source_1ms"], matched,
                                                 reference), [])
        # a matched search that differs, a misread one that does not
        bad = dict(matched, results=list(matched["results"]))
        bad["results"][7 * chain.RESULT_WORDS + 3] ^= 1
        self.assertNotEqual(make_cases.found_faults(cases["second_source_1ms"], bad,
                                                    reference), [])
        self.assertNotEqual(make_cases.found_faults(cases["second_source_as_present"],
                                                    dict(misread, results=reference["results"]),
                                                    reference), [])
        self.assertNotEqual(make_cases.found_faults(cases["second_source_1ms"], matched),
                            [])

    def test_case_files_match_the_model(self):
        for case in make_cases.CASES_LIST:
            folder = os.path.join(make_cases.CASES, case.name)
            self.assertEqual(run_case.check_case(folder), [], folder)

    def test_coh_sat_case_sets_coh_sat_alone(self):
        case = case_files.read_case(os.path.join(make_cases.CASES, "coh_sat"))
        self.assertEqual(case["status"], chain.STATUS_COH_SAT)
        self.assertEqual(case["results"][7 * chain.RESULT_WORDS] >> 28, 0b1010)
        self.assertEqual(case["results"][:7 * chain.RESULT_WORDS],
                         [0] * (7 * chain.RESULT_WORDS))

    def test_generator_check_fails_on_a_bad_outcome(self):
        case = next(case for case in make_cases.CASES_LIST if case.name == "saturation")
        outcome = make_cases.build(case)[4]
        slot = case.planted[1].slot * chain.RESULT_WORDS
        for word, change in ((slot, 5), (slot, 1 << 24), (slot, 1 << 29), (slot, 1 << 31)):
            bad = dict(outcome, results=list(outcome["results"]))
            bad["results"][word] ^= change
            self.assertNotEqual(make_cases.found_faults(case, bad), [], hex(change))
        bad = dict(outcome, status=outcome["status"] | chain.STATUS_COH_SAT)
        self.assertNotEqual(make_cases.found_faults(case, bad), [])

    def test_corrupted_case_copy_fails(self):
        source = os.path.join(make_cases.CASES, "bin_1ms")
        corruptions = {
            "results.hex": lambda lines: [lines[0]] + [f"{int(lines[1], 16) + 1:08x}"]
            + lines[2:],
            "status.hex": lambda lines: [f"{chain.STATUS_FFT_OVF:08x}"],
            "capture.hex": lambda lines: lines[:-1] + [f"{int(lines[-1], 16) ^ 1:08x}"],
            "cycles.hex": lambda lines: [f"{int(lines[0], 16) - 1:08x}", lines[1]],
        }
        with tempfile.TemporaryDirectory() as scratch:
            for name, corrupt in corruptions.items():
                folder = os.path.join(scratch, name.split(".")[0])
                shutil.copytree(source, folder)
                path = os.path.join(folder, name)
                with open(path) as handle:
                    lines = handle.read().split()
                with open(path, "w") as handle:
                    handle.write("\n".join(corrupt(lines)) + "\n")
                self.assertNotEqual(run_case.check_case(folder), [], name)
                with redirect_stdout(io.StringIO()) as output:
                    self.assertEqual(run_case.main([source, folder]), 1, name)
                self.assertIn("1 passed, 1 failed", output.getvalue())

    def test_refused_when_coherent_exceeds_capture(self):
        settings = chain.Settings(chain.make_config(2, 3, 1), 0, 0x7E0, 7)
        self.assertTrue(chain.run_search(settings, [0] * 256, [0] * 48, [])["start_refused"])


if __name__ == "__main__":
    unittest.main()

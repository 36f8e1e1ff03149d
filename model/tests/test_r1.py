import io
import os
import sys
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import fft  # noqa: E402
import r1_check  # noqa: E402

BAD_MAP = fft.BankMap(0)


def run(arguments):
    output = io.StringIO()
    with redirect_stdout(output):
        code = r1_check.main(arguments)
    return code, output.getvalue()


class ContractScheduleTest(unittest.TestCase):
    def test_every_check_passes(self):
        code, output = run([])
        self.assertEqual(code, 0, output)
        self.assertIn("10 passed, 0 failed", output)

    def test_other_power_of_two_pass_latencies(self):
        for latency in (4, 16):
            code, output = run(["--lp", str(latency), "--middle-distance", "5"])
            self.assertEqual(code, 0, output)


class FaultyScheduleTest(unittest.TestCase):
    # The design review's example: stage 9 writes 0x7E1 and 0x7E3 while stage 10
    # reads 0x000 and 0x001, both 0x7E1 and 0x001 in bank 3.
    def test_review_map_fails_at_stage_ten(self):
        faults = r1_check.check_transform(BAD_MAP, False, False, 0, fft.LATENCY)
        self.assertIn("forward cycle 10240: bank 3 used twice: forward stage 9 writes "
                      "0x7e1, forward stage 10 reads 0x001", faults)
        self.assertEqual(BAD_MAP.bank(0x7E3), 1)
        self.assertEqual(BAD_MAP.bank(0x000), 0)

    def test_review_map_fails_with_the_wait(self):
        faults = r1_check.check_transform(BAD_MAP, False, False, fft.LATENCY, fft.LATENCY)
        self.assertIn("forward cycle 10248: bank 3 used twice: forward stage 9 writes "
                      "0x7e1, forward stage 10 reads 0x001", faults)

    def test_review_map_fails_from_command_line(self):
        code, output = run(["--map", "bit0"])
        self.assertEqual(code, 1)
        self.assertIn("FAIL load and forward transform", output)

    def test_missing_wait_fails(self):
        faults = r1_check.check_transform(fft.BANK_MAP, False, False, 0, fft.LATENCY)
        self.assertTrue(any(fault.startswith("forward cycle 1024: bank") for fault in faults),
                        faults)

    def test_latency_other_than_eight_fails(self):
        for latency in (4, 7, 9):
            faults = r1_check.check_transform(fft.BANK_MAP, False, False, fft.LATENCY,
                                              latency)
            self.assertTrue(faults, latency)

    def test_natural_last_pass_order_fails(self):
        code, output = run(["--last-order", "natural"])
        self.assertEqual(code, 1)
        self.assertIn("ms 3 product cycle 8: bank 0 used twice", output)

    def test_even_middle_distance_fails(self):
        code, output = run(["--middle-distance", "6"])
        self.assertEqual(code, 1)
        self.assertIn("coh 0 used twice", output)

    def test_latency_not_a_power_of_two_has_no_order(self):
        with self.assertRaises(ValueError):
            r1_check.last_pass_order(6)


class ReadAfterWriteTest(unittest.TestCase):
    def schedule(self):
        schedule = r1_check.Schedule(fft.BANK_MAP)
        expect = r1_check.add_load(schedule, "load")
        r1_check.add_transform(schedule, "forward", False, False, expect)
        return schedule

    def test_late_write_is_found(self):
        schedule = self.schedule()
        index = next(position for position, access in enumerate(schedule.accesses)
                     if access[1] == r1_check.WRITE and access[4] == "forward stage 3")
        cycle, op, resource, word, source, expect = schedule.accesses[index]
        schedule.accesses[index] = (cycle + 3000, op, resource, word, source, expect)
        faults = r1_check.run_checker(schedule)
        self.assertTrue(any("last written by forward stage 2, expected forward stage 3"
                            in fault for fault in faults), faults)

    def test_missing_load_is_found(self):
        schedule = r1_check.Schedule(fft.BANK_MAP)
        r1_check.add_transform(schedule, "forward", False, False, "load")
        faults = r1_check.run_checker(schedule)
        self.assertTrue(any("last written by None, expected load" in fault
                            for fault in faults), faults)


class PassOrderTest(unittest.TestCase):
    def test_proposed_order_flips_bit_nine(self):
        for latency in (1, 2, 4, 8, 16, 512):
            order = r1_check.last_pass_order(latency)
            self.assertEqual(sorted(order), list(range(fft.BUTTERFLIES)))
            for counter in range(latency, fft.BUTTERFLIES):
                self.assertNotEqual(order[counter] >> 9, order[counter - latency] >> 9)

    def test_eight_matches_the_stream_order(self):
        stream = [low >> 1 for low in fft.stage_order(10, False)]
        self.assertEqual(r1_check.last_pass_order(8), stream)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
"""Writes the synthetic search cases under tests/cases/ and checks what they find."""

import argparse
import copy
import os
import sys

import numpy as np

import case_files
import chain
import fft
import gen_capture

FFT_W = 13
SCALE_FWD = chain.RESET_SCALE_FWD
SCALE_INV = chain.RESET_SCALE_INV
SCALE_CODE = chain.RESET_SCALE_CODE
BIN_SPACING = 125.0

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


class Planted:
    """A satellite in the capture and the assistance slot that searches it.

    `flags` are the R0 flags that the slot must show: FFT_OVF, COH_SAT and
    CODE_SAT, in that order. `spacing` is the slot's bin spacing in Hz.
    """

    def __init__(self, slot, satellite, bin_offset=0.0, best_bin=0, start=0,
                 flags=(0, 0, 0), spacing=BIN_SPACING):
        self.slot = slot
        self.satellite = satellite
        self.prn = satellite.prn
        self.best_bin = best_bin
        self.spacing = spacing
        self.first_doppler = satellite.doppler + bin_offset - best_bin * spacing
        self.doppler_rate = satellite.doppler_rate
        self.step = satellite.step()
        self.start = start
        self.flags = flags


class SquareWave:
    """A square-wave capture (no satellite) and the slot that searches it for a PRN.

    The slot's carrier word is zero and its STEP is `step`, a whole number of
    samples per point, so every coherent millisecond of 2048 points reads the
    same `period` samples of the wave. I and Q carry the same +-1 wave of
    `cycles` per period, negated from millisecond `inverted_from_ms` on, so
    the wave lands on forward bin `cycles` and its mirror.
    """

    def __init__(self, slot, prn, cycles, inverted_from_ms, flags, step=1.0):
        self.slot = slot
        self.prn = prn
        self.cycles = cycles
        self.inverted_from_ms = inverted_from_ms
        self.best_bin = 0
        self.spacing = BIN_SPACING
        self.first_doppler = 0.0
        self.doppler_rate = 0.0
        self.step = step
        self.period = fft.POINTS * int(step)
        self.start = 0
        self.flags = flags

    def samples(self, cap_ms):
        count = chain.capture_words(cap_ms) * 8
        return gen_capture.square_wave(count, self.cycles,
                                       self.inverted_from_ms * self.period, self.period)


class Case:
    """One search. `echoes` are further signals in the capture that no slot
    is planted for, such as delayed copies of a planted satellite.

    `capture_format` is the front-end that made the capture and `fe_format`
    the CONFIG.FE_FORMAT of the search (0 for the present front-end, 1 for the
    second source). `reference` names the case whose signal this one reuses.
    """

    def __init__(self, name, description, cap_ms, coh_ms, nbins, planted, seed,
                 scale_code=SCALE_CODE, start=0, scale_inv=SCALE_INV, echoes=()):
        self.name = name
        self.description = description
        self.cap_ms = cap_ms
        self.coh_ms = coh_ms
        self.nbins = nbins
        self.planted = planted
        self.seed = seed
        self.scale_code = scale_code
        self.scale_inv = scale_inv
        self.start = start
        self.echoes = list(echoes)
        self.capture_format = 0
        self.fe_format = 0
        self.reference = None


def in_format(case, name, description, capture_format, fe_format, flags=None):
    """The signal of `case`, captured and searched in the given formats.

    `flags` maps a slot to the R0 flags that it must show where the search
    misreads the capture.
    """
    variant = copy.copy(case)
    variant.name = name
    variant.description = description
    variant.capture_format = capture_format
    variant.fe_format = fe_format
    variant.reference = case.name
    variant.planted = []
    for planted in case.planted:
        planted = copy.copy(planted)
        planted.flags = (flags or {}).get(planted.slot, planted.flags)
        variant.planted.append(planted)
    return variant


Sat = gen_capture.Satellite

BIN_1MS = Case("bin_1ms",
               "One satellite, one 1 ms bin from a 1 ms capture.",
               1, 1, 1,
               [Planted(7, Sat(1, 5.4, 4700.0, 45.0), bin_offset=-10.0)],
               seed=104)

CASES_LIST = [
    Case("workload_4ms",
         "Workload: one satellite, its code transform and one 4 ms bin.",
         4, 4, 1,
         [Planted(0, Sat(12, 1500.3, 2250.0, 45.0, doppler_rate=0.8), bin_offset=-20.0)],
         seed=101),
    Case("bin_2ms",
         "One satellite, one 2 ms bin from a 2 ms capture.",
         2, 2, 1,
         [Planted(3, Sat(31, 77.6, -3350.0, 45.0, doppler_rate=-0.4), bin_offset=30.0)],
         seed=102),
    Case("bin_3ms",
         "One satellite, one 3 ms bin from sample 2000 of a 4 ms capture, with a "
         "code Doppler of its own.",
         4, 3, 1,
         [Planted(6, Sat(5, 2040.2, 800.0, 45.0, code_doppler=-2.0e-6), start=2000)],
         seed=103, start=2000),
    BIN_1MS,
    Case("multi_5bins",
         "Two satellites, five 4 ms bins each, best bins 3 and 1.",
         4, 4, 5,
         [Planted(1, Sat(3, 333.0, 1000.0, 46.0, doppler_rate=0.3), bin_offset=15.0,
                  best_bin=3),
          Planted(5, Sat(27, 1900.7, -2600.0, 46.0, doppler_rate=-0.6), bin_offset=-20.0,
                  best_bin=1)],
         seed=105),
    Case("multi_1ms",
         "Two satellites over two 1 ms bins 500 Hz apart, best bins 1 and 0. Slot "
         "2's satellite comes with two echoes one point early and one point late, so "
         "the four points within two of its peak are the strongest after it, and its "
         "second peak is the last entry of the search list.",
         1, 1, 2,
         [Planted(2, Sat(9, 701.0, 1700.0, 52.0, carrier_phase=0.3), bin_offset=25.0,
                  best_bin=1, spacing=500.0),
          Planted(4, Sat(17, 1500.0, -900.0, 48.0), bin_offset=-15.0, best_bin=0,
                  spacing=500.0)],
         seed=107,
         echoes=[Sat(9, 700.0, 1700.0, 52.0, carrier_phase=0.3),
                 Sat(9, 702.0, 1700.0, 52.0, carrier_phase=0.3)]),
    Case("saturation",
         "Saturation flags over one 1 ms bin: with SCALE_INV 0x780 a 60 dB-Hz "
         "satellite overflows its inverse transform, SCALE_CODE 0x005 saturates the CODE store of PRN 25 and "
         "overflows the code transform of PRN 7. The capture is 4 ms long and the "
         "bin takes its first ms.",
         4, 1, 1,
         [Planted(0, Sat(20, 640.0, -1200.0, 60.0), flags=(1, 0, 0)),
          Planted(1, Sat(25, 1111.0, 2900.0, 47.0), flags=(0, 0, 1)),
          Planted(2, Sat(7, 200.0, 300.0, 45.0), flags=(1, 0, 0))],
         seed=106, scale_code=0x005, scale_inv=0x780),
    Case("coh_sat",
         "COH_SAT alone: a square wave of 123 cycles per 2048 samples on I and Q, "
         "negated in the last ms, searched for PRN 24 in slot 7 over one 4 ms bin "
         "at a STEP of one sample per point.",
         4, 4, 1,
         [SquareWave(7, 24, 123, 3, flags=(0, 1, 0))],
         seed=None),
    in_format(BIN_1MS, "second_source_1ms",
              "The signal of bin_1ms from the second-source front-end, searched "
              "with FE_FORMAT 1. The results must equal bin_1ms's word for word.",
              1, 1),
    in_format(BIN_1MS, "second_source_as_present",
              "The capture of second_source_1ms searched with FE_FORMAT 0, so the "
              "offset-binary samples are decoded as sign and magnitude with I and Q "
              "in the present places. The misread samples carry an offset that "
              "overflows the forward transform.",
              1, 0, flags={7: (1, 0, 0)}),
    in_format(BIN_1MS, "present_as_second_source",
              "The capture of bin_1ms searched with FE_FORMAT 1, so the sign and "
              "magnitude samples are decoded as offset binary with I and Q swapped.",
              0, 1),
]


def build(case):
    settings = chain.Settings(chain.make_config(case.cap_ms, case.coh_ms, case.nbins,
                                                case.fe_format),
                              SCALE_FWD, case.scale_inv, case.scale_code, FFT_W)
    twiddle = [fft.twiddle_word(*entry) for entry in fft.twiddle_table()]
    assist = [0] * (chain.SATELLITES * chain.ASSIST_WORDS)
    for planted in case.planted:
        words = gen_capture.assist_words(planted.prn, planted.step,
                                         planted.first_doppler, planted.spacing,
                                         planted.doppler_rate, planted.start)
        first = planted.slot * chain.ASSIST_WORDS
        assist[first:first + chain.ASSIST_WORDS] = words
    waves = [planted for planted in case.planted if isinstance(planted, SquareWave)]
    if waves:
        samples = waves[0].samples(case.cap_ms)
    else:
        signals = [planted.satellite for planted in case.planted] + case.echoes
        samples = gen_capture.make_samples(signals, case.cap_ms, start=case.start,
                                           seed=case.seed)
    if case.capture_format:
        samples = gen_capture.second_source(samples)
    outcome = chain.run_search(settings, twiddle, assist, samples)
    return settings, twiddle, assist, samples, outcome


def square_wave_figures(wave, settings, twiddle, samples, bin_index):
    """Forward words, CODE word and products at one bin, for the README."""
    table = [fft.twiddle_from_word(word) for word in twiddle]
    code = chain.code_transform(wave.prn, settings.scale_code, settings.fft_w, table)[0]
    written = chain.capture_words(settings.cap_ms) * 8
    points_re, points_im = chain.resample(samples, written, settings.coh_ms,
                                          gen_capture.step_word(wave.step), 0, 0, 0,
                                          settings.fe_format)
    address = fft.bitrev(bin_index, 11)
    code_word = code[address & 1][address >> 1]
    words = []
    products = []
    for ms in range(settings.coh_ms):
        first = ms * fft.POINTS
        forward = fft.transform(points_re[first:first + fft.POINTS],
                                points_im[first:first + fft.POINTS],
                                False, settings.scale_fwd, settings.fft_w, table)
        word = (int(forward.re[address]), int(forward.im[address]))
        p_re, p_im, _ = chain.product(*(np.array([value]) for value in word + code_word),
                                      settings.fft_w)
        words.append(word)
        products.append((int(p_re[0]), int(p_im[0])))
    return words, code_word, products


FORMAT_NAMES = ("the present format (sign and magnitude)",
                "the second-source format (offset binary, I and Q swapped at the pins)")


def describe(case, outcome, settings, twiddle, samples, reference_outcome=None):
    spacing = " and ".join(f"{value:g}" for value in sorted({planted.spacing
                                                            for planted in case.planted}))
    lines = [f"CAP_MS {case.cap_ms}, COH_MS {case.coh_ms}, NBINS {case.nbins}, "
             f"FFT_W {FFT_W}, SCALE_FWD {settings.scale_fwd:#05x}, SCALE_INV "
             f"{settings.scale_inv:#05x}, SCALE_CODE {settings.scale_code:#05x}, "
             f"bin spacing {spacing} Hz"
             + (f", seed {case.seed}." if case.seed is not None else ".")]
    satellites = [planted for planted in case.planted if isinstance(planted, Planted)]
    waves = [planted for planted in case.planted if isinstance(planted, SquareWave)]
    if satellites:
        lines.append("Planted (code phase in points at the START sample, carrier at "
                     "that sample):")
    for planted in satellites:
        satellite = planted.satellite
        lines.append(f"  slot {planted.slot}: PRN {satellite.prn}, code phase "
                     f"{satellite.code_phase:g}, Doppler {satellite.doppler:g} Hz, rate "
                     f"{satellite.doppler_rate:g} Hz/s, code Doppler "
                     f"{satellite.code_doppler:.3e}, C/N0 {satellite.cn0_dbhz:g} dB-Hz, "
                     f"first bin {planted.first_doppler:g} Hz, START {planted.start}")
    for echo in case.echoes:
        lines.append(f"  echo, in no slot: PRN {echo.prn}, code phase {echo.code_phase:g}, "
                     f"Doppler {echo.doppler:g} Hz, carrier phase {echo.carrier_phase:g} "
                     f"rad, C/N0 {echo.cn0_dbhz:g} dB-Hz")
    for wave in waves:
        lines += square_wave_notes(wave, settings, twiddle, samples)
    if any(any(planted.flags) for planted in satellites):
        lines += flag_sources(satellites, settings, twiddle, samples)
    if case.reference is not None:
        lines += format_notes(case, outcome, reference_outcome, settings, twiddle, samples)
    lines.append("Expected (from results.hex):")
    for planted in case.planted:
        word0 = outcome["results"][planted.slot * chain.RESULT_WORDS]
        lines.append(f"  slot {planted.slot}: code phase {word0 & 0x7FF}, best bin "
                     f"{(word0 >> 24) & 7}, flags fft_ovf {word0 >> 30 & 1} coh_sat "
                     f"{word0 >> 29 & 1} code_sat {word0 >> 28 & 1}")
    lines.append(f"STATUS flags {outcome['status']:#06x}; nominal BIN_CYCLES "
                 f"{chain.bin_cycles(case.coh_ms)}, CODE_CYCLES {chain.code_cycles()} "
                 f"(without fill).")
    return lines


def format_notes(case, outcome, reference_outcome, settings, twiddle, samples):
    """Which format the capture and the search use, and how the results compare."""
    lines = [f"Capture: the signal of {case.reference} in "
             f"{FORMAT_NAMES[case.capture_format]}. samples.hex and capture.hex hold "
             "the raw pin bits, which is also what the CAP window reads back.",
             f"Search: CONFIG.FE_FORMAT {case.fe_format}, which decodes the samples "
             f"as {FORMAT_NAMES[case.fe_format]}."]
    if case.capture_format == case.fe_format:
        lines.append(f"results.hex and status.hex equal those of {case.reference}.")
        return lines
    values = (-3, -1, 1, 3)
    coding = (gen_capture.OFFSET_BINARY_CODE if case.capture_format
              else gen_capture.SIGN_MAGNITUDE_CODE)
    decoding = chain.OFFSET_BINARY_VALUE if case.fe_format else chain.SAMPLE_VALUE
    misread = [decoding[coding[value]] for value in values]
    lines.append(f"Every searched slot's results differ from those of {case.reference}. "
                 "I and Q change places, and the levels "
                 + ", ".join(f"{value:+d}" for value in values) + " read as "
                 + ", ".join(f"{value:+d}" for value in misread) + ", so the signal "
                 "arrives conjugated, at the opposite Doppler.")
    decoded = np.array([chain.sample_iq(sample, case.fe_format) for sample in samples])
    table = [fft.twiddle_from_word(word) for word in twiddle]
    written = chain.capture_words(settings.cap_ms) * 8
    lines.append(f"The misread levels also have a mean of {decoded[:, 0].mean():.3f} in I "
                 f"and {decoded[:, 1].mean():.3f} in Q (a symmetric noise takes +-1 more "
                 "often than +-3, and the two formats order the levels differently). The "
                 "carrier wipe turns that offset into a tone at minus the bin's frequency. "
                 f"The largest forward stage word of the first ms of bin 0, against the "
                 f"{settings.fft_w}-bit limit {(1 << (settings.fft_w - 1)) - 1}:")
    for planted in case.planted:
        first = planted.slot * chain.RESULT_WORDS
        assist = chain.Assistance(gen_capture.assist_words(
            planted.prn, planted.step, planted.first_doppler, planted.spacing,
            planted.doppler_rate, planted.start))
        points_re, points_im = chain.resample(samples, written, settings.coh_ms,
                                              assist.step, assist.start,
                                              assist.bin_frequency(0), assist.rate,
                                              settings.fe_format)
        stages = []
        fft.transform(points_re[:fft.POINTS], points_im[:fft.POINTS], False,
                      settings.scale_fwd, settings.fft_w, table, False, stages)
        word0 = outcome["results"][first]
        planted_phase = round(planted.satellite.code_phase) % fft.POINTS
        found = (chain.circular_distance(word0 & 0x7FF, planted_phase) <= 1
                 and (word0 >> 24) & 7 == planted.best_bin)
        ratio = outcome["results"][first + 1] / max(outcome["results"][first + 3], 1)
        right = (reference_outcome["results"][first + 1]
                 / max(reference_outcome["results"][first + 3], 1))
        lines.append(f"  slot {planted.slot}: forward {max(stages)}, planted code phase "
                     f"and best bin {'found' if found else 'not found'}, peak over noise "
                     f"{ratio:.1f} (with FE_FORMAT {case.capture_format}: {right:.1f})")
    return lines


def flag_sources(satellites, settings, twiddle, samples):
    """Where each slot's flags come from: its code transform or its bins."""
    table = [fft.twiddle_from_word(word) for word in twiddle]
    written = chain.capture_words(settings.cap_ms) * 8
    limit = (1 << (settings.fft_w - 1)) - 1
    lines = ["Flag sources (code transform, then the bins; largest magnitude of any "
             f"inverse stage against the {settings.fft_w}-bit limit {limit}):"]
    for planted in satellites:
        code, code_ovf, code_sat = chain.code_transform(planted.prn, settings.scale_code,
                                                        settings.fft_w, table)
        flags = chain.Flags()
        largest = 0
        assist = chain.Assistance(gen_capture.assist_words(
            planted.prn, planted.step, planted.first_doppler, planted.spacing,
            planted.doppler_rate, planted.start))
        for bin_index in range(settings.nbins):
            points_re, points_im = chain.resample(samples, written, settings.coh_ms,
                                                  assist.step, assist.start,
                                                  assist.bin_frequency(bin_index),
                                                  assist.rate, settings.fe_format)
            stages = []
            original = fft.transform

            def traced(re, im, inverse, scale, fft_w, tables, stream=False, trace=None):
                return original(re, im, inverse, scale, fft_w, tables, stream,
                                stages if inverse else trace)
            fft.transform = traced
            try:
                flags.merge(chain.run_bin(points_re, points_im, settings.coh_ms, code,
                                          settings, table)[1])
            finally:
                fft.transform = original
            largest = max(largest, max(stages))
        lines.append(f"  slot {planted.slot}: code transform FFT_OVF {int(code_ovf)} "
                     f"CODE_SAT {int(code_sat)}; bins FFT_OVF {int(flags.fft_ovf)} COH_SAT "
                     f"{int(flags.coh_sat)}, inverse largest {largest}")
    return lines


def square_wave_notes(wave, settings, twiddle, samples):
    # the bin and component whose sum goes furthest before the inversion
    mirror = fft.POINTS - wave.cycles
    choices = []
    for bin_index in (wave.cycles, mirror):
        words, code, products = square_wave_figures(wave, settings, twiddle, samples,
                                                    bin_index)
        for component in (0, 1):
            peak = sum(product[component] for product in products[:wave.inverted_from_ms])
            choices.append((abs(peak), peak, bin_index, component, words, code, products))
    _, peak, bin_index, component, words, code, products = max(choices)
    clamped = 0
    clamp_ms = None
    for ms, product in enumerate(products):
        total = clamped + product[component]
        clamped = max(-32768, min(32767, total))
        if clamp_ms is None and clamped != total:
            clamp_ms = ms
    if clamp_ms == len(products) - 1:
        where = "the last pass"
    else:
        where = f"the middle pass of ms {clamp_ms}"
    unclamped = sum(product[component] for product in products)
    limit = 32767 if peak > 0 else -32768
    name = ("re", "im")[component]
    return [
        "Capture: no satellite and no noise. I and Q both carry the same +-1 square "
        f"wave of {wave.cycles} cycles per {wave.period} samples, +1 over the half "
        f"cycle centred on phase 0 of sample 0 and negated from sample "
        f"{wave.inverted_from_ms * wave.period} (ms {wave.inverted_from_ms}) on.",
        f"  slot {wave.slot}: PRN {wave.prn}, carrier word 0, rate 0, STEP "
        f"{gen_capture.step_word(wave.step):#x} (one sample per point), START 0, so "
        f"each ms of 2048 points reads the next {wave.period} samples, the wave "
        "repeats every ms and its fundamental falls on forward bins "
        f"{wave.cycles} and {mirror}.",
        f"Why COH_SAT is set: at bin {bin_index} the forward word is ({words[0][0]}, "
        f"{words[0][1]}) in ms 0, within the {settings.fft_w}-bit range because each "
        "point holds one sample (at the nominal STEP of two samples per point the "
        "unscaled forward transform would overflow). The "
        f"CODE word of PRN {wave.prn} there is ({code[0]}, {code[1]}), one of its "
        f"largest. Each ms adds a product with {name} {products[0][component]} (then "
        f"{products[-1][component]} once negated), so the coherent sum would reach "
        f"{peak} after ms {wave.inverted_from_ms - 1} and is clamped to {limit} in "
        f"{where}, which sets COH_SAT. The negated last ms takes the clamped sum "
        f"to {clamped} (it would be {unclamped} without the clamp), so the narrowing "
        "into the FFT and the inverse transform stay in range and FFT_OVF and CODE_SAT "
        "stay clear. The code phase and peaks come from the square wave, not from a "
        "correlation peak, and are checked bit for bit only.",
    ]


def found_faults(case, outcome, reference_outcome=None):
    """Planted code phase (within 1 point), best bin and flags of every slot.

    A case that reuses another's signal must give the same result file when
    it decodes the capture in its own format, and a different word in every
    planted slot when it does not. The planted phase and bin are then not
    asked for.
    """
    faults = []
    status = 0
    misread = case.reference is not None and case.capture_format != case.fe_format
    if case.reference is not None:
        if reference_outcome is None:
            faults.append(f"{case.name}: no outcome of {case.reference} to compare with")
        elif not misread and (outcome["results"] != reference_outcome["results"]
                              or outcome["status"] != reference_outcome["status"]):
            faults.append(f"{case.name}: results differ from {case.reference}")
        elif misread:
            for planted in case.planted:
                first = planted.slot * chain.RESULT_WORDS
                words = slice(first, first + chain.RESULT_WORDS)
                if outcome["results"][words] == reference_outcome["results"][words]:
                    faults.append(f"{case.name} slot {planted.slot}: results equal "
                                  f"{case.reference}'s in the other format")
    for planted in case.planted:
        word0 = outcome["results"][planted.slot * chain.RESULT_WORDS]
        if not word0 >> 31:
            faults.append(f"{case.name} slot {planted.slot}: result not valid")
        if isinstance(planted, Planted) and not misread:
            phase = word0 & 0x7FF
            planted_phase = round(planted.satellite.code_phase) % fft.POINTS
            if chain.circular_distance(phase, planted_phase) > 1:
                faults.append(f"{case.name} slot {planted.slot}: code phase {phase}, "
                              f"planted {planted.satellite.code_phase:g}")
        if (word0 >> 24) & 7 != planted.best_bin and not misread:
            faults.append(f"{case.name} slot {planted.slot}: best bin "
                          f"{(word0 >> 24) & 7}, planted {planted.best_bin}")
        flags = (word0 >> 30 & 1, word0 >> 29 & 1, word0 >> 28 & 1)
        if flags != tuple(planted.flags):
            faults.append(f"{case.name} slot {planted.slot}: flags fft_ovf, coh_sat, "
                          f"code_sat {flags}, expected {tuple(planted.flags)}")
        status |= ((chain.STATUS_FFT_OVF if planted.flags[0] else 0)
                   | (chain.STATUS_COH_SAT if planted.flags[1] else 0)
                   | (chain.STATUS_CODE_SAT if planted.flags[2] else 0))
    if outcome["status"] != status:
        faults.append(f"{case.name}: STATUS flags {outcome['status']:#06x}, "
                      f"expected {status:#06x}")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES, help="folder for the case folders")
    args = parser.parse_args(argv)

    faults = []
    outcomes = {}
    for case in CASES_LIST:
        settings, twiddle, assist, samples, outcome = build(case)
        outcomes[case.name] = outcome
        reference = outcomes.get(case.reference)
        notes = describe(case, outcome, settings, twiddle, samples, reference)
        case_files.write_case(os.path.join(args.out, case.name), case.description,
                              settings, twiddle, assist, samples, outcome, notes)
        case_faults = found_faults(case, outcome, reference)
        faults += case_faults
        print(("PASS " if not case_faults else "FAIL ") + case.name)
        for line in notes[-len(case.planted) - 1:]:
            print("    " + line.strip())
    for fault in faults:
        print(fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

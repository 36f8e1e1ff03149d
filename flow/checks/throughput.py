#!/usr/bin/env python3
"""Throughput of the acquisition against the specification.

The chip's testbench prints FIGURE lines with the cycles of one Doppler bin of
4, 3, 2 and 1 coherent milliseconds (bin_cycles, bin3_cycles, bin2_cycles,
bin1_cycles) and of one code transform (code_cycles). A bin may take at most
20,000 cycles per coherent millisecond, and eight satellites by five 4 ms
bins with their code transforms at most 3.3 M cycles.

A 1 ms bin cannot meet its 20,000 cycles: its forward and inverse transforms
alone take 22,528 at one butterfly per cycle (design review, finding R3). It
is reported as OPEN with its figure, and an open item fails the check.

The figures are read from the sign-off run's report.json (bench_NAME) and,
where missing there, from the FIGURE lines of the run's bench logs. Where a
figure appears more than once, the largest counts.

usage: throughput.py SIGNOFF_DIR
"""

import glob
import json
import os
import re
import sys

PER_MS = 20000
ACQUISITION = 3300000
FIGURE = re.compile(r"FIGURE (\w+) (\S+)\s*$")
NAMES = ("bin_cycles", "bin3_cycles", "bin2_cycles", "bin1_cycles", "code_cycles")


def read_figures(directory):
    figures = {}
    sources = []
    path = os.path.join(directory, "report.json")
    if os.path.exists(path):
        report = json.load(open(path))
        for name in NAMES:
            value = report.get("figures", {}).get("bench_" + name)
            if value is not None:
                figures[name] = float(value)
        sources.append(path)
    logs = sorted(glob.glob(os.path.join(directory, "bench", "**", "*.log"), recursive=True))
    from_logs = {}
    for log in logs:
        for line in open(log, errors="replace"):
            if "FIGURE " not in line:
                continue
            match = FIGURE.search(line)
            if not match:
                raise ValueError(f"{log}: FIGURE line not understood: {line.strip()}")
            name, value = match.group(1), float(match.group(2))
            from_logs[name] = max(value, from_logs.get(name, value))
    if logs:
        sources.append(f"{len(logs)} bench logs")
    for name, value in from_logs.items():
        figures.setdefault(name, value)
    if not sources:
        raise ValueError(f"no report.json and no bench logs in {directory}")
    return figures, sources


def main(argv):
    if len(argv) != 2:
        print("usage: throughput.py SIGNOFF_DIR")
        return 2
    passed = failed = 0

    def item(state, name, detail):
        nonlocal passed, failed
        print(f"{state} {name}: {detail}")
        if state == "PASS":
            passed += 1
        else:
            failed += 1

    try:
        figures, sources = read_figures(argv[1])
    except (OSError, ValueError, json.JSONDecodeError) as error:
        item("FAIL", "figures", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1
    print(f"figures from {', '.join(sources)}")

    def cycles(name):
        if name not in figures:
            item("FAIL", name, f"no figure in {argv[1]}")
            return None
        return figures[name]

    for name, ms in (("bin_cycles", 4), ("bin3_cycles", 3), ("bin2_cycles", 2)):
        value = cycles(name)
        if value is not None:
            limit = ms * PER_MS
            item("PASS" if value <= limit else "FAIL", name,
                 f"{value:,.0f} cycles for a {ms} ms bin, {value / ms:,.0f} per ms, limit {PER_MS:,} per ms")

    value = cycles("bin1_cycles")
    if value is not None:
        state = "PASS" if value <= PER_MS else "OPEN"
        note = "" if state == "PASS" else "; open item R3 of the design review, not met"
        item(state, "bin1_cycles", f"{value:,.0f} cycles for a 1 ms bin, limit {PER_MS:,}{note}")

    bin_cycles = figures.get("bin_cycles")
    code_cycles = cycles("code_cycles")
    if bin_cycles is not None and code_cycles is not None:
        total = 40 * bin_cycles + 8 * code_cycles
        item("PASS" if total <= ACQUISITION else "FAIL", "acquisition",
             f"40 x {bin_cycles:,.0f} + 8 x {code_cycles:,.0f} = {total:,.0f} cycles, limit {ACQUISITION:,}")
    elif bin_cycles is None:
        item("FAIL", "acquisition", "no bin_cycles figure")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

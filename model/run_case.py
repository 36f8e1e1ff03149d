#!/usr/bin/env python3
"""Runs the reference model on case folders and compares with their expected files."""

import argparse
import sys

import case_files
import chain


def check_case(folder):
    case = case_files.read_case(folder)
    faults = []
    if chain.pack_samples(case["samples"]) != case["capture"]:
        faults.append("capture.hex does not match samples.hex")
    outcome = chain.run_search(case["settings"], case["twiddle"], case["assist"],
                               case["samples"])
    for index, (got, expected) in enumerate(zip(outcome["results"], case["results"])):
        if got != expected:
            faults.append(f"satellite {index // chain.RESULT_WORDS} word "
                          f"{index % chain.RESULT_WORDS}: model {got:#010x}, "
                          f"file {expected:#010x}")
    if len(case["results"]) != chain.SATELLITES * chain.RESULT_WORDS:
        faults.append(f"results.hex has {len(case['results'])} words")
    if outcome["status"] != case["status"]:
        faults.append(f"status: model {outcome['status']:#x}, file {case['status']:#x}")
    settings = case["settings"]
    if case["cycles"] != [chain.bin_cycles(settings.coh_ms), chain.code_cycles()]:
        faults.append("cycles.hex differs from the cycle formula")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args(argv)
    failed = 0
    for folder in args.folders:
        faults = check_case(folder)
        print(("PASS " if not faults else "FAIL ") + folder)
        for fault in faults:
            print("    " + fault)
        failed += bool(faults)
    print(f"{len(args.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

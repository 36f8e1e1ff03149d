#!/usr/bin/env python3
"""Clock-path slew limit of the constraints.

The specification asks for the slew at every clock-tree pin to be measured on
the final layout at each corner and mode only where an SDC limits it with
set_max_transition -clock_path. This script reads every SDC under the given
folder. Without such a limit the item is not applicable and passes, with its
reason printed. With one, the measurement is due, and this script does not
make it, so it fails and names the line.

usage: clock_slew.py CONSTRAINTS_DIR
"""

import glob
import os
import sys


def commands(path):
    """SDC commands with their first line number, continuation lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not pending:
            start = number
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        yield start, (pending + text).split("#")[0].strip()
        pending = ""
    if pending:
        yield start, pending.strip()


def main(argv):
    if len(argv) != 2:
        print("usage: clock_slew.py CONSTRAINTS_DIR")
        return 2
    paths = sorted(glob.glob(os.path.join(argv[1], "**", "*.sdc"), recursive=True))
    if not paths:
        print(f"FAIL constraints: no SDC files under {argv[1]}")
        print("0 passed, 1 failed")
        return 1

    limits = []
    for path in paths:
        for number, command in commands(path):
            words = command.split()
            if words and words[0] == "set_max_transition" and "-clock_path" in words:
                limits.append(f"{path}:{number}")

    if limits:
        print(f"FAIL clock_path_slew: a clock-path slew limit is set ({', '.join(limits)}); "
              "it must be measured at every clock-tree pin on the final layout, which this script does not do")
        print("0 passed, 1 failed")
        return 1
    print(f"N/A clock_path_slew: none of the {len(paths)} SDC files under {argv[1]} sets "
          "set_max_transition -clock_path, so no clock-path slew limit applies")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

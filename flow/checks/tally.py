#!/usr/bin/env python3
"""Sum the items of a check that runs in several sessions (flat timing, the
reset simulation). Each session prints PASS, FAIL or OPEN items and ends with
its own "N passed, N failed" line. The log passes only if it holds exactly the
expected number of sessions, each closed and agreeing with its items, and no
item failed or stayed open.

usage: tally.py LOG SESSIONS
"""

import re
import sys

ITEM = re.compile(r"^(PASS|FAIL|OPEN|N/A) \S+: ")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    path, expected = argv[1], int(argv[2])
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL log: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = sessions = 0
    session_passed = session_failed = 0
    mismatched = 0
    for line in lines:
        match = ITEM.match(line)
        if match:
            if match.group(1) in ("PASS", "N/A"):
                session_passed += 1
            else:
                session_failed += 1
            continue
        match = CLOSING.match(line.strip())
        if match:
            sessions += 1
            if (int(match.group(1)), int(match.group(2))) != (session_passed, session_failed):
                mismatched += 1
            passed += session_passed
            failed += session_failed
            session_passed = session_failed = 0

    # items after the last closing line belong to a session that did not end
    failed += session_failed
    ok = sessions == expected and mismatched == 0 and failed == 0 and session_passed == 0 and passed > 0
    verdict = "PASS" if ok else "FAIL"
    print(f"{verdict} {path}: {sessions} of {expected} sessions closed, "
          f"{passed} items passed, {failed} failed or open"
          + (f", {mismatched} closing lines disagree with their items" if mismatched else ""))
    # a log that is cut short fails as one item of its own
    print(f"{passed} passed, {failed if failed or ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))

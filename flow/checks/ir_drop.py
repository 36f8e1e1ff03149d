#!/usr/bin/env python3
"""Static IR drop of the levels added per rail, against the specification's 3%.

A partition's supply is fed from the chip's grid, so the drops of the two
levels add. Each level's sign-off run reports the worst static drop of each
supply net in its ir check (items drop/NET, in percent of the supply). The
sum over the levels of each net's drop must stay within the limit. A level
whose report, ir check or drop items are missing or unreadable fails.

usage: ir_drop.py LIMIT_PCT LEVEL=SIGNOFF_DIR [LEVEL=SIGNOFF_DIR ...]
"""

import json
import os
import re
import sys

DROP = re.compile(r"^([\d.eE+-]+) % ")


def level_drops(directory):
    path = os.path.join(directory, "report.json")
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check was not run")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended as {check.get('status')}")
    drops = {}
    for entry in check.get("items", []):
        name = entry.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(entry.get("text", ""))
        if not match:
            raise ValueError(f"{path}: item {name} not understood: {entry.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: no drop/NET items in the ir check")
    return path, drops


def main(argv):
    if len(argv) < 3:
        print("usage: ir_drop.py LIMIT_PCT LEVEL=SIGNOFF_DIR [LEVEL=SIGNOFF_DIR ...]")
        return 2
    limit = float(argv[1])
    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    levels = {}
    for argument in argv[2:]:
        level, _, directory = argument.partition("=")
        try:
            path, drops = level_drops(directory)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            item(False, f"{level}/report", str(error))
            continue
        levels[level] = drops
        item(True, f"{level}/report", f"{path}: " + ", ".join(f"{net} {pct:.4f}%" for net, pct in sorted(drops.items())))

    if len(levels) == len(argv) - 2:
        nets = sorted(set().union(*levels.values()))
        for net in nets:
            missing = [level for level, drops in levels.items() if net not in drops]
            if missing:
                item(False, f"sum/{net}", f"no drop for {net} at {', '.join(missing)}")
                continue
            total = sum(drops[net] for drops in levels.values())
            parts = " + ".join(f"{levels[level][net]:.4f}% ({level})" for level in levels)
            item(total <= limit, f"sum/{net}", f"{parts} = {total:.4f}% of the supply, limit {limit:g}%")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

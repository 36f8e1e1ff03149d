#!/usr/bin/env python3
"""Check that no register with a live asynchronous reset drives an SRAM pin.

An RST_N pulse may come at any moment. If a register that drives an SRAM's
enable, address or data pin were reset asynchronously, the pin could change
inside the macro's setup window and corrupt a stored word, TWID included. The
specification therefore clears those registers at a clock edge. This script
reads a mapped netlist, follows every SRAM input pin back through buffers and
inverters to the register that drives it, and fails if that register's reset
or set pin is anything but a constant inactive level.
"""

import re
import sys

SRAM_PREFIX = "RM_IHPSG13_"
CHECKED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
REGISTER = re.compile(r"^sg13g2_s?df\w*$")
ASYNC_PINS = ("RESET_B", "SET_B")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def split_bus(expression):
    """A connection as a list of bit nets (concatenations are split)."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current.strip())
                current = ""
                continue
            depth += char in "{["
            depth -= char in "}]"
            current += char
        parts.append(current.strip())
        return parts
    return [expression]


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body + ","):
            pins[pin] = split_bus(expression)
        instances.append((cell, name.strip(), pins))
    return instances


def main(paths):
    if not paths:
        print("usage: sram_pin_reset.py NETLIST...")
        return 2
    failed_files = 0
    for path in paths:
        failures = 0
        instances = read_netlist(path)
        if not instances:
            print(f"FAIL {path}: no instances read")
            failed_files += 1
            continue
        drivers = {}
        constants = {"1'b1": 1, "1'h1": 1, "1'b0": 0, "1'h0": 0}
        for cell, name, pins in instances:
            if cell.startswith("sg13g2_tiehi"):
                constants.update((net, 1) for net in pins.get("L_HI", []))
            if cell.startswith("sg13g2_tielo"):
                constants.update((net, 0) for net in pins.get("L_LO", []))
            for pin in ("Q", "Q_N", "X", "Y"):
                for net in pins.get(pin, []):
                    drivers[net] = (cell, name, pins)

        # constants carried through buffers and inverters added by repair
        changed = True
        while changed:
            changed = False
            for cell, name, pins in instances:
                kind = re.match(r"^sg13g2_(buf|inv)_", cell)
                if not kind or not pins.get("A") or pins["A"][0] not in constants:
                    continue
                value = constants[pins["A"][0]] ^ (kind.group(1) == "inv")
                for net in pins.get("X", []) + pins.get("Y", []):
                    if net not in constants:
                        constants[net] = value
                        changed = True
        high_nets = {net for net, value in constants.items() if value == 1}
        srams = [entry for entry in instances if entry[0].startswith(SRAM_PREFIX)]
        if not srams:
            print(f"FAIL {path}: no SRAM instance found")
            failed_files += 1
            continue
        checked = 0
        for cell, name, pins in srams:
            for pin, nets in pins.items():
                if not pin.startswith(CHECKED_PINS):
                    continue
                for net in nets:
                    if re.fullmatch(r"\d+'[bdh][0-9a-fA-F]+", net) or net in constants:
                        continue
                    seen = set()
                    driver = drivers.get(net)
                    while driver and PASS_THROUGH.match(driver[0]) and driver[1] not in seen:
                        seen.add(driver[1])
                        source = driver[2].get("A", [None])[0]
                        driver = drivers.get(source)
                    if driver is None:
                        print(f"FAIL {path}: {name}/{pin} net {net} has no driver cell")
                        failures += 1
                        continue
                    if not REGISTER.match(driver[0]):
                        print(f"FAIL {path}: {name}/{pin} is driven by {driver[0]} {driver[1]}, not a register")
                        failures += 1
                        continue
                    checked += 1
                    for async_pin in ASYNC_PINS:
                        level = driver[2].get(async_pin)
                        if level is not None and level[0] not in high_nets:
                            if failures < 20:
                                print(f"FAIL {path}: {name}/{pin} comes from {driver[1]}, "
                                      f"whose {async_pin} is {level[0]}")
                            failures += 1
        print(f"{path}: {len(srams)} SRAMs, {checked} pin bits traced to registers, "
              f"{failures} with a live asynchronous reset or set")
        failed_files += failures > 0
    print(f"{len(paths) - failed_files} passed, {failed_files} failed")
    return 1 if failed_files else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

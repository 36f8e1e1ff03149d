#!/usr/bin/env python3
"""Power of each level's sign-off run by unit and by kind of cell.

The power check's per-instance table gives the power, the routed DEF the
masters and the clock nets, and the run's report the total that the tables
must add up to. A partition placed in another level counts with its own run.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["SRAM", "register", "clock tree buffer", "clock gate", "logic", "pad", "fill, antenna, tie"]

# Masters of the IHP SG13G2 kit; the first match counts. Buffers, inverters
# and delay cells are sorted into the clock tree or logic by their nets.
MASTER_KINDS = [
    (re.compile(r"RM_IHPSG13_"), "SRAM"),
    (re.compile(r"sg13g2_(IOPad|Corner)|bondpad_"), "pad"),
    (re.compile(r"sg13g2_(fill_|decap_|antennanp|tiehi|tielo|Filler|sighold)"), "fill, antenna, tie"),
    (re.compile(r"sg13g2_(s?df|dl[hl])"), "register"),
    (re.compile(r"sg13g2_s?lgcp_"), "clock gate"),
    (re.compile(r"sg13g2_(buf|inv|dlygate)"), "buffer"),
    (re.compile(r"sg13g2_"), "logic"),
]
CLOCK_MUX = re.compile(r"sg13g2_mux[24]_")

# pins of the kit's cells along a clock path
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
SRAM_CLOCK_PIN = re.compile(r"[A-Z]_CLK$")
BUFFER_OUTPUTS = {"X", "Y"}
MUX_INPUTS = {"A0", "A1", "A2", "A3"}
REGISTER_OUTPUTS = {"Q", "Q_N"}
PAD_OUTPUT = "p2c"
TIE_OUTPUTS = {"L_HI", "L_LO"}

TOP_ROW = "top level"
SYNTHESIS_NAME = re.compile(r"_\d+_$")
MW = 1e3


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def need_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{path}: {what} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: {what} is empty")


# per-instance power

def read_instances(path):
    need_file(path, "the power check's instance table")
    instances = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header {header} is not {COLUMNS}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            if any(value != value or abs(value) == float("inf") for value in values):
                raise InputError(f"{path}:{number}: a power is not finite: {line.strip()!r}")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], values[3])
    if not instances:
        raise InputError(f"{path}: no instance below the header")
    return instances


# routed DEF components and nets

NET_START = re.compile(r"^\s*-\s+(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")


def read_def(path):
    need_file(path, "the routed DEF")
    masters = {}
    nets = {}
    use_clock = set()
    section = None
    net = None
    in_connections = False
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "NETS"):
                    section = word
                continue
            if word == "END":
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                if word == "-":
                    fields = line.split()
                    masters[unescape(fields[1])] = fields[2]
                continue

            match = NET_START.match(line)
            if match:
                net = unescape(match.group(1))
                nets[net] = []
                rest = match.group(2)
                in_connections = True
            elif net is None:
                continue
            else:
                rest = line
            if in_connections:
                connections, plus, _ = rest.partition("+")
                for instance, pin in CONNECTION.findall(connections):
                    nets[net].append((unescape(instance), unescape(pin)))
                if plus:
                    in_connections = False
            use = NET_USE.search(rest)
            if use and use.group(1) == "CLOCK":
                use_clock.add(net)
            if rest.rstrip().endswith(";"):
                net = None
    if not masters:
        raise InputError(f"{path}: no COMPONENTS section")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    if section is not None:
        raise InputError(f"{path}: ends inside its {section} section")
    return masters, nets, use_clock


# units from the hierarchy in the names

def unit_depth(names):
    hierarchical = [name.split(".") for name in names if "." in name]
    depth = 1
    while hierarchical:
        firsts = {parts[depth - 1] for parts in hierarchical if len(parts) > depth}
        if len(firsts) != 1 or any(len(parts) <= depth for parts in hierarchical):
            break
        depth += 1
    return depth


def assign_units(names, partitions):
    depth = unit_depth(names)
    modules = {".".join(name.split(".")[:depth]) for name in names if name.count(".") >= depth}
    modules |= set(partitions)
    units = {}
    for name in names:
        parts = name.split(".")
        if len(parts) > depth:
            units[name] = ".".join(parts[:depth])
        elif len(parts) < depth:
            units[name] = TOP_ROW
        elif name in modules:
            units[name] = name
        else:
            # tie cells and buffers named after an instance (u_fft_38281)
            base = re.sub(r"(_\d+)+$", "", name)
            if base in modules:
                units[name] = base
            elif depth > 1:
                units[name] = ".".join(parts[:depth - 1])
            else:
                units[name] = TOP_ROW
    wrapper = next((".".join(name.split(".")[:depth - 1]) for name in names if name.count(".") >= depth), "")
    return units, depth, wrapper


# clock tree

def trace_clock(masters, nets, kinds, partition_clock_pins):
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net

    sink_nets = set()
    for instance, pins in pins_of.items():
        kind = kinds[instance]
        for pin, net in pins.items():
            if (kind == "register" and pin in REGISTER_CLOCK_PINS
                    or kind == "clock gate" and pin == "CLK"
                    or kind == "SRAM" and SRAM_CLOCK_PIN.match(pin)
                    or kind == "partition" and pin in partition_clock_pins[masters[instance]]):
                sink_nets.add(net)

    traced_buffers = set()
    multiplexers = set()
    clock_nets = set()
    roots = defaultdict(set)
    pending = list(sink_nets)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        drivers = 0
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                roots["port"].add(pin)
                drivers += 1
                continue
            kind = kinds[instance]
            pins = pins_of[instance]
            if kind == "buffer" and pin in BUFFER_OUTPUTS:
                traced_buffers.add(instance)
                pending.extend(pins[name] for name in pins if name == "A")
            elif kind == "clock gate" and pin == "GCLK":
                pending.extend(pins[name] for name in pins if name == "CLK")
            elif CLOCK_MUX.match(masters[instance]) and pin == "X":
                multiplexers.add(instance)
                pending.extend(pins[name] for name in pins if name in MUX_INPUTS)
            elif kind == "pad" and pin == PAD_OUTPUT:
                roots["pad"].add(instance)
            elif kind == "register" and pin in REGISTER_OUTPUTS:
                roots["register output"].add(instance)
            elif pin in TIE_OUTPUTS:
                roots["tie cell"].add(instance)
            else:
                continue
            drivers += 1
        if drivers == 0:
            roots["net without a known driver"].add(net)
    return traced_buffers, multiplexers, roots


def marked_buffers(nets, kinds, use_clock):
    buffers = set()
    for net in use_clock:
        for instance, pin in nets[net]:
            if instance != "PIN" and kinds[instance] == "buffer" and pin in BUFFER_OUTPUTS:
                buffers.add(instance)
    return buffers


# register groups

def register_group(name):
    base = name.split("$", 1)[0]
    if "$" not in name:
        base = re.sub(r"(_\d+)+$", "", base)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


class Level:
    def __init__(self, name, run):
        self.name = name
        self.power_file = os.path.join(run, "power", "instances.tsv")
        self.def_file = os.path.join(run, "layout", "final.def")
        self.report_file = os.path.join(run, "report.json")
        self.clock_ports = None
        self.instances = read_instances(self.power_file)
        self.masters, self.nets, self.use_clock = read_def(self.def_file)
        self.signoff_total = self.read_signoff_total()
        self.check_names()

    def read_signoff_total(self):
        need_file(self.report_file, "the sign-off run's report")
        try:
            report = json.load(open(self.report_file))
            return float(report["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{self.report_file}: no figures.power_mw ({error})")

    def check_names(self):
        listed = set(self.instances)
        placed = set(self.masters)
        if listed != placed:
            missing = sorted(placed - listed)
            extra = sorted(listed - placed)
            raise InputError(
                f"{self.power_file} lists {len(listed)} instances and {self.def_file} has {len(placed)}"
                f" components; {len(missing)} components have no power (first {missing[:3]}),"
                f" {len(extra)} instances are not in the DEF (first {extra[:3]})")
        for name, (cell, _) in self.instances.items():
            if self.masters[name] != cell:
                raise InputError(f"{name} is {cell} in {self.power_file} and {self.masters[name]} in {self.def_file}")

    def partitions(self, level_names):
        return {name: cell for name, cell in self.masters.items() if cell in level_names}

    def tabulate(self, levels):
        partition_names = self.partitions(levels)
        kinds = {}
        for name, cell in self.masters.items():
            if name in partition_names:
                kinds[name] = "partition"
                continue
            kinds[name] = next((kind for pattern, kind in MASTER_KINDS if pattern.match(cell)), None)
            if kinds[name] is None:
                raise InputError(f"{self.def_file}: {name} is a {cell}, a cell of no known kind"
                                 " (a partition needs its own --level)")

        clock_pins = {level.name: level.clock_ports for level in levels.values() if level.clock_ports is not None}
        traced, multiplexers, roots = trace_clock(self.masters, self.nets, kinds, clock_pins)
        marked = marked_buffers(self.nets, kinds, self.use_clock)
        self.traced, self.marked, self.multiplexers, self.roots = traced, marked, multiplexers, roots
        self.clock_ports = roots.get("port", set())
        for name, kind in kinds.items():
            if kind == "buffer":
                kinds[name] = "clock tree buffer" if name in traced | marked else "logic"

        self.units, self.depth, self.wrapper = assign_units(list(self.masters), partition_names)
        self.power = defaultdict(lambda: defaultdict(float))
        self.cells = defaultdict(lambda: defaultdict(int))
        self.registers = defaultdict(lambda: [0, 0.0])
        self.instances_total = 0.0
        for name, (cell, total) in self.instances.items():
            self.instances_total += total
            unit = self.units[name]
            if name in partition_names:
                partition = levels[cell]
                if total != 0.0:
                    raise InputError(f"{self.power_file}: partition {name} has {total} W of its own beside"
                                     f" {cell}'s run")
                for kind in KINDS:
                    self.power[unit][kind] += partition.kind_power[kind]
                    self.cells[unit][kind] += partition.kind_cells[kind]
                continue
            kind = kinds[name]
            self.power[unit][kind] += total
            self.cells[unit][kind] += 1
            if kind == "register":
                group = self.registers[register_group(name)]
                group[0] += 1
                group[1] += total

        self.partition_names = partition_names
        self.partition_levels = {cell: levels[cell] for cell in partition_names.values()}
        self.own_registers = sum(group[0] for group in self.registers.values())
        self.kind_power = {kind: sum(row[kind] for row in self.power.values()) for kind in KINDS}
        self.kind_cells = {kind: sum(row[kind] for row in self.cells.values()) for kind in KINDS}
        self.total = sum(self.kind_power.values())
        if abs(self.total * MW - self.signoff_total) > 1e-6 * max(1.0, self.signoff_total):
            raise InputError(f"{self.name}: the tables add up to {self.total * MW:.6f} mW and"
                             f" {self.report_file} gives {self.signoff_total:.6f} mW; the files are of different runs")


# reStructuredText

def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value):
    text = f"{value * MW:.3f}"
    return "0.000" if text == "-0.000" else text


def heading(text, mark):
    return [text, mark * len(text), ""]


def wrap(text, width=79):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def names_list(names, shown=8):
    names = sorted(names)
    text = ", ".join(f"``{name}``" for name in names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


def unit_label(level, unit):
    if unit in level.partition_names:
        return f"``{unit}``, {level.partition_names[unit]}'s own run"
    if unit == TOP_ROW:
        return TOP_ROW
    return f"``{unit}``"


def unit_rows(level, values, formatter):
    order = sorted((unit for unit in values if unit != TOP_ROW),
                   key=lambda unit: (-sum(level.power[unit].values()), unit))
    if TOP_ROW in values:
        order.append(TOP_ROW)
    rows = []
    for unit in order:
        cells = [formatter(values[unit][kind]) if level.cells[unit][kind] else "" for kind in KINDS]
        rows.append([unit_label(level, unit)] + cells + [formatter(sum(values[unit].values()))])
    totals = [formatter(sum(values[unit][kind] for unit in values))
              if any(level.cells[unit][kind] for unit in values) else "" for kind in KINDS]
    rows.append(["total"] + totals + [formatter(sum(sum(row.values()) for row in values.values()))])
    return rows


def level_section(level, register_rows):
    lines = heading(level.name, "-")
    count = len(level.instances)
    text = (f"``{level.power_file}`` lists {count:,} instances, the components of ``{level.def_file}``."
            f" Their total_w adds up to {mw(level.instances_total)} mW.")
    for partition, cell in sorted(level.partition_names.items()):
        text += (f" The partition ``{partition}`` appears there as one instance of cell {cell} with 0 W in"
                 f" every column. The sign-off counts it with the {mw(level.partition_levels[cell].total)} mW of"
                 f" {cell}'s own run, so its row carries {cell}'s table by kind.")
    text += (f" The tables add up to {mw(level.total)} mW, and ``{level.report_file}`` gives"
             f" {level.signoff_total:.3f} mW as the sign-off's total.")
    unnamed = [name for name in level.instances if level.units[name] == TOP_ROW and SYNTHESIS_NAME.match(name)]
    if unnamed:
        power = sum(level.instances[name][1] for name in unnamed)
        text += (f" The row top level holds {len(unnamed):,} cells that synthesis named ``_N_``, with"
                 f" {mw(power)} mW, whose units the names do not show.")
    lines += wrap(text)

    tree = level.traced | level.marked
    inverters = sum(1 for name in tree if level.masters[name].startswith("sg13g2_inv"))
    text = (f"The clock tree has {len(tree) - inverters:,} buffers and {inverters:,} inverters,"
            f" {len(tree):,} cells. {len(level.marked):,} drive a net marked USE CLOCK,"
            f" {len(level.traced):,} were reached by the trace and {len(level.traced & level.marked):,} by both.")
    starts = [f"{kind} {names_list(level.roots[kind])}"
              for kind in ("port", "pad", "register output", "tie cell", "net without a known driver")
              if level.roots.get(kind)]
    if level.multiplexers:
        text += f" The trace passed the clock multiplexers {names_list(level.multiplexers)}."
    text += (" It ended at " + "; ".join(starts) + ".") if starts else " It found no clock pin."
    lines += wrap(text)

    lines += heading(f"Power of {level.name} by unit and kind (mW)", "~")
    lines += simple_table(["unit"] + KINDS + ["total"], unit_rows(level, level.power, mw))
    lines += heading(f"Cells of {level.name} by unit and kind", "~")
    lines += simple_table(["unit"] + KINDS + ["total"], unit_rows(level, level.cells, lambda value: f"{value:,}"))

    groups = sorted(level.registers.items(), key=lambda item: (-item[1][1], item[0]))[:register_rows]
    lines += heading(f"Largest register groups of {level.name} (top {register_rows})", "~")
    lines += wrap(f"A group is a register's name without its bit indices and synthesis suffix, with the"
                  f" indices of generate blocks as ``[*]``. {len(level.registers):,} groups hold the"
                  f" {level.own_registers:,} registers of {level.name}'s own.")
    rows = [[f"``{name}``", f"{flops:,}", mw(power)] for name, (flops, power) in groups]
    lines += simple_table(["register group", "registers", "mW"], rows)
    return lines


def document(levels, title, register_rows):
    lines = heading(title, "=")
    sources = []
    for level in levels:
        sources += [level.power_file, level.def_file, level.report_file]
    lines += wrap(f"Generated by ``flow/scripts/power_table.py`` from "
                  + ", ".join(f"``{path}``" for path in sources) + ".")
    depth_note = [f"the first level below ``{level.wrapper}`` at {level.name}" if level.wrapper
                  else f"the first level at {level.name}" for level in levels]
    lines += wrap(
        "Power is the sign-off power check's, at the typical corner on the workload run, in mW."
        " A unit is the hierarchy that an instance's name shows: " + ", ".join(depth_note) + "."
        " Cells whose names show none are in the row top level: pads, the clock tree, repair buffers,"
        " and the logic that synthesis named ``_N_``.")
    lines += wrap(
        "Kinds follow the kit's cell names. RM_IHPSG13 macros are SRAMs, flip-flops and latches"
        " (scan flops and lockup latches included) are registers, slgcp and lgcp are clock gates,"
        " I/O pad cells, corner cells and bond pads are pads, and fill, decap, antenna, tie and I/O"
        " filler cells are counted together. A buffer, inverter or delay cell is a clock tree buffer"
        " when its output net is marked USE CLOCK in the routed DEF, or when a trace back from the"
        " clock pins of the registers, clock gates, SRAMs and partitions reaches it through buffers,"
        " inverters, clock gates and clock multiplexers. Every other cell is logic, the clock"
        " multiplexers included. A blank entry has no cell, and 0.000 a power under 0.5 uW. Each"
        " entry is rounded on its own, so a column's entries may miss its total in the last digit.")
    for level in levels:
        lines += level_section(level, register_rows)
    return "\n".join(lines).rstrip() + "\n"


def order_levels(levels):
    names = set(levels)
    done, order = set(), []
    while len(order) < len(levels):
        ready = [name for name in levels if name not in done
                 and set(levels[name].partitions(names).values()) <= done]
        if not ready:
            raise InputError("the levels contain each other: " + ", ".join(sorted(names - done)))
        for name in ready:
            done.add(name)
            order.append(name)
    return order


def main():
    parser = argparse.ArgumentParser(description="Tabulate a sign-off run's power by unit and kind of cell.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "RUN_DIR"),
                        help="a level and its sign-off run folder (power/instances.tsv, layout/final.def,"
                             " report.json); a partition's level must be given too")
    parser.add_argument("--title", default="Power by unit and kind of cell")
    parser.add_argument("--registers", type=int, default=40, help="rows of the register table")
    parser.add_argument("--out", help="file to write (default: standard output)")
    arguments = parser.parse_args()

    levels = {}
    try:
        for name, run in arguments.level:
            if name in levels:
                raise InputError(f"level {name} is given twice")
            levels[name] = Level(name, run)
        for name in order_levels(levels):
            levels[name].tabulate(levels)
        text = document(list(levels.values()), arguments.title, arguments.registers)
    except (InputError, OSError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out + ".tmp", "w") as target:
            target.write(text)
        os.replace(arguments.out + ".tmp", arguments.out)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

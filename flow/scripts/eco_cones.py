"""Patch from a routed netlist to a newly synthesized one, cone by cone."""

import hashlib
import os
import random
import re
import sys
from collections import defaultdict

# Random patterns, a third unbiased and the rest with each input mostly 1 or
# mostly 0, so that wide gates and carry chains switch too
PATTERN_GROUPS = [(2048, 0), (1024, 2), (1024, -2), (1024, 5), (1024, -5)]
WIDTH = sum(count for count, _ in PATTERN_GROUPS)
MASK = (1 << WIDTH) - 1

SEQUENTIAL_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False


LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]+?)\s*;'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;')


def read_liberty(path, masters):
    with open(path) as source:
        text = re.sub(r'/\*.*?\*/', ' ', source.read(), flags=re.S)
    types = {}
    stack = []
    master = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group('group'):
            kind = match.group('group')
            name = match.group('args').strip().strip('"')
            stack.append([kind, name, {}])
            if kind == 'cell':
                master = Master(name)
                masters[name] = master
            elif master is not None and kind in SEQUENTIAL_GROUPS:
                master.sequential = True
        elif match.group('close'):
            kind, name, attrs = stack.pop()
            parent = stack[-1][0] if stack else None
            if kind == 'type' and 'bit_from' in attrs:
                types[name] = (int(attrs['bit_from']), int(attrs['bit_to']))
            elif kind in ('pin', 'bus') and parent == 'cell' and master is not None:
                direction = attrs.get('direction', '')
                if kind == 'bus':
                    bus_type = attrs.get('bus_type', '')
                    if bus_type not in types:
                        sys.exit(f"eco_cones: bus {name} of {master.name} has an unknown type {bus_type}")
                    master.buses[name] = types[bus_type]
                master.direction[name] = direction
                if 'function' in attrs:
                    master.function[name] = attrs['function']
                if attrs.get('clock') == 'true':
                    master.clock_pins.add(name)
            elif kind == 'cell':
                master = None
        elif match.group('attr') and stack:
            stack[-1][2][match.group('attr')] = match.group('value').strip().strip('"')


def compile_function(text, pins):
    expression = text.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    names = set(re.findall(r'[A-Za-z_]\w*', expression))
    if not names <= set(pins):
        return None
    if re.fullmatch(r'\s*[01]\s*', expression):
        value = MASK if expression.strip() == '1' else 0
        return lambda values: value
    code = compile(expression.strip(), text, 'eval')
    return lambda values: eval(code, {}, values) & MASK


# gate-level Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[(){}\[\]:;,.#=])", re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            sys.exit(f"eco_cones: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == 'escaped':
            result.append(('name', match.group()[1:].replace('[', '\\[').replace(']', '\\]')))
        elif match.lastgroup:
            result.append((match.lastgroup, match.group()))
    return result


class Netlist:
    def __init__(self, path, masters, tag):
        self.tag = tag
        self.masters = masters
        self.insts = {}
        self.inputs = []
        self.outputs = []
        with open(path) as source:
            self.parse(tokens(source.read()))
        self.connect()

    def parse(self, items):
        position = 0
        ranges = {}

        def take(expected=None):
            nonlocal position
            kind, text = items[position]
            if expected is not None and text != expected:
                sys.exit(f"eco_cones: {self.tag}: expected {expected!r}, found {text!r}")
            position += 1
            return text

        def peek():
            return items[position][1]

        def expression():
            if peek() == '{':
                take('{')
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == '}':
                        return bits
            if peek() == ')':
                return [None]
            kind, text = items[position]
            take()
            if kind == 'constant':
                size, digits = text.split("'")
                if digits[0] not in 'bB':
                    sys.exit(f"eco_cones: {self.tag}: constant {text} not in binary")
                value = digits[1:].replace('_', '')
                width = int(size) if size else len(value)
                return [f"1'b{bit}" for bit in value.rjust(width, '0')[-width:]]
            if peek() == '[':
                take('[')
                index = take()
                take(']')
                return [f"{text}[{index}]"]
            if text in ranges:
                high, low = ranges[text]
                step = -1 if high >= low else 1
                return [f"{text}[{index}]" for index in range(high, low + step, step)]
            return [text]

        take('module')
        self.top = take()
        while take() != ';':
            pass
        while True:
            word = take()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'inout', 'wire'):
                bounds = None
                if peek() == '[':
                    take('[')
                    high = int(take())
                    take(':')
                    low = int(take())
                    take(']')
                    bounds = (high, low)
                while True:
                    name = take()
                    if bounds:
                        ranges[name] = bounds
                    if word in ('input', 'output'):
                        bits = [name] if not bounds else [
                            f"{name}[{index}]" for index in range(bounds[0], bounds[1] + (-1 if bounds[0] >= bounds[1] else 1), -1 if bounds[0] >= bounds[1] else 1)]
                        (self.inputs if word == 'input' else self.outputs).extend(bits)
                    if take() == ';':
                        break
                continue
            if word == 'assign':
                sys.exit(f"eco_cones: {self.tag}: assign statements are not read")
            master = word
            if peek() == '#':
                sys.exit(f"eco_cones: {self.tag}: parameters on {master} are not read")
            name = take()
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                pins[pin] = expression()
                take(')')
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
            self.insts[name] = (master, pins)

    def connect(self):
        # Masters without Liberty (bond pads, pad ring fillers) take part in
        # no logic, so their pins are left out.
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.physical = set()
        for name, (master_name, connections) in self.insts.items():
            master = self.masters.get(master_name)
            if master is None:
                self.physical.add(master_name)
                continue
            bits = {}
            for pin, nets in connections.items():
                if pin in master.buses:
                    high, low = master.buses[pin]
                    step = -1 if high >= low else 1
                    indexes = list(range(high, low + step, step))
                    if len(indexes) != len(nets):
                        sys.exit(f"eco_cones: {self.tag}: {name}/{pin} has {len(nets)} bits for {len(indexes)}")
                    for index, net in zip(indexes, nets):
                        bits[f"{pin}[{index}]"] = (net, pin)
                elif len(nets) == 1:
                    bits[pin] = (nets[0], pin)
                else:
                    sys.exit(f"eco_cones: {self.tag}: {name}/{pin} is no bus of {master_name}")
            self.pins[name] = {}
            for bit, (net, pin) in bits.items():
                if net is None:
                    continue
                self.pins[name][bit] = net
                direction = master.direction.get(pin)
                if direction == 'output':
                    if net in self.driver:
                        sys.exit(f"eco_cones: {self.tag}: net {net} has two drivers")
                    self.driver[net] = (name, bit)
                elif direction == 'input':
                    self.loads[net].append((name, bit))
        for port in self.inputs:
            self.driver[port] = ('', port)

    def master(self, inst):
        return self.masters[self.insts[inst][0]]

    def is_combinational(self, inst):
        master = self.master(inst)
        return not master.sequential and bool(master.function)


REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9]+_$')


def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


# Signatures: every net's value over the patterns, with registers, macro
# outputs and input ports drawn at random by name, so that both netlists see
# the same values. Equal signatures can still hide a difference on patterns
# that were not drawn, so the changed layout must be proved against the RTL
# afterwards.

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'big')
    draw = random.Random(seed)
    value = 0
    shift = 0
    for count, bias in PATTERN_GROUPS:
        bits = draw.getrandbits(count)
        for _ in range(abs(bias)):
            more = draw.getrandbits(count)
            bits = bits | more if bias > 0 else bits & more
        value |= bits << shift
        shift += count
    return value


class Signatures:
    def __init__(self, netlist, leaf_index):
        self.netlist = netlist
        self.value = {}
        self.support = {}
        self.leaf_key = {}
        self.functions = {}
        for net, (inst, pin) in netlist.driver.items():
            if inst == '':
                self.set_leaf(net, 'port:' + pin, leaf_index)
            elif netlist.is_combinational(inst):
                continue
            else:
                key = register_key(inst) if netlist.master(inst).sequential else inst
                self.set_leaf(net, f"out:{key}/{pin}", leaf_index)
        order = self.order()
        for inst in order:
            master = netlist.master(inst)
            values = {}
            support = 0
            for pin, net in netlist.pins[inst].items():
                if master.direction.get(pin) != 'input':
                    continue
                values[pin] = self.get(net, leaf_index)
                support |= self.support[net]
            for pin, net in netlist.pins[inst].items():
                if master.direction.get(pin) != 'output':
                    continue
                function = self.function_of(master, pin)
                if function is None:
                    sys.exit(f"eco_cones: {netlist.tag}: cannot evaluate {master.name}/{pin}")
                self.value[net] = function(values)
                self.support[net] = support if master.function[pin] not in ('0', '1') else 0

    def function_of(self, master, pin):
        key = (master.name, pin)
        if key not in self.functions:
            inputs = [name for name, direction in master.direction.items() if direction == 'input']
            self.functions[key] = compile_function(master.function[pin], inputs)
        return self.functions[key]

    def set_leaf(self, net, key, leaf_index):
        if key not in leaf_index:
            leaf_index[key] = len(leaf_index)
        self.leaf_key[net] = key
        self.value[net] = leaf_value(key)
        self.support[net] = 1 << leaf_index[key]

    def get(self, net, leaf_index):
        if net not in self.value:
            if net.startswith("1'b"):
                self.value[net] = MASK if net == "1'b1" else 0
                self.support[net] = 0
            else:
                self.set_leaf(net, f"undriven:{self.netlist.tag}:{net}", leaf_index)
        return self.value[net]

    def order(self):
        netlist = self.netlist
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for inst in netlist.insts:
            if inst not in netlist.pins or not netlist.is_combinational(inst):
                continue
            master = netlist.master(inst)
            count = 0
            for pin, net in netlist.pins[inst].items():
                if master.direction.get(pin) != 'input':
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] and netlist.is_combinational(driver[0]):
                    count += 1
                    readers[driver[0]].append(inst)
            waiting[inst] = count
            if count == 0:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for reader in readers[inst]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(waiting):
            sys.exit(f"eco_cones: {netlist.tag}: combinational loop")
        return order


# layout

def read_locations(path):
    locations = {}
    with open(path) as source:
        text = source.read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        sys.exit(f"eco_cones: no COMPONENTS in {path}")
    for match in re.finditer(r'-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             text[start:end]):
        locations[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return locations


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: eco_cones.py LAYOUT.v LAYOUT.def FROZEN_SYNTH.v NEW_SYNTH.v PATCH REPORT")
    layout_path, def_path, frozen_path, patched_path, patch_path, report_path = sys.argv[1:7]
    masters = {}
    for path in os.environ['LIB_SLOW'].split() + os.environ['MACRO_LIBS_SLOW'].split():
        read_liberty(path, masters)
    scan_out = os.environ['SCAN_OUT_PORT']
    fanout_limit = int(os.environ['CTS_CLUSTER_SIZE'])

    layout = Netlist(layout_path, masters, 'layout')
    patched = Netlist(patched_path, masters, 'new')
    frozen = Netlist(frozen_path, masters, 'frozen')
    locations = read_locations(def_path)

    leaf_index = {}
    old = Signatures(layout, leaf_index)
    new = Signatures(patched, leaf_index)
    report = []

    def is_register(netlist, inst):
        return inst in netlist.pins and netlist.master(inst).sequential

    # registers by name, with the suffix of their kind as a second chance
    layout_registers = {register_key(inst): inst for inst in layout.insts if is_register(layout, inst)}
    frozen_registers = {register_key(inst) for inst in frozen.insts if is_register(frozen, inst)}
    pairs = {}
    added = []
    for inst in patched.insts:
        if not is_register(patched, inst):
            continue
        if inst in layout.insts:
            pairs[inst] = inst
        elif register_key(inst) in layout_registers:
            pairs[inst] = layout_registers[register_key(inst)]
        else:
            added.append(inst)
    paired = {register_key(inst) for inst in pairs.values()}
    removed = sorted(inst for key, inst in layout_registers.items()
                     if key in frozen_registers and key not in paired)
    missing = sorted(frozen_registers - set(layout_registers))
    if missing:
        sys.exit(f"eco_cones: registers of the frozen netlist missing in the layout: {', '.join(missing[:10])}")

    # a partition's scan pins and the scan outputs, which stitching rewired
    def stitched(inst, pin):
        master = patched.master(inst)
        return not master.sequential and re.fullmatch(r'scan_(in|out)\[\d+\]', pin)

    # clock root of a pin: back through buffers and inverters to the first other driver
    def clock_root(netlist, signatures, net):
        inverted = False
        while True:
            if signatures.support.get(net, 1) == 0:
                return (f"constant {signatures.value[net] & 1}", False)
            driver = netlist.driver.get(net)
            if driver is None:
                return (f"undriven {net}", inverted)
            inst, pin = driver
            if inst == '' or not netlist.is_combinational(inst):
                return (signatures.leaf_key[net], inverted)
            master = netlist.master(inst)
            function = master.function.get(pin, '').replace(' ', '')
            inputs = [name for name, direction in master.direction.items() if direction == 'input']
            if len(inputs) != 1 or function not in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}"):
                return (f"gate {inst}/{pin}", inverted)
            inverted ^= function != inputs[0]
            net = netlist.pins[inst][inputs[0]]

    # endpoints: register and macro inputs, output ports
    changed = []
    for inst in patched.insts:
        if inst not in patched.pins:
            continue
        master = patched.master(inst)
        if master.function and not master.sequential:
            continue
        target = pairs.get(inst, inst if not master.sequential else None)
        if target is None:
            continue
        if target not in layout.pins:
            sys.exit(f"eco_cones: {inst} of the new netlist is missing in the layout")
        for pin, net in sorted(patched.pins[inst].items()):
            if master.direction.get(pin.split('[')[0]) != 'input' or stitched(inst, pin):
                continue
            layout_net = layout.pins[target].get(pin)
            if pin.split('[')[0] in master.clock_pins:
                if layout_net is None or clock_root(patched, new, net) != clock_root(layout, old, layout_net):
                    sys.exit(f"eco_cones: the clock of {inst}/{pin} changed, which this patch does not cover")
                continue
            old_value = old.get(layout_net, leaf_index) if layout_net else None
            if new.get(net, leaf_index) != old_value:
                changed.append((target, pin, net))
    for port in patched.outputs:
        if port.startswith(scan_out):
            continue
        if port not in layout.outputs:
            sys.exit(f"eco_cones: output {port} is missing in the layout")
        if new.get(port, leaf_index) != old.get(port, leaf_index):
            changed.append(('', port, port))

    # Layout nets by signature. Constants, clock nets and nets that only the
    # scan chains or antenna diodes read are left out.
    def functional_load(inst, pin):
        master = layout.master(inst)
        if pin in ('SCD', 'SCE') or pin.split('[')[0] in master.clock_pins:
            return False
        return 'output' in master.direction.values()

    by_signature = defaultdict(list)
    for net, value in old.value.items():
        if value in (0, MASK) or net not in layout.driver:
            continue
        loads = layout.loads.get(net, [])
        if any(pin.split('[')[0] in layout.master(inst).clock_pins for inst, pin in loads):
            continue
        if not any(functional_load(inst, pin) for inst, pin in loads) and net not in layout.outputs:
            continue
        by_signature[value].append(net)

    def place_of_net(net):
        inst = layout.driver[net][0]
        return locations.get(inst)

    def distance(a, b):
        if a is None or b is None:
            return 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # patch records
    lines = []
    new_cells = []
    reused = set()
    counters = defaultdict(int)

    def fresh(prefix):
        counters[prefix] += 1
        return f"eco_{prefix}_{counters[prefix]}"

    # new registers: scan twins, their outputs named as in the new netlist
    new_outputs = {}
    for inst in added:
        master = patched.master(inst)
        twin = re.sub(r'^sg13g2_dfrbp(q?)_(\d+)$', r'sg13g2_sdfrbp\1_\2', master.name)
        if twin == master.name:
            sys.exit(f"eco_cones: new register {inst} ({master.name}) has no scan twin")
        lines.append(f"inst {inst} {twin}")
        for pin, net in patched.pins[inst].items():
            if master.direction.get(pin) == 'output':
                name = net if net not in layout.driver and not net.startswith('eco_') else fresh('net')
                lines.append(f"net {name}")
                lines.append(f"connect {inst} {pin} {name}")
                new_outputs[net] = name

    def layout_leaf(net):
        key = new.leaf_key[net]
        if net in new_outputs:
            return new_outputs[net]
        if key.startswith('undriven:'):
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        if key.startswith('port:'):
            return net
        inst, pin = patched.driver[net]
        target = pairs.get(inst, inst)
        layout_net = layout.pins.get(target, {}).get(pin)
        if layout_net is None:
            name = fresh('net')
            lines.append(f"net {name}")
            lines.append(f"connect {target} {pin} {name}")
            layout.pins.setdefault(target, {})[pin] = name
            return name
        return layout_net

    # A net of the new netlist becomes a layout net of the same signature and
    # support where there is one, the nearest to the register being built
    # with room under the fanout limit first. Else its gate is copied, and so
    # on down the cone; buffers are left out, for repair to put back.
    built = {}

    def build(net, near):
        if net in built:
            return built[net]
        value = new.get(net, leaf_index)
        if net.startswith("1'b") or (new.support[net] == 0 and value in (0, MASK)):
            result = f"const{1 if value == MASK else 0}"
        elif net in new.leaf_key:
            result = layout_leaf(net)
        else:
            candidates = [candidate for candidate in by_signature.get(value, [])
                          if old.support[candidate] == new.support[net]]
            if candidates:
                result = min(candidates, key=lambda candidate: (
                    len(layout.loads.get(candidate, [])) >= fanout_limit,
                    distance(place_of_net(candidate), near), candidate))
                reused.add(result)
            else:
                inst, pin = patched.driver[net]
                master = patched.master(inst)
                inputs = {name: patched.pins[inst][name] for name, direction in master.direction.items()
                          if direction == 'input' and name in patched.pins[inst]}
                function = master.function.get(pin, '').replace(' ', '')
                if len(inputs) == 1 and function == next(iter(inputs)):
                    result = build(next(iter(inputs.values())), near)
                else:
                    cell = fresh('cell')
                    result = fresh('net')
                    lines.append(f"inst {cell} {master.name}")
                    lines.append(f"net {result}")
                    lines.append(f"connect {cell} {pin} {result}")
                    new_cells.append((cell, inst))
                    built[net] = result
                    for input_pin, input_net in sorted(inputs.items()):
                        attach(cell, input_pin, build(input_net, near))
        built[net] = result
        return result

    def attach(inst, pin, source):
        if source.startswith('const'):
            lines.append(f"tie {inst} {pin} {source[-1]}")
        else:
            lines.append(f"connect {inst} {pin} {source}")

    # Where a register is placed: among the layout's registers that read it
    # through the new logic, else among those that feed it.
    def near_of_new_register(inst):
        places = []
        start = [net for pin, net in patched.pins[inst].items()
                 if patched.master(inst).direction.get(pin) == 'output']
        seen = set(start)
        frontier = list(start)
        while frontier:
            net = frontier.pop()
            for reader, pin in patched.loads.get(net, []):
                if patched.is_combinational(reader):
                    for out_pin, out_net in patched.pins[reader].items():
                        if patched.master(reader).direction.get(out_pin) == 'output' and out_net not in seen:
                            seen.add(out_net)
                            frontier.append(out_net)
                elif pairs.get(reader, reader if not patched.master(reader).sequential else None) in locations:
                    places.append(locations[pairs.get(reader, reader)])
        if not places:
            for pin, net in patched.pins[inst].items():
                if net in new.leaf_key or net not in patched.driver:
                    continue
                support = new.support[net]
                for key, index in leaf_index.items():
                    if support >> index & 1 and key.startswith('out:'):
                        name = key[4:].rsplit('/', 1)[0]
                        register = layout_registers.get(name, name)
                        if register in locations:
                            places.append(locations[register])
        if not places:
            return None
        return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

    # changed endpoints
    for target, pin, net in changed:
        near = locations.get(target) if target else None
        source = build(net, near)
        if target == '':
            sys.exit(f"eco_cones: output port {pin} changed, which this patch does not cover")
        attach(target, pin, source)

    # scan chains of the layout, element by element: scan flops, lockup
    # latches and partition segments, through buffers, to the output pad
    def is_scan_flop(inst):
        return inst in layout.insts and 'SCD' in layout.master(inst).direction

    def outputs_of(netlist, inst):
        master = netlist.master(inst)
        return [net for pin, net in netlist.pins[inst].items() if master.direction.get(pin) == 'output']

    def is_buffer(netlist, inst):
        master = netlist.master(inst)
        inputs = [pin for pin, direction in master.direction.items() if direction == 'input']
        functions = [function.replace(' ', '') for function in master.function.values()]
        return netlist.is_combinational(inst) and len(inputs) == 1 and len(functions) == 1 and \
            functions[0] in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}")

    def scan_next(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.loads.get(current, []):
                master = layout.master(inst)
                if pin == 'SCD' or re.fullmatch(r'scan_in\[\d+\]', pin):
                    found.append((inst, pin))
                elif master.sequential and not is_scan_flop(inst) and pin == 'D':
                    found.append((inst, pin))
                elif layout.is_combinational(inst) and any(net.startswith(scan_out + '[') and net in layout.outputs
                                                           for net in outputs_of(layout, inst)):
                    found.append((inst, ''))
                elif is_buffer(layout, inst):
                    stack.extend(outputs_of(layout, inst))
        return found

    chains = []
    scan_in = os.environ['SCAN_IN_PORT']
    for port in sorted(layout.inputs, key=lambda name: [int(part) if part.isdigit() else part
                                                        for part in re.split(r'(\d+)', name)]):
        if not re.fullmatch(re.escape(scan_in) + r'\[\d+\]', port):
            continue
        pads = [inst for inst, pin in layout.loads[port] if layout.is_combinational(inst)]
        net = outputs_of(layout, pads[0])[0] if pads else port
        chain = []
        while True:
            step = scan_next(net)
            if len(step) != 1:
                sys.exit(f"eco_cones: scan chain from {port} forks or ends at {net}")
            inst, pin = step[0]
            if pin == '':
                break
            chain.append(inst)
            if pin.startswith('scan_in'):
                net = layout.pins[inst][pin.replace('scan_in', 'scan_out')]
            else:
                net = layout.pins[inst]['Q']
        chains.append((port, chain))

    def chain_of(inst):
        for index, (port, chain) in enumerate(chains):
            if inst in chain:
                return index
        return None

    def flops_in(chain):
        return sum(1 for inst in chain if inst in added or is_scan_flop(inst))

    lengths_before = [flops_in(chain) for _, chain in chains]

    # new registers: clock leaf, reset and data cones, scan enable, stitch
    taken = set()
    stitches = []
    for inst in added:
        master = patched.master(inst)
        near = near_of_new_register(inst)
        for pin, net in sorted(patched.pins[inst].items()):
            if master.direction.get(pin) != 'input':
                continue
            if pin in master.clock_pins:
                root = clock_root(patched, new, net)
                leaves = []
                for other in layout_registers.values():
                    if not is_scan_flop(other):
                        continue
                    clock_net = layout.pins[other]['CLK']
                    if clock_root(layout, old, clock_net) != root:
                        continue
                    sinks = len(layout.loads[clock_net])
                    if sinks < fanout_limit:
                        leaves.append((distance(locations.get(other), near), clock_net))
                if not leaves:
                    sys.exit(f"eco_cones: no clock leaf of {root[0]} with room for {inst}")
                clock_net = min(leaves)[1]
                lines.append(f"connect {inst} {pin} {clock_net}")
                layout.loads[clock_net].append((inst, pin))
                continue
            attach(inst, pin, build(net, near))

        # stitched behind the nearest flop of the same clock whose successor is one too
        root = clock_root(patched, new, patched.pins[inst]['CLK'])
        options = []
        for index, (port, chain) in enumerate(chains):
            for position, before in enumerate(chain[:-1]):
                after = chain[position + 1]
                if before in taken or not (is_scan_flop(before) and is_scan_flop(after)):
                    continue
                if '.stage1' in before or '.stage2' in before:
                    continue
                if clock_root(layout, old, layout.pins[before]['CLK']) != root or \
                        clock_root(layout, old, layout.pins[after]['CLK']) != root:
                    continue
                options.append((distance(locations.get(before), near), index, position, before, after))
        if not options:
            sys.exit(f"eco_cones: no place in a scan chain for {inst}")
        _, index, position, before, after = min(options)
        taken.add(before)
        lines.append(f"connect {inst} SCD {layout.pins[before]['Q']}")
        lines.append(f"connect {inst} SCE {layout.pins[before]['SCE']}")
        lines.append(f"connect {after} SCD {new_outputs[patched.pins[inst]['Q']]}")
        chains[index][1].insert(position + 1, inst)
        stitches.append((inst, index, before, after))

    # removed registers leave their chains; their cones are swept in the layout
    for inst in removed:
        index = chain_of(inst)
        if index is not None:
            chain = chains[index][1]
            position = chain.index(inst)
            if position + 1 < len(chain):
                lines.append(f"connect {chain[position + 1]} SCD {layout.pins[inst]['SCD']}")
            chain.remove(inst)
        lines.append(f"remove {inst}")

    lengths_after = [flops_in(chain) for _, chain in chains]

    with open(patch_path, 'w') as out:
        out.write(''.join(line + '\n' for line in lines))

    # report
    report.append(f"registers: {len(pairs)} kept, {len(added)} new, {len(removed)} removed")
    for inst in added:
        report.append(f"  new      {inst}")
    for inst in removed:
        report.append(f"  removed  {inst}")
    report.append(f"changed inputs: {len(changed)}")
    for target, pin, net in changed:
        report.append(f"  {target or 'port'}/{pin}")
    report.append(f"copied cells: {len(new_cells)}, layout nets taken as they are: {len(reused)}")
    for cell, origin in new_cells:
        report.append(f"  {cell:12s} {patched.insts[origin][0]:18s} from {origin}")
    for inst, index, before, after in stitches:
        report.append(f"scan: {inst} on chain {index} ({chains[index][0]}) between {before} and {after}")
    report.append("scan chain flops before: " + ", ".join(map(str, lengths_before)))
    report.append("scan chain flops after:  " + ", ".join(map(str, lengths_after)))
    spread = 100.0 * (max(lengths_after) - min(lengths_after)) / min(lengths_after)
    report.append(f"scan chain spread: {spread:.2f}%")
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))
    if spread > float(os.environ['SCAN_BALANCE_PCT']):
        sys.exit(f"eco_cones: the scan chains differ by {spread:.2f}%, over {os.environ['SCAN_BALANCE_PCT']}%")


if __name__ == '__main__':
    main()

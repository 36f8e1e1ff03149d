"""Plan of a metal-only change: the patched synthesis mapped onto spare cells.

Every changed or new register input of the patched synthesis is rebuilt from
layout nets of the same function where there are some, and otherwise from its
gates, each decomposed into the spare mix (inverter, NAND2, NOR2, AND2, OR2,
2:1 multiplexer, XOR2) and given a spare cell of the nearest cluster that has
one free. New registers become spare flops on a clock leaf of their clock with
room under the fan-out limit and the nearest arrival, and join a scan chain
between two rising-edge flops of the core clock. No cell is added, removed or
moved: the plan only connects pins to nets.
"""

import os
import re
import sys
from collections import defaultdict
from functools import lru_cache

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import (MASK, Netlist, Signatures, read_liberty,  # noqa: E402
                       read_locations, register_key)
from itertools import combinations  # noqa: E402

SPARE = re.compile(r'^spare_c(\d+)_(inv|nand|nor|and|or|mux|xor|flop)(\d?)$')
GATE_PINS = {
    'inv': (['A'], 'Y'), 'nand': (['A', 'B'], 'Y'), 'nor': (['A', 'B'], 'Y'),
    'and': (['A', 'B'], 'X'), 'or': (['A', 'B'], 'X'), 'xor': (['A', 'B'], 'X'),
    'mux': (['A0', 'A1', 'S'], 'X'),
}
TRUTH = {
    'inv': lambda a: ~a, 'nand': lambda a, b: ~(a & b), 'nor': lambda a, b: ~(a | b),
    'and': lambda a, b: a & b, 'or': lambda a, b: a | b, 'xor': lambda a, b: a ^ b,
    'mux': lambda a0, a1, s: (a0 & ~s) | (a1 & s),
}


def fail(message):
    sys.exit(f"metal_eco_map: {message}")


# Liberty functions as trees: ('var', name), ('const', 0|1), ('not', x),
# ('and', x, y), ('or', x, y), ('xor', x, y)

@lru_cache(maxsize=None)
def parse_function(text):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == '(':
            node = either()
            if take() != ')':
                fail(f"cannot read function {text}")
        elif item == '!':
            node = ('not', primary())
        elif item in ('0', '1'):
            node = ('const', int(item))
        elif re.fullmatch(r'[A-Za-z_]\w*', item):
            node = ('var', item)
        else:
            fail(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', ')', '^')):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, both())
        return node

    tree = either()
    if position != len(items):
        fail(f"cannot read function {text}")
    return tree


def evaluate_tree(tree, inputs, full):
    kind = tree[0]
    if kind == 'var':
        return inputs[tree[1]]
    if kind == 'const':
        return full if tree[1] else 0
    if kind == 'not':
        return evaluate_tree(tree[1], inputs, full) ^ full
    a = evaluate_tree(tree[1], inputs, full)
    b = evaluate_tree(tree[2], inputs, full)
    return {'and': a & b, 'or': a | b, 'xor': a ^ b}[kind]


class Logic:
    """Spare-mix gates with structural hashing. A signal is ('net', name),
    ('const', 0|1) or ('gate', index)."""

    def __init__(self):
        self.gates = []
        self.index = {}

    def gate(self, kind, inputs):
        key = (kind, tuple(inputs))
        if key not in self.index:
            self.index[key] = ('gate', len(self.gates))
            self.gates.append([kind, list(inputs)])
        return self.index[key]

    def kind_of(self, signal):
        return self.gates[signal[1]][0] if signal[0] == 'gate' else None

    def inputs_of(self, signal):
        return self.gates[signal[1]][1]

    def invert(self, signal):
        if signal[0] == 'const':
            return ('const', 1 - signal[1])
        kind = self.kind_of(signal)
        if kind == 'inv':
            return self.inputs_of(signal)[0]
        if kind == 'and':
            return self.gate('nand', self.inputs_of(signal))
        if kind == 'or':
            return self.gate('nor', self.inputs_of(signal))
        if kind == 'nand':
            return self.gate('and', self.inputs_of(signal))
        if kind == 'nor':
            return self.gate('or', self.inputs_of(signal))
        return self.gate('inv', [signal])

    def both(self, a, b):
        for x, y in ((a, b), (b, a)):
            if x[0] == 'const':
                return y if x[1] else ('const', 0)
        if a == b:
            return a
        if self.kind_of(a) == 'inv' and self.kind_of(b) == 'inv':
            return self.gate('nor', [self.inputs_of(a)[0], self.inputs_of(b)[0]])
        return self.gate('and', [a, b])

    def either(self, a, b):
        for x, y in ((a, b), (b, a)):
            if x[0] == 'const':
                return ('const', 1) if x[1] else y
        if a == b:
            return a
        if self.kind_of(a) == 'inv' and self.kind_of(b) == 'inv':
            return self.gate('nand', [self.inputs_of(a)[0], self.inputs_of(b)[0]])
        # (p & !s) | (q & s) is a multiplexer, with !s an inverter or a layout
        # net of the complementary function
        for x, y in ((a, b), (b, a)):
            if self.kind_of(x) == 'and' and self.kind_of(y) == 'and':
                for p, not_s in (self.inputs_of(x), self.inputs_of(x)[::-1]):
                    for q, s in (self.inputs_of(y), self.inputs_of(y)[::-1]):
                        if not_s[0] == 'tap' and s[0] == 'tap' and not_s[1] == s[1] ^ MASK:
                            return self.gate('mux', [p, q, s])
                for p, not_s in (self.inputs_of(x), self.inputs_of(x)[::-1]):
                    if self.kind_of(not_s) != 'inv':
                        continue
                    s = self.inputs_of(not_s)[0]
                    for q, other in (self.inputs_of(y), self.inputs_of(y)[::-1]):
                        if other == s:
                            return self.gate('mux', [p, q, s])
        return self.gate('or', [a, b])

    def exclusive(self, a, b):
        for x, y in ((a, b), (b, a)):
            if x[0] == 'const':
                return self.invert(y) if x[1] else y
        return self.gate('xor', [a, b])

    def build_tree(self, tree, inputs):
        kind = tree[0]
        if kind == 'var':
            return inputs[tree[1]]
        if kind == 'const':
            return ('const', tree[1])
        if kind == 'not':
            return self.invert(self.build_tree(tree[1], inputs))
        a = self.build_tree(tree[1], inputs)
        b = self.build_tree(tree[2], inputs)
        return {'and': self.both, 'or': self.either, 'xor': self.exclusive}[kind](a, b)


def main():
    if len(sys.argv) not in (8, 9):
        sys.exit("usage: metal_eco_map.py LAYOUT.v LAYOUT.def PATCHED_SYNTH.v ARRIVALS_SLOW ARRIVALS_FAST PLAN REPORT [PAIRS]")
    layout_path, def_path, patched_path, slow_path, fast_path, plan_path, report_path = sys.argv[1:8]
    # PAIRS names the spare flop that took each new register: the plan writes
    # it, and a check of the changed layout reads it
    pairs_path = sys.argv[8] if len(sys.argv) == 9 else plan_path + '.pairs'
    check = len(sys.argv) == 9
    masters = {}
    for path in os.environ['LIB_SLOW'].split() + os.environ['MACRO_LIBS_SLOW'].split():
        read_liberty(path, masters)
    fanout_limit = int(os.environ['CTS_CLUSTER_SIZE'])
    reach = float(os.environ.get('SPARE_DISTANCE', '200'))

    layout = Netlist(layout_path, masters, 'layout')
    patched = Netlist(patched_path, masters, 'patched')

    # On a changed layout, each spare flop that took a new register goes by
    # that register's name, so that both netlists draw the same values for it.
    if check:
        with open(pairs_path) as source:
            renames = dict(line.split()[::-1] for line in source if line.strip())
        for spare, register in renames.items():
            if spare not in layout.insts:
                fail(f"{spare} of {pairs_path} is not in {layout_path}")
            layout.insts[register] = layout.insts.pop(spare)
            layout.pins[register] = layout.pins.pop(spare)
            for net, (inst, pin) in list(layout.driver.items()):
                if inst == spare:
                    layout.driver[net] = (register, pin)
            for net, loads in layout.loads.items():
                layout.loads[net] = [(register if inst == spare else inst, pin) for inst, pin in loads]
    locations = read_locations(def_path)
    dbu = 1000
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', open(def_path).read(4096))
    if match:
        dbu = int(match.group(1))

    # clock pin arrivals of the layout's registers, ns at the slow and fast corners
    by_corner = []
    for path in (slow_path, fast_path):
        values = {}
        with open(path) as source:
            for line in source:
                parts = line.split()
                if len(parts) == 2 and parts[0] != 'register':
                    values[parts[0]] = float(parts[1])
        if not values:
            fail(f"no arrivals in {path}")
        by_corner.append(values)
    arrival = {name: (by_corner[0][name], by_corner[1][name]) for name in by_corner[0] if name in by_corner[1]}

    leaf_index = {}
    old = Signatures(layout, leaf_index)
    new = Signatures(patched, leaf_index)
    report = []
    lines = []

    def is_register(netlist, inst):
        return inst in netlist.pins and netlist.master(inst).sequential

    # spare cells by cluster and kind, all of them free and tied
    spares = defaultdict(list)
    for inst in layout.insts:
        found = SPARE.match(inst)
        if found:
            spares[found.group(2)].append(inst)
    if not spares:
        fail("the layout has no spare cells")
    free = {kind: sorted(names) for kind, names in spares.items()}

    # registers of the layout, spares and the scan chains' lockup latches aside
    layout_registers = {register_key(inst): inst for inst in layout.insts
                        if is_register(layout, inst) and not SPARE.match(inst)
                        and not inst.startswith('scan_lockup_')}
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
    removed = sorted(inst for key, inst in layout_registers.items() if key not in paired)
    if removed:
        fail(f"registers of the layout missing in the patched synthesis, which wiring cannot remove: {', '.join(removed[:10])}")

    def stitched(inst, pin):
        master = patched.master(inst)
        return not master.sequential and re.fullmatch(r'scan_(in|out)\[\d+\]', pin)

    # clock root: back through buffers and inverters to the first other driver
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

    # clock source: as the root, but on through clock gates to a port
    def clock_source(netlist, signatures, net):
        inverted = False
        for _ in range(100):
            root, flip = clock_root(netlist, signatures, net)
            inverted ^= flip
            found = re.match(r'gate (\S+)/(\S+)$', root) or re.match(r'out:(\S+)/(\S+)$', root)
            if not found:
                return (root, inverted)
            inst = found.group(1)
            if inst not in netlist.insts:
                inst = next((name for name in netlist.insts if register_key(name) == inst), inst)
            master = netlist.master(inst) if inst in netlist.pins else None
            clocks = [pin for pin in (master.clock_pins if master else ())
                      if pin in netlist.pins[inst]]
            if not clocks or master.name.startswith('sg13g2_sdf') or master.name.startswith('sg13g2_df'):
                return (root, inverted)
            net = netlist.pins[inst][clocks[0]]
        return ('loop', inverted)

    # changed endpoints: register and macro inputs, output ports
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
            fail(f"{inst} of the patched synthesis is missing in the layout")
        for pin, net in sorted(patched.pins[inst].items()):
            if master.direction.get(pin.split('[')[0]) != 'input' or stitched(inst, pin):
                continue
            layout_net = layout.pins[target].get(pin)
            if pin.split('[')[0] in master.clock_pins:
                if layout_net is None or clock_root(patched, new, net) != clock_root(layout, old, layout_net):
                    fail(f"the clock of {inst}/{pin} changed, which wiring alone does not cover")
                continue
            old_value = old.get(layout_net, leaf_index) if layout_net else None
            if new.get(net, leaf_index) != old_value:
                changed.append((target, pin, net))
    for port in patched.outputs:
        if port.startswith(os.environ['SCAN_OUT_PORT']):
            continue
        if port not in layout.outputs:
            fail(f"output {port} is missing in the layout")
        if new.get(port, leaf_index) != old.get(port, leaf_index):
            fail(f"output port {port} changed, which this plan does not cover")

    # layout nets by signature; constants, clock nets, spare ties and nets
    # read only by scan pins are left out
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

    def place(inst):
        return locations.get(inst)

    def distance(a, b):
        if a is None or b is None:
            return 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def um(value):
        return value / dbu

    def net_place(net):
        driver = layout.driver.get(net)
        return place(driver[0]) if driver and driver[0] else None

    # new registers take spare flops first, near the registers they talk to
    def near_of_register(inst):
        places = []
        for pin, net in patched.pins[inst].items():
            direction = patched.master(inst).direction.get(pin)
            nets = [net]
            seen = set()
            while nets and len(places) < 64:
                current = nets.pop()
                if current in seen:
                    continue
                seen.add(current)
                if direction == 'output':
                    for reader, reader_pin in patched.loads.get(current, []):
                        if patched.is_combinational(reader):
                            nets.extend(out for out_pin, out in patched.pins[reader].items()
                                        if patched.master(reader).direction.get(out_pin) == 'output')
                        elif pairs.get(reader) in locations:
                            places.append(locations[pairs[reader]])
                else:
                    driver = patched.driver.get(current)
                    if not driver or driver[0] == '' or patched.master(driver[0]).clock_pins & {pin}:
                        continue
                    if patched.is_combinational(driver[0]):
                        nets.extend(patched.pins[driver[0]][input_pin] for input_pin, kind
                                    in patched.master(driver[0]).direction.items()
                                    if kind == 'input' and input_pin in patched.pins[driver[0]])
                    elif pairs.get(driver[0]) in locations:
                        places.append(locations[pairs[driver[0]]])
        if not places:
            return None
        return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

    def take_spare(kind, near):
        options = free.get(kind, [])
        if not options:
            fail(f"no spare {kind} left")
        chosen = min(options, key=lambda name: (distance(place(name), near), name))
        options.remove(chosen)
        return chosen

    new_flop = {}
    new_net_of = {}
    near_of = {}
    for inst in added:
        master = patched.master(inst)
        if not re.fullmatch(r'sg13g2_dfrbpq?_1|sg13g2_sdfrbpq?_1', master.name):
            fail(f"new register {inst} is a {master.name}, which no spare flop replaces")
        near = near_of_register(inst)
        flop = take_spare('flop', near)
        new_flop[inst] = flop
        near_of[inst] = place(flop)
        q_net = patched.pins[inst]['Q']
        name = 'metal_eco_' + re.sub(r'\W+', '_', register_key(inst)).strip('_')
        lines.append(f"net {name}")
        lines.append(f"connect {flop} Q {name}")
        new_net_of[q_net] = name
        layout.driver[name] = (flop, 'Q')

    # nets of the patched synthesis as layout nets or spare logic
    logic = Logic()
    made = {}
    reused = {}

    def source_of(net, near):
        if net in made:
            return made[net]
        value = new.get(net, leaf_index)
        if net.startswith("1'b") or (new.support[net] == 0 and value in (0, MASK)):
            result = ('const', 1 if value == MASK else 0)
        elif net in new_net_of:
            result = ('net', new_net_of[net])
        elif net in new.leaf_key:
            key = new.leaf_key[net]
            if key.startswith('undriven:'):
                fail(f"net {net} of the patched synthesis has no driver")
            if key.startswith('port:'):
                result = ('net', net)
            else:
                inst, pin = patched.driver[net]
                layout_net = layout.pins.get(pairs.get(inst, inst), {}).get(pin)
                if layout_net is None:
                    fail(f"{inst}/{pin} has no net in the layout")
                result = ('tap', value, layout_net, new.support[net])
        else:
            candidates = [candidate for candidate in by_signature.get(value, [])
                          if old.support[candidate] == new.support[net]]
            if candidates:
                result = ('tap', value, None, new.support[net])
            else:
                inst, pin = patched.driver[net]
                master = patched.master(inst)
                inputs = {name: source_of(patched.pins[inst][name], near)
                          for name, direction in master.direction.items()
                          if direction == 'input' and name in patched.pins[inst]}
                result = logic.build_tree(parse_function(master.function[pin]), inputs)
        made[net] = result
        return result

    # Taps: among the layout nets of one function, the nearest with room under
    # the fan-out limit; a net already at the limit gets a spare buffer.
    load_count = defaultdict(int)
    for net, loads in layout.loads.items():
        load_count[net] = len(loads)
    taps = []

    def tap(value, fixed, support, near, pin_label):
        candidates = {candidate for candidate in by_signature.get(value, []) if old.support[candidate] == support}
        if fixed:
            candidates.add(fixed)
        with_room = [candidate for candidate in candidates if load_count[candidate] < fanout_limit]
        if with_room:
            chosen = min(with_room, key=lambda candidate: (distance(net_place(candidate), near), candidate))
            taps.append((chosen, load_count[chosen], pin_label, ''))
            load_count[chosen] += 1
            return chosen
        # Every net of this function is at the limit: a spare AND2 with B
        # tied high buffers the nearest, and the load of that net nearest the
        # buffer moves behind it, so the net keeps its load count.
        chosen = min(candidates, key=lambda candidate: (distance(net_place(candidate), near), candidate))
        cell = take_spare('and', near)
        output = f"metal_eco_{cell}"
        lines.append(f"net {output}")
        lines.append(f"connect {cell} X {output}")
        lines.append(f"connect {cell} A {chosen}")
        lines.append(f"tie {cell} B 1")
        layout.driver[output] = (cell, 'X')
        used.append((cell, 'and (buffer)'))
        loads = [(inst, pin) for inst, pin in layout.loads[chosen]
                 if inst in layout.pins and pin.split('[')[0] not in layout.master(inst).clock_pins]
        moved = min(loads, key=lambda load: (distance(place(load[0]), place(cell)), load))
        lines.append(f"connect {moved[0]} {moved[1]} {output}")
        taps.append((chosen, load_count[chosen], pin_label, f"at the limit: {cell} buffers it, {moved[0]}/{moved[1]} moved behind it"))
        load_count[output] = 2
        return output

    # spare cells for the gates, nearest cluster with one free
    gate_cells = {}
    gate_nets = {}
    plan_nets = []
    used = []

    # where a signal comes from: a tapped net's nearest driver, a new flop, or
    # the mean of a gate's sources
    def estimate(signal, near):
        if signal[0] == 'const':
            return None
        if signal[0] == 'net':
            return net_place(signal[1])
        if signal[0] == 'tap':
            candidates = [candidate for candidate in by_signature.get(signal[1], []) if old.support[candidate] == signal[3]]
            if signal[2]:
                candidates.append(signal[2])
            spots = [net_place(candidate) for candidate in candidates if net_place(candidate)]
            return min(spots, key=lambda spot: distance(spot, near)) if spots else None
        spots = [estimate(input_signal, near) for input_signal in logic.gates[signal[1]][1]]
        spots = [spot for spot in spots if spot is not None]
        if not spots:
            return None
        return (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots))

    def realize(signal, near, pin_label):
        """Returns a net name or a constant for the signal."""
        if signal[0] == 'const':
            return ('const', signal[1])
        if signal[0] == 'net':
            return signal[1]
        if signal[0] == 'tap':
            return tap(signal[1], signal[2], signal[3], near, pin_label)
        index = signal[1]
        if index in gate_nets:
            return gate_nets[index]
        kind, inputs = logic.gates[index]
        # the cell goes between its load and its sources
        spots = [near] + [estimate(input_signal, near) for input_signal in inputs]
        spots = [spot for spot in spots if spot is not None]
        cell = take_spare(kind, (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots)))
        gate_cells[index] = cell
        pins, output = GATE_PINS[kind]
        net = f"metal_eco_{cell}"
        gate_nets[index] = net
        lines.append(f"net {net}")
        lines.append(f"connect {cell} {output} {net}")
        layout.driver[net] = (cell, output)
        used.append((cell, kind))
        for input_pin, input_signal in zip(pins, inputs):
            source = realize(input_signal, place(cell), f"{cell}/{input_pin}")
            attach(cell, input_pin, source)
        return net

    def attach(inst, pin, source):
        if isinstance(source, tuple):
            lines.append(f"tie {inst} {pin} {source[1]}")
        else:
            lines.append(f"connect {inst} {pin} {source}")

    # The patched synthesis with the new registers held at given values, for
    # the cofactors of a changed endpoint.
    new_keys = [f"out:{register_key(inst)}/Q" for inst in added]
    new_bits = 0
    for key in new_keys:
        new_bits |= 1 << leaf_index[key]
    forced = {}

    def cofactor(assignment):
        if assignment not in forced:
            drawn = eco_cones.leaf_value

            values = dict(assignment)

            def held(key):
                if key in values:
                    return MASK if values[key] else 0
                return drawn(key)
            eco_cones.leaf_value = held
            try:
                forced[assignment] = Signatures(patched, dict(leaf_index))
            finally:
                eco_cones.leaf_value = drawn
        return forced[assignment]

    # a layout net of the function, or an inverter on one of its complement
    def literal_signal(function):
        if function in by_signature:
            return ('tap', function, None, old.support[by_signature[function][0]])
        inverse = function ^ MASK
        return logic.invert(('tap', inverse, None, old.support[by_signature[inverse][0]]))

    # A changed endpoint F that grows with the new registers V is rebuilt as
    # F0 | OR over subsets S of V of (AND of S) & C_S. F0, F with V all 0, is
    # a layout net, its old input net where that still fits. Each C_S is a
    # product of literals that covers what S adds to F, with what is already
    # one as don't-care. The C_S are found exactly, on a window of the
    # patched cone: back from F to nets that do not depend on V and have a
    # layout net of their function or its complement, each taken as a free
    # variable, so that every assignment is tried, reachable or not. One that
    # shrinks is built from its complement. Other changes copy the patched gates.
    window_limit = 26

    def window_of(net):
        frontier = []
        gates = []
        seen = set()

        def visit(current):
            if current in seen:
                return True
            seen.add(current)
            value = new.get(current, leaf_index)
            key = new.leaf_key.get(current)
            if key in new_keys:
                frontier.append(current)
                return True
            if not new.support.get(current, 0) & new_bits and value not in (0, MASK) and \
                    (value in by_signature or value ^ MASK in by_signature):
                frontier.append(current)
                return True
            driver = patched.driver.get(current)
            if not driver or not driver[0] or not patched.is_combinational(driver[0]):
                return False
            master = patched.master(driver[0])
            for input_pin, kind in master.direction.items():
                if kind == 'input' and input_pin in patched.pins[driver[0]]:
                    if not visit(patched.pins[driver[0]][input_pin]):
                        return False
            gates.append((driver[0], driver[1]))
            return True
        if not visit(net):
            return None
        return frontier, gates

    def rectify(net, layout_net):
        support = new.support[net] & new_bits
        keys = [key for key in new_keys if support >> leaf_index[key] & 1]
        if not keys:
            return None
        window = window_of(net)
        if window is None:
            return None
        frontier, gates = window
        if len(frontier) > window_limit:
            return None
        width = 1 << len(frontier)
        full = (1 << width) - 1
        column = {}
        for position, leaf in enumerate(frontier):
            length = 1 << (position + 1)
            pattern = ((1 << (1 << position)) - 1) << (1 << position)
            while length < width:
                pattern |= pattern << length
                length *= 2
            column[leaf] = pattern

        def evaluate(held):
            values = dict(column)
            values.update(held)
            for inst, pin in gates:
                master = patched.master(inst)
                inputs = {input_pin: values[patched.pins[inst][input_pin]]
                          for input_pin, kind in master.direction.items()
                          if kind == 'input' and input_pin in patched.pins[inst]}
                values[patched.pins[inst][pin]] = evaluate_tree(parse_function(master.function[pin]), inputs, full)
            return values[net]

        key_net = {key: new_q[key] for key in keys}
        subsets = [subset for size in range(1, len(keys) + 1) for subset in combinations(keys, size)]
        table = {}
        for subset in [()] + subsets:
            table[subset] = evaluate({key_net[key]: full if key in subset else 0 for key in keys})
        literals = []
        for leaf in frontier:
            if new.leaf_key.get(leaf) in keys:
                continue
            function = new.get(leaf, leaf_index)
            literals.append((column[leaf], function))
            literals.append((column[leaf] ^ full, function ^ MASK))

        for invert in (False, True):
            flip = full if invert else 0
            low = table[()] ^ flip
            if not all((table[subset] ^ flip) | low == table[subset] ^ flip for subset in subsets):
                continue
            base_value = cofactor(tuple(sorted((key, 0) for key in keys))).get(net, leaf_index) ^ (MASK if invert else 0)
            if layout_net is not None and old.value.get(layout_net) == base_value:
                base = ('tap', base_value, layout_net, old.support[layout_net])
            elif base_value in by_signature or base_value ^ MASK in by_signature:
                base = literal_signal(base_value)
            else:
                continue
            terms = {}
            for subset in subsets:
                high = table[subset] ^ flip
                covered = low
                for other, chosen in terms.items():
                    if set(other) < set(subset):
                        product = full
                        for literal_column, _ in chosen:
                            product &= literal_column
                        covered |= product
                needed = high & ~covered & full
                if needed == 0:
                    continue
                # every literal true wherever the term is needed, then dropped
                # one by one while the product stays within F
                chosen = [literal for literal in literals if needed & ~literal[0] == 0]
                product = full
                for literal_column, _ in chosen:
                    product &= literal_column
                if product & ~high:
                    break
                for literal in list(chosen):
                    trial = full
                    for other in chosen:
                        if other is not literal:
                            trial &= other[0]
                    if trial & ~high == 0:
                        chosen.remove(literal)
                terms[subset] = chosen
            else:
                signal = base
                for subset, chosen in terms.items():
                    term = ('const', 1)
                    for key in subset:
                        term = logic.both(term, ('net', new_net_of[new_q[key]]))
                    for _, function in chosen:
                        term = logic.both(term, literal_signal(function))
                    signal = logic.either(signal, term)
                rectified.append((net, invert, len(frontier), [len(chosen) for chosen in terms.values()]))
                return logic.invert(signal) if invert else signal
        return None

    rectified = []
    new_q = {f"out:{register_key(inst)}/Q": patched.pins[inst]['Q'] for inst in added}

    # changed endpoints of existing registers
    for target, pin, net in changed:
        near = place(target)
        signal = rectify(net, layout.pins[target].get(pin))
        if signal is None:
            signal = source_of(net, near)
        attach(target, pin, realize(signal, near, f"{target}/{pin}"))

    # new registers: data and reset through the same mapping
    clock_choices = []
    for inst in added:
        master = patched.master(inst)
        flop = new_flop[inst]
        near = near_of[inst]
        for pin, net in sorted(patched.pins[inst].items()):
            if master.direction.get(pin) != 'input':
                continue
            if pin in master.clock_pins:
                continue
            attach(flop, pin, realize(source_of(net, near), near, f"{flop}/{pin}"))

        # Clock: a leaf of the same root with room, within the spare reach,
        # whose sinks' fast-corner arrival is nearest that of the registers
        # the new one exchanges data with.
        root = clock_root(patched, new, patched.pins[inst]['CLK'])
        leaves = defaultdict(list)
        for other in layout_registers.values():
            if 'CLK' not in layout.pins.get(other, {}):
                continue
            clock_net = layout.pins[other]['CLK']
            if clock_root(layout, old, clock_net) == root:
                leaves[clock_net].append(other)
        partners = []
        for pin, net in patched.pins[inst].items():
            for reader, _ in patched.loads.get(net, []):
                if reader in pairs:
                    partners.append(pairs[reader])
        partners += [pairs[other] for other in pairs if other in pairs and
                     register_key(other).rsplit('[', 1)[0] == register_key(inst).rsplit('[', 1)[0]]
        partner_arrivals = [arrival[name][1] for name in partners if name in arrival]
        if not partner_arrivals:
            partner_arrivals = [arrival[name][1] for names in leaves.values() for name in names if name in arrival]
        target_arrival = sorted(partner_arrivals)[len(partner_arrivals) // 2]
        options = []
        for clock_net, sinks in leaves.items():
            if len(layout.loads[clock_net]) >= fanout_limit:
                continue
            spot = place(sinks[0])
            if um(distance(spot, near)) > reach:
                continue
            sink_arrival = [arrival[name][1] for name in sinks if name in arrival]
            if not sink_arrival:
                continue
            mean = sum(sink_arrival) / len(sink_arrival)
            options.append((abs(mean - target_arrival), um(distance(spot, near)), clock_net, mean, len(layout.loads[clock_net])))
        if not options:
            fail(f"no clock leaf of {root[0]} with room within {reach} um of {flop}")
        options.sort()
        gap, length, clock_net, mean, sinks = options[0]
        lines.append(f"connect {flop} CLK {clock_net}")
        layout.loads[clock_net].append((flop, 'CLK'))
        clock_choices.append((inst, flop, root[0], clock_net, sinks, mean, target_arrival, length))

    # scan chains of the layout, element by element, through buffers
    scan_out = os.environ['SCAN_OUT_PORT']

    def outputs_of(inst):
        master = layout.master(inst)
        return [net for pin, net in layout.pins[inst].items() if master.direction.get(pin) == 'output']

    def is_scan_flop(inst):
        return inst in layout.pins and 'SCD' in layout.master(inst).direction and not SPARE.match(inst)

    def is_buffer(inst):
        master = layout.master(inst)
        inputs = [pin for pin, direction in master.direction.items() if direction == 'input']
        functions = [function.replace(' ', '') for function in master.function.values()]
        return layout.is_combinational(inst) and len(inputs) == 1 and len(functions) == 1 and \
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
                if inst not in layout.pins:
                    continue
                master = layout.master(inst)
                if pin == 'SCD' or re.fullmatch(r'scan_in\[\d+\]', pin):
                    found.append((inst, pin))
                elif master.sequential and not is_scan_flop(inst) and pin == 'D':
                    found.append((inst, pin))
                elif layout.is_combinational(inst) and any(out.startswith(scan_out + '[') and out in layout.outputs
                                                           for out in outputs_of(inst)):
                    found.append((inst, ''))
                elif is_buffer(inst):
                    stack.extend(outputs_of(inst))
        return found

    chains = []
    scan_in = os.environ['SCAN_IN_PORT']
    for port in sorted(layout.inputs):
        if not re.fullmatch(re.escape(scan_in) + r'\[\d+\]', port):
            continue
        pads = [inst for inst, pin in layout.loads[port] if layout.is_combinational(inst)]
        net = outputs_of(pads[0])[0] if pads else port
        chain = []
        while True:
            step = scan_next(net)
            if len(step) != 1:
                fail(f"scan chain from {port} forks or ends at {net}")
            inst, pin = step[0]
            if pin == '':
                break
            chain.append((inst, net))
            if pin.startswith('scan_in'):
                net = layout.pins[inst][pin.replace('scan_in', 'scan_out')]
            else:
                net = layout.pins[inst]['Q']
        chains.append((port, chain))
    lengths_before = [sum(1 for inst, _ in chain if is_scan_flop(inst)) for _, chain in chains]

    core_clock = None
    for inst in added:
        source = clock_source(patched, new, patched.pins[inst]['CLK'])
        if core_clock is None:
            core_clock = source
        elif source != core_clock:
            fail(f"new registers on different clocks: {source} and {core_clock}")

    # A new flop joins a chain between two rising-edge flops of the core
    # clock, neither a synchronizer stage: the nearest such pair, with the
    # scan enable net of the flop before it if that has room.
    taken = set()
    stitches = []
    unstitched = []
    sce_nets = defaultdict(list)
    for inst in layout.pins:
        if is_scan_flop(inst):
            sce_nets[layout.pins[inst]['SCE']].append(inst)
    for inst in added:
        flop = new_flop[inst]
        near = place(flop)
        options = []
        for index, (port, chain) in enumerate(chains):
            for position in range(len(chain) - 1):
                before, _ = chain[position]
                after, link = chain[position + 1]
                if before in taken or after in taken or not (is_scan_flop(before) and is_scan_flop(after)):
                    continue
                if '.stage1' in before or '.stage2' in before or '.stage1' in after:
                    continue
                if clock_source(layout, old, layout.pins[before]['CLK']) != core_clock or \
                        clock_source(layout, old, layout.pins[after]['CLK']) != core_clock:
                    continue
                options.append((distance(place(before), near) + distance(place(after), near),
                                index, position, before, after, link))
        if not options:
            unstitched.append(flop)
            lines.append(f"tie {flop} SCE 0")
            lines.append(f"tie {flop} SCD 0")
            continue
        _, index, position, before, after, link = min(options)
        taken.update((before, after))
        sce = [net for net in sce_nets if len(layout.loads[net]) < fanout_limit and
               old.value.get(net) == old.value.get(layout.pins[before]['SCE'])]
        if not sce:
            fail(f"no scan enable net with room for {flop}")
        sce_net = min(sce, key=lambda net: (distance(place(sce_nets[net][0]), near), net))
        layout.loads[sce_net].append((flop, 'SCE'))
        taps.append((sce_net, len(layout.loads[sce_net]) - 1, f"{flop}/SCE", ''))
        lines.append(f"connect {flop} SCD {link}")
        lines.append(f"connect {flop} SCE {sce_net}")
        lines.append(f"connect {after} SCD {new_net_of[patched.pins[inst]['Q']]}")
        chains[index][1].insert(position + 1, (flop, link))
        stitches.append((flop, index, before, after))
    lengths_after = [sum(1 for inst, _ in chain if is_scan_flop(inst) or SPARE.match(inst)) for _, chain in chains]

    with open(plan_path, 'w') as out:
        out.write(''.join(line + '\n' for line in lines))
    if not check:
        with open(pairs_path, 'w') as out:
            out.write(''.join(f"{inst} {flop}\n" for inst, flop in new_flop.items()))

    # report
    report.append(f"registers: {len(pairs)} kept, {len(added)} new")
    for inst in added:
        report.append(f"  new {inst} -> {new_flop[inst]} at ({um(place(new_flop[inst])[0]):.1f}, {um(place(new_flop[inst])[1]):.1f}) um")
    report.append(f"changed inputs of existing registers: {len(changed)}")
    for target, pin, net in changed:
        report.append(f"  {target}/{pin}")
    for net, invert, inputs, sizes in rectified:
        report.append(f"rectified: {net} from its old net and {len(sizes)} terms of {', '.join(map(str, sizes))} literals "
                      f"({'complement, ' if invert else ''}window of {inputs} inputs)")
    report.append(f"spare gates used: {len(used)}")
    for cell, kind in used:
        x, y = place(cell)
        report.append(f"  {cell:22s} {kind:5s} at ({um(x):.1f}, {um(y):.1f}) um")
    report.append(f"nets tapped: {len(taps)}")
    for net, loads, pin, note in taps:
        report.append(f"  {net} for {pin}: {loads} loads before{', ' + note if note else f', {loads + 1} after'}")
    for inst, flop, root, clock_net, sinks, mean, target, length in clock_choices:
        report.append(f"clock: {flop} on {clock_net} ({sinks} sinks before, root {root}), "
                      f"sink arrival {mean:.3f} ns against {target:.3f} ns of its partners at the fast corner, "
                      f"{length:.0f} um away")
    for flop, index, before, after in stitches:
        report.append(f"scan: {flop} on chain {index} ({chains[index][0]}) between {before} and {after}")
    for flop in unstitched:
        report.append(f"scan: {flop} stays off the chains, no pair of rising-edge core clock flops serves it")
    report.append("scan chain flops before: " + ", ".join(map(str, lengths_before)))
    report.append("scan chain flops after:  " + ", ".join(map(str, lengths_after)))
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()

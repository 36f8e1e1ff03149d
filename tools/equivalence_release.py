"""Inputs and verdicts of the equivalence jobs between two releases of the RTL.

The checker has no way to leave a compare point out, so a register of the
exclusion list is taken out of both designs, and its output becomes an input
port of the same name in both. Its next value is then no compare point, and
wherever it is read the two designs see one free value.
"""

import argparse
import glob
import json
import os
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
REGISTER_WORD_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
KEYWORDS = {"assign", "wire", "input", "output", "inout", "reg"}


def fail(message):
    print(f"equivalence release: {message}", file=sys.stderr)
    sys.exit(1)


# exclusion list: unit, register pattern, reason
def read_rows(path, units):
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 2)
            if len(words) < 3:
                fail(f"{path}:{number}: a row is unit, register and reason: '{text}'")
            if words[0] not in units:
                fail(f"{path}:{number}: '{words[0]}' is none of the checked units ({' '.join(sorted(units))})")
            rows.append({"line": number, "unit": words[0], "pattern": words[1], "reason": words[2],
                         "words": [], "golden_bits": 0, "candidate_bits": 0})
    return rows


def pattern_regex(pattern):
    # only * and ? are wildcards, so that brackets name array elements
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + r"\Z")


def control_pin(expression):
    """The pin of an active-low clear or preset such as RESET_B' or !RESET_B."""
    match = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*')\s*", expression)
    return (match.group(1) or match.group(2)) if match else None


# library cells: state outputs of flip-flops and latches, outputs of clock gates,
# and the data pin and active-low clears and presets of flip-flops
def read_cells(paths, flops=None):
    registers = {}
    gates = {}
    for path in paths:
        with open(path, errors="replace") as source:
            text = source.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = [(pin.group(1), pin.group(2)) for pin in
                    re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body)]
            outputs = [(name, text) for name, text in pins if re.search(r"direction\s*:\s*\"?output", text)]
            if "clock_gating_integrated_cell" in body:
                gates[match.group(1)] = {name for name, _ in outputs}
                continue
            state = re.search(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if not state:
                continue
            registers[match.group(1)] = {}
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^{}]*)\}", body)
            if flop is not None and flops is not None:
                next_state = re.search(r"next_state\s*:\s*\"\s*(\w+)\s*\"", flop.group(1))
                controls = [control_pin(value) for value in
                            re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", flop.group(1))]
                flops[match.group(1)] = {"data": next_state.group(1) if next_state else None,
                                         "controls": {pin for pin in controls if pin}}
            for name, pin_text in outputs:
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_text)
                value = function.group(1).strip() if function else ""
                if value == state.group(1):
                    registers[match.group(1)][name] = False
                elif value == state.group(2):
                    registers[match.group(1)][name] = True
    return registers, gates


def read_outputs(paths):
    """Output pins of every library cell, buses by their name, and whether an
    output has a function, which a memory macro's outputs lack."""
    outputs = {}
    logic = set()
    follow = {}
    for path in paths:
        with open(path, errors="replace") as source:
            text = source.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            groups = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)", body))
            names = outputs.setdefault(match.group(1), set())
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[group.end():stop])
                if direction and direction.group(1) == "output":
                    names.add(group.group(1))
                    function = re.search(r"\b(?:function|state_function)\s*:\s*\"([^\"]*)\"", body[group.end():stop])
                    if function:
                        logic.add(match.group(1))
                        expression = function.group(1).replace(" ", "")
                        plain = re.fullmatch(r"\(*(\w+)\)*", expression)
                        inverted = re.fullmatch(r"!\(*(\w+)\)*|\(*(\w+)\)*'", expression)
                        if plain:
                            follow[match.group(1)] = (group.group(1), plain.group(1), False)
                        elif inverted:
                            follow[match.group(1)] = (group.group(1), inverted.group(1) or inverted.group(2), True)
            if len(names) != 1:
                follow.pop(match.group(1), None)
    return outputs, logic, follow


def reset_copies(design, reset, follow):
    """Nets that carry the reset through buffers and pairs of inverters."""
    links = []
    for _, _, statement in statements(design.body()):
        assignment = re.match(r"\s*assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(~?)\s*("
                              + IDENTIFIER + r"(?:\[\d+\])?)\s*;", statement + " ")
        if assignment:
            links.append((clean(assignment.group(3) + " "), clean(assignment.group(1) + " "),
                          assignment.group(2) == "~"))
            continue
        head = instance_head(statement)
        if head and head[0] in follow:
            output, source, inverted = follow[head[0]]
            if head[3].get(output) and head[3].get(source):
                links.append((clean(head[3][source] + " "), clean(head[3][output] + " "), inverted))
    parity = {reset: False}
    changed = True
    while changed:
        changed = False
        for source, target, inverted in links:
            if source in parity and target not in parity:
                parity[target] = parity[source] != inverted
                changed = True
    return {net for net, odd in parity.items() if not odd}


# netlist text
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(body):
    position = 0
    for match in re.finditer(r";", body):
        yield position, match.end(), body[position:match.end()]
        position = match.end()


def connections(text):
    result = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        result[match.group(1)] = text[match.end():index - 1].strip()
    return result


def replace_pin(statement, pin, text):
    """The statement with the net of one pin replaced."""
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    depth = 1
    index = match.end()
    while depth and index < len(statement):
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
        index += 1
    return statement[:match.end()] + text + statement[index - 1:]


def instance_head(statement):
    """Cell type, instance name, parameter text and pins of an instance, or None."""
    match = re.match(r"\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*(?:#\s*\((.*)\)\s*)?(" + IDENTIFIER + r")\s*\(",
                     statement, re.S)
    if not match or match.group(1).strip() in KEYWORDS:
        return None
    return clean(match.group(1)), clean(match.group(3)), match.group(2) or "", connections(statement[match.end() - 1:])


def identifiers(text):
    return {clean(name) for name in re.findall(IDENTIFIER, text + " ")}


def port_name(word):
    return "cut__" + re.sub(r"[^A-Za-z0-9_]", "_", word)


class Design:
    def __init__(self, path, top):
        with open(path) as source:
            self.text = source.read()
        self.header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(([^;]*)\);", self.text)
        if not self.header:
            fail(f"no module {top} in {path}")
        self.body_start = self.header.end()
        self.body_end = self.text.find("endmodule", self.body_start)
        self.removed = []
        self.replaced = {}
        self.added = []
        self.header_ports = [port.strip() for port in self.header.group(1).split(",")]
        self.ports = [clean(port) for port in self.header_ports]
        self.dropped_ports = []
        self.wires = []

    def body(self):
        return self.text[self.body_start:self.body_end]

    def ground(self, port):
        """An input port made a wire held low."""
        self.dropped_ports.append(port)
        pattern = re.compile(r"\n(\s*)input\s+" + re.escape(port) + r"\s*;")
        body = self.body()
        match = pattern.search(body)
        if not match:
            fail(f"no one-bit input {port}")
        # in place, since a use before the declaration would declare it first
        self.removed.append((match.start(), match.end()))
        self.replaced[(match.start(), match.end())] = f"\n{match.group(1)}wire {port};\n{match.group(1)}assign {port} = 1'b0;"

    def write(self, path, inputs, outputs=()):
        body = self.body()
        pieces = []
        last = 0
        for start, end in sorted(self.removed):
            pieces.append(body[last:start])
            pieces.append(self.replaced.get((start, end), ""))
            last = end
        pieces.append(body[last:])
        kept = [port for port in self.header_ports if clean(port) not in self.dropped_ports]
        header = ", ".join(kept + [name for name, _ in inputs] + [name for name, _ in outputs])
        declarations = "".join(f"\n  input [{width - 1}:0] {name};" for name, width in inputs)
        declarations += "".join(f"\n  output {name};" for name, _ in outputs)
        declarations += "".join(f"\n  wire [{width - 1}:0] {name};" for name, width in self.wires)
        assignments = "".join(f"\n  assign {name} = {value};" for name, value in outputs)
        text = (self.text[:self.header.start(1)] + header + ");" + declarations + "".join(pieces)
                + "".join(self.added) + assignments + "\n" + self.text[self.body_end:])
        with open(path, "w") as sink:
            sink.write(text)


def box_pins(path):
    """Pins of each box, from the boxes file of a reference."""
    boxes = {}
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*\(([^;]*)\);", text):
        boxes[clean(match.group(1))] = {clean(pin) for pin in match.group(2).split(",")}
    return boxes


def detach_new_pins(golden, candidate, boxes, pin):
    """A pin of a box that only the newer release has becomes an output of the
    newer design. Its namesake in the older design carries what the older
    release gives the boxes that have such a pin, or else 0."""
    older = set()
    for _, _, statement in statements(golden.body()):
        head = instance_head(statement)
        if head and head[0] in boxes and pin in head[3]:
            older.add(head[3][pin])
    if len(older) > 1:
        fail(f"the older release's boxes take {pin} from several nets: {' '.join(sorted(older))}")
    value = older.pop() if older else "1'b0"
    outputs = []
    for start, end, statement in statements(candidate.body()):
        head = instance_head(statement)
        if not head or head[0] not in boxes or pin in boxes[head[0]] or pin not in head[3]:
            continue
        name = "held__" + re.sub(r"[^A-Za-z0-9_]", "_", head[1])
        text = re.sub(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)\s*,?", "", statement, count=1)
        text = re.sub(r",(\s*)\)\s*;\s*\Z", r"\1);", text)
        candidate.removed.append((start, end))
        candidate.replaced[(start, end)] = text
        outputs.append((name, head[3][pin], head[1], value))
    return outputs


def golden_registers(design):
    ranges = {}
    for match in re.finditer(r"\b(?:wire|output|input|reg)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(" + IDENTIFIER + r")\s*;",
                             design.body()):
        ranges[clean(match.group(3))] = (int(match.group(1)), int(match.group(2)))
    words = {}
    for start, end, statement in statements(design.body()):
        head = instance_head(statement)
        if not head or head[0] not in REGISTER_WORD_CELLS:
            continue
        width = re.search(r"\.WIDTH\s*\(\s*(?:\d+'d)?(\d+)\s*\)", head[2])
        output = head[3].get("Q", "")
        if re.fullmatch(r"\s*" + IDENTIFIER + r"\s*", output + " "):
            most, least = ranges.get(clean(output), (0, 0))
            if most < least:
                fail(f"register {clean(output)} is declared [{most}:{least}], with its bits upward")
            words[clean(output)] = {"width": int(width.group(1)) if width else 1, "least": least,
                                    "span": (start, end), "q": output}
    return words


def candidate_registers(design, cells, golden):
    """Flip-flops by register name: the instance name up to the suffix of synthesis."""
    bits = {}
    for start, end, statement in statements(design.body()):
        head = instance_head(statement)
        if not head or head[0] not in cells:
            continue
        name = head[1].split("$_", 1)[0]
        indexed = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if name in golden or not indexed:
            word, index = name, 0
        else:
            word, index = indexed.group(1), int(indexed.group(2))
        bits.setdefault(word, {})[index] = {"span": (start, end), "pins": head[3], "cell": head[0]}
    return bits


def drop_idle_gates(design, gates):
    removed = set(design.removed)
    kept = [(start, end, statement, identifiers(statement))
            for start, end, statement in statements(design.body())
            if (start, end) not in removed and not re.match(r"\s*wire\b", statement)]
    dropped = 0
    for start, end, statement, _ in kept:
        head = instance_head(statement)
        if not head or head[0] not in gates:
            continue
        clock = set()
        for pin in gates[head[0]]:
            clock |= identifiers(head[3].get(pin, ""))
        if clock and not any(names & clock for other_start, other_end, _, names in kept
                             if (other_start, other_end) != (start, end)):
            design.removed.append((start, end))
            dropped += 1
    return dropped


def net_bits(text, ranges):
    """The one-bit nets of a connection, a bus without index standing for all its bits."""
    bits = []
    text = re.sub(r"(?<![\w$\\])\d*\s*'[sS]?[bhdoBHDO]\s*[0-9a-fA-FxXzZ_?]+", " ", text)
    pattern = r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
    for match in re.finditer(pattern, text + " "):
        name = clean(match.group(1))
        if match.group(2) is not None:
            most = int(match.group(2))
            least = int(match.group(3)) if match.group(3) is not None else most
            bits.extend(f"{name}[{index}]" for index in range(min(most, least), max(most, least) + 1))
        elif name in ranges:
            most, least = ranges[name]
            bits.extend(f"{name}[{index}]" for index in range(min(most, least), max(most, least) + 1))
        else:
            bits.append(name)
    return bits


def unread_registers(path, top, cells, gates, outputs, logic):
    """Flip-flops of a netlist that no output port and no pin of a box reads."""
    design = Design(path, top)
    body = design.body()
    ranges = {}
    for match in re.finditer(r"\b(?:wire|output|input|reg)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]*);", body):
        for name in match.group(3).split(","):
            ranges[clean(name + " ")] = (int(match.group(1)), int(match.group(2)))
    drivers = {}
    flops = {}
    boxes = []
    for _, _, statement in statements(body):
        assignment = re.match(r"\s*assign\s+(.*?)\s*=(.*);\s*\Z", statement, re.S)
        if assignment:
            sources = net_bits(assignment.group(2), ranges)
            for bit in net_bits(assignment.group(1), ranges):
                drivers[bit] = sources
            continue
        head = instance_head(statement)
        if not head:
            continue
        cell, instance, _, pins = head
        if cell not in outputs:
            boxes.append([bit for net in pins.values() for bit in net_bits(net, ranges)])
            continue
        sources = [bit for pin, net in pins.items() if pin not in outputs[cell] for bit in net_bits(net, ranges)]
        for pin, net in pins.items():
            if pin in outputs[cell]:
                for bit in net_bits(net, ranges):
                    drivers[bit] = sources
        if cell in cells:
            flops[instance] = [bit for pin, net in pins.items() if pin in outputs[cell]
                               for bit in net_bits(net, ranges)]
        elif cell not in gates and cell not in logic:
            boxes.append(sources)
    ports = re.findall(r"\boutput\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(" + IDENTIFIER + r")\s*;", body)
    pending = [bit for _, _, name in ports for bit in net_bits(clean(name), ranges)]
    for sources in boxes:
        pending.extend(sources)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        pending.extend(drivers.get(bit, []))
    return sorted(instance for instance, bits in flops.items() if not any(bit in seen for bit in bits))


def hold_in_reset(golden, candidate, cells, flops, follow, reset):
    """Each flip-flop that the reset clears or presets loads its own value while
    the reset is low, in both designs.

    What a flip-flop's data pin carries while its asynchronous clear is active
    is never stored, unless the clear ends at the clock's edge, which the job
    rules out (race: hold). The rewrite leaves each design's behaviour as it
    was, and it hides the terms that only open a clock gate during the reset.
    """
    counts = []
    for design, word_level in ((golden, True), (candidate, False)):
        removed = set(design.removed)
        copies = reset_copies(design, reset, follow)
        count = 0
        for start, end, statement in statements(design.body()):
            head = instance_head(statement)
            if not head or (start, end) in removed:
                continue
            cell, _, parameters, pins = head
            if word_level:
                polarity = re.search(r"\.ARST_POLARITY\s*\(\s*(?:\d*'[bhd])?(\d+)\s*\)", parameters)
                if cell not in ("$adff", "$adffe") or clean(pins.get("ARST", "")) not in copies \
                        or not polarity or int(polarity.group(1)) != 0:
                    continue
                width = re.search(r"\.WIDTH\s*\(\s*(?:\d+'d)?(\d+)\s*\)", parameters)
                data, state, width = "D", pins.get("Q", ""), int(width.group(1)) if width else 1
            else:
                flop = flops.get(cell)
                if not flop or not flop["data"] or not any(clean(pins.get(pin, "")) in copies
                                                           for pin in flop["controls"]):
                    continue
                outputs = [(pin, inverted) for pin, inverted in sorted(cells[cell].items(),
                                                                      key=lambda item: item[1]) if pins.get(pin)]
                if not outputs:
                    continue
                pin, inverted = outputs[0]
                data, state, width = flop["data"], ("~" if inverted else "") + pins[pin], 1
            if not pins.get(data) or not state:
                continue
            name = f"reset_hold__{len(design.wires)}"
            design.wires.append((name, width))
            design.removed.append((start, end))
            design.replaced[(start, end)] = replace_pin(statement, data, name)
            design.added.append(f"\n  assign {name} = {reset} ? {pins[data]} : {state} ;")
            count += 1
        counts.append(count)
    return counts


def prepare(arguments):
    """Copies of the older reference and the newer netlist for a paired job.

    A scan enable port that only the newer release has is held low, and a scan
    enable pin that only the newer release's boxes have becomes an output,
    compared with what the older release gives its boxes' scan enable pins.
    """
    rows = [row for row in read_rows(arguments.exclude, set(arguments.units.split()))
            if row["unit"] == arguments.unit]
    flops = {}
    cells, gates = read_cells(arguments.liberty, flops)
    if not cells:
        fail("the libraries name no flip-flop")

    golden = Design(arguments.reference, arguments.top)
    candidate = Design(arguments.netlist, arguments.top)
    if arguments.scan_enable in candidate.ports and arguments.scan_enable not in golden.ports:
        candidate.ground(arguments.scan_enable)
        print(f"{arguments.scan_enable}: held low in the newer release, which alone has it")
    golden_words = golden_registers(golden)
    candidate_words = candidate_registers(candidate, cells, golden_words)

    ports = []
    taken = {}
    for row in rows:
        expression = pattern_regex(row["pattern"])
        matched = sorted({word for word in list(golden_words) + list(candidate_words) if expression.match(word)})
        if not matched:
            fail(f"{arguments.exclude}:{row['line']}: '{row['pattern']}' names no register of {arguments.unit}")
        for word in matched:
            if word in taken:
                fail(f"{arguments.exclude}:{row['line']}: {word} is left out by line {taken[word]} already")
            taken[word] = row["line"]
            name = port_name(word)
            if name in [port for port, _ in ports]:
                fail(f"two registers give the port {name}")
            # bit i of a register is bit i - least of its port, as the older release declares it
            least = golden_words[word]["least"] if word in golden_words else min(candidate_words[word])
            widths = [index - least + 1 for index in candidate_words.get(word, {})]
            if word in golden_words:
                widths.append(golden_words[word]["width"])
            if min(widths) < 1:
                fail(f"{word} has bits below {least} in the newer release")
            ports.append((name, max(widths)))
            row["words"].append(word)

            if word in golden_words:
                entry = golden_words[word]
                golden.removed.append(entry["span"])
                golden.added.append(f"\n  assign {entry['q']} = {name};")
                row["golden_bits"] += entry["width"]
            for index, bit in sorted(candidate_words.get(word, {}).items()):
                candidate.removed.append(bit["span"])
                for pin, inverted in cells[bit["cell"]].items():
                    net = bit["pins"].get(pin, "")
                    if net:
                        value = f"{name}[{index - least}]"
                        value = f"~{value}" if inverted else value
                        candidate.added.append(f"\n  assign {net} = {value};")
                row["candidate_bits"] += 1

    golden_gates = drop_idle_gates(golden, gates) if ports else 0
    candidate_gates = drop_idle_gates(candidate, gates) if ports else 0

    if arguments.reset:
        if arguments.reset not in golden.ports or arguments.reset not in candidate.ports:
            fail(f"no input {arguments.reset} in both designs")
        _, _, follow = read_outputs(arguments.liberty)
        golden_holds, candidate_holds = hold_in_reset(golden, candidate, cells, flops, follow, arguments.reset)
        print(f"{arguments.reset}: {golden_holds} registers of the older and {candidate_holds} flip-flops "
              "of the newer release hold their value while it is low")

    held = detach_new_pins(golden, candidate, box_pins(arguments.boxes), arguments.scan_enable) \
        if arguments.boxes else []
    for _, _, instance, value in held:
        print(f"{instance}.{arguments.scan_enable}: a pin that only the newer release has, "
              f"compared with the older release's {clean(value)}")
    golden.write(arguments.reference_out, ports, [(name, value) for name, _, _, value in held])
    candidate.write(arguments.netlist_out, ports, [(name, net) for name, net, _, _ in held])

    with open(arguments.report, "w") as report:
        report.write("unit\tregisters\tnames\tolder bits\tnewer bits\treason\n")
        for row in rows:
            report.write("\t".join([row["unit"], row["pattern"], " ".join(row["words"]),
                                    str(row["golden_bits"]), str(row["candidate_bits"]), row["reason"]]) + "\n")
            print(f"left out: {row['pattern']}, {len(row['words'])} registers, {row['golden_bits']} bits "
                  f"in the older and {row['candidate_bits']} in the newer release, {row['reason']}")
    if golden_gates or candidate_gates:
        print(f"left out: {golden_gates} clock gates of the older and {candidate_gates} of the newer release, "
              "which clocked only registers left out")

    # Flip-flops that only listed registers read reach no output or box pin
    # once those are cut, so the proof says little or nothing of them.
    unread = {}
    if ports:
        outputs, logic, _ = read_outputs(arguments.liberty)
        before = set(unread_registers(arguments.netlist, arguments.top, cells, gates, outputs, logic))
        for instance in unread_registers(arguments.netlist_out, arguments.top, cells, gates, outputs, logic):
            if instance not in before:
                name = instance.split("$_", 1)[0]
                word = re.sub(r"\[\d+\]\Z", "", name)
                unread[word] = unread.get(word, 0) + 1
    with open(arguments.unread_report, "w") as report:
        report.write("unit\tregister\tnewer bits\n")
        for word, count in sorted(unread.items()):
            report.write(f"{arguments.unit}\t{word}\t{count}\n")
    if unread:
        print("no output or box pin depends on these, as only registers left out read them: "
              + ", ".join(f"{word} ({count} bits)" for word, count in sorted(unread.items())))


def open_points(report, shown=8):
    """The points that differ and those left undecided, as the report names them."""
    diagnosis = report.get("diagnosis") or {}
    lines = []
    failing = [point.get("candidate") or point.get("golden", "") for point in diagnosis.get("failing", [])]
    if failing:
        more = diagnosis.get("failing_found", len(failing)) - min(len(failing), shown)
        lines.append(f"{diagnosis.get('failing_found', len(failing))} points differ: "
                     + ", ".join(failing[:shown]) + (f" and {more} more" if more > 0 else ""))
    undecided = [f"{point.get('point', '')} ({point.get('reason', '')})" for point in diagnosis.get("open", [])]
    if undecided or diagnosis.get("undecided"):
        count = diagnosis.get("undecided") or len(undecided)
        more = count - min(len(undecided), shown)
        lines.append(f"{count} points undecided: " + ", ".join(undecided[:shown])
                     + (f" and {more} more" if more > 0 else ""))
    return lines


def summary(arguments):
    """One line for a job, from the checker's report."""
    try:
        with open(arguments.report) as source:
            report = json.load(source)
    except (OSError, ValueError):
        print(f"{arguments.name}: no report, see {arguments.report.rsplit('.', 1)[0]}.out")
        return
    registers = report.get("registers") or {}
    counted = report.get("counted") or {}
    compared = report.get("comparison") or {}
    seconds = (report.get("resources") or {}).get("wall_s") or 0
    figures = []
    if registers:
        figures.append(f"{registers.get('paired', 0)} registers paired")
    if counted:
        figures.append(f"{counted.get('outputs_compared', 0)} outputs and "
                       f"{counted.get('box_pins_compared', 0)} box pins compared")
    elif compared:
        figures.append(f"{compared.get('compare_points_compared', 0)} points compared")
    figures.append(f"{seconds:.1f} s")
    line = f"{arguments.name}: {report.get('verdict', 'NO VERDICT')} (exit {report.get('exit_code', '?')}), " \
        + ", ".join(figures)
    print(line)
    if report.get("exit_code") != 0:
        for line in open_points(report) + (report.get("diagnosis") or {}).get("notes", [])[:3]:
            print(f"{arguments.name}:   {line}")


def clocks(arguments):
    """Input ports that reach a clock pin, straight or through one assignment."""
    found = None
    for path in arguments.references:
        with open(path) as source:
            text = source.read()
        inputs = set()
        for match in re.finditer(r"\binput\s+(?:\[[^\]]*\]\s*)?(" + IDENTIFIER + r")\s*;", text):
            inputs.add(clean(match.group(1)))
        sources = {clean(match.group(1)): clean(match.group(2)) for match in
                   re.finditer(r"\bassign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*;", text)}
        pins = {clean(match.group(1)) for match in
                re.finditer(r"\.CLK\s*\(\s*(" + IDENTIFIER + r")\s*\)", text)}
        ports = {pin if pin in inputs else sources.get(pin) for pin in pins} & inputs
        found = ports if found is None else found | ports
    if not found:
        fail(f"no input port reaches a clock pin in {' '.join(arguments.references)}")
    print(" ".join(sorted(found)))


def load(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError):
        return {}


def table(arguments):
    """What the run proved for each unit, what it left out, and what did not pass."""
    header = ["unit", "synthesis", "release", "registers", "outputs", "box pins", "left out", "check s"]
    lines = []
    left_out = []
    unread = []
    unproved = []
    for unit in arguments.units:
        folders = sorted(folder for folder in glob.glob(os.path.join(arguments.folder, "*", unit))
                         if os.path.basename(os.path.dirname(folder)) != "cases")
        if not folders:
            lines.append([unit, "not run", "not run", "", "", "", "", ""])
            unproved.append(f"{unit}: not run")
            continue
        folder = folders[0]
        synthesis = load(os.path.join(folder, "synthesis.json"))
        release = load(os.path.join(folder, "release.json"))
        counted = release.get("counted") or {}
        rows = []
        if os.path.exists(os.path.join(folder, "left_out.tsv")):
            with open(os.path.join(folder, "left_out.tsv")) as source:
                rows = [line.rstrip("\n").split("\t") for line in source][1:]
        bits = sum(int(row[3]) for row in rows)
        seconds = sum((report.get("resources") or {}).get("wall_s") or 0 for report in (synthesis, release))
        lines.append([unit, synthesis.get("verdict", "no verdict"), release.get("verdict", "no verdict"),
                      str((release.get("registers") or {}).get("paired", "")),
                      str(counted.get("outputs_compared", "")), str(counted.get("box_pins_compared", "")),
                      f"{len(rows)} rows, {bits} bits", f"{seconds:.1f}"])
        for row in rows:
            left_out.append(f"{unit}: {row[1]} ({row[3]} bits of the older, {row[4]} of the newer release): {row[5]}")
        if os.path.exists(os.path.join(folder, "unread.tsv")):
            with open(os.path.join(folder, "unread.tsv")) as source:
                words = [line.rstrip("\n").split("\t") for line in source][1:]
            if words:
                unread.append(f"{unit}: " + ", ".join(f"{word[1]} ({word[2]} bits)" for word in words))
        for name, report in (("synthesis", synthesis), ("release", release)):
            if report.get("exit_code") != 0:
                unproved.append(f"{unit} {name}: {report.get('verdict', 'no report')} "
                                f"{report.get('why', '')}".rstrip())
                unproved.extend(f"{unit} {name}:   {line}" for line in open_points(report))
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()
    print("Left out by the exclusion list:" if left_out else "Left out by the exclusion list: nothing")
    for line in left_out:
        print(f"  {line}")
    if unread:
        print("No output or box pin depends on these, as only registers left out read them:")
    for line in unread:
        print(f"  {line}")
    print("Not proved:" if unproved else "Not proved: nothing")
    for line in unproved:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    job = commands.add_parser("prepare")
    job.add_argument("--exclude", required=True)
    job.add_argument("--unit", required=True)
    job.add_argument("--units", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--scan-enable", default="scan_en")
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--reset")
    job.add_argument("--boxes")
    job.add_argument("--report", required=True)
    job.add_argument("--unread-report", required=True)
    job.add_argument("reference")
    job.add_argument("reference_out")
    job.add_argument("netlist")
    job.add_argument("netlist_out")
    result = commands.add_parser("summary")
    result.add_argument("name")
    result.add_argument("report")
    clock_ports = commands.add_parser("clocks")
    clock_ports.add_argument("references", nargs="+")
    listing = commands.add_parser("table")
    listing.add_argument("folder")
    listing.add_argument("units", nargs="+")
    arguments = parser.parse_args()
    {"prepare": prepare, "clocks": clocks, "summary": summary, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()

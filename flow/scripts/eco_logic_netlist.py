"""Routed netlist for the equivalence check, with the RTL's scan wiring."""

import os
import re
import sys
from collections import Counter

from eco_cones import Netlist, read_liberty

if len(sys.argv) != 3:
    sys.exit("usage: eco_logic_netlist.py IN OUT")
source_path, target_path = sys.argv[1:3]
masters = {}
for path in os.environ['LIB_SLOW'].split() + os.environ['MACRO_LIBS_SLOW'].split():
    read_liberty(path, masters)
netlist = Netlist(source_path, masters, 'layout')
scan_in = os.environ['SCAN_IN_PORT']
scan_out = os.environ['SCAN_OUT_PORT']

with open(source_path) as source:
    text = source.read()

# the scan input pads' core-side nets, by chain
pad_nets = {}
for port in netlist.inputs:
    found = re.fullmatch(re.escape(scan_in) + r'\[(\d+)\]', port)
    if not found:
        continue
    for inst, pin in netlist.loads[port]:
        if netlist.is_combinational(inst):
            outputs = [net for out, net in netlist.pins[inst].items() if netlist.master(inst).direction.get(out) == 'output']
            pad_nets[int(found.group(1))] = outputs[0]


def verilog_name(name):
    if '\\' in name:
        return '\\' + name.replace('\\', '') + ' '
    return name


def netlist_name(name):
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def tie_inputs(statement, inst):
    master = netlist.master(inst)
    for pin, direction in master.direction.items():
        if direction == 'input':
            statement, count = re.subn(r'\.' + pin + r'\s*\([^()]*\)', f".{pin}(1'b0)", statement)
            if count != 1:
                sys.exit(f"eco_logic_netlist: no {pin} connection on {inst}")
    return statement


left_out = Counter()
rejoined = []
tied = Counter()
scan_out_pads = []


# The bond pads and the pad ring's corner and filler cells carry no logic and
# have no Liberty, so they are left out. The scan wiring goes back to the
# RTL's, so that the check can keep the scan ports and take the synthesis
# stages as hints: the scan flops' enables and the scan output pads' inputs
# are tied low, and the partition's scan inputs are joined to the scan input
# pads again. The check holds the scan enable port low, but it takes the pad
# behind the port for a black box, so without the tie the flops would see a
# free enable. The partition reads its scan inputs only under scan enable,
# which the check cannot see inside the black box, so that part rests on the
# partition's own scan design. The clock gates' test enables stay, since the
# RTL drives them from the same pad.
def rewrite(match):
    master, name = match.group(1), match.group(2)
    if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
        return match.group(0)
    if master not in masters:
        left_out[master] += 1
        return '\n'
    inst = netlist_name(name)
    outputs = [net for pin, net in netlist.pins[inst].items() if masters[master].direction.get(pin) == 'output']
    if masters[master].function and any(re.fullmatch(re.escape(scan_out) + r'\[\d+\]', net) for net in outputs):
        scan_out_pads.append(name)
        return tie_inputs(match.group(0), inst)
    if 'SCD' in masters[master].direction and 'SCE' in masters[master].direction:
        statement, count = re.subn(r'\.SCE\s*\([^()]*\)', ".SCE(1'b0)", match.group(0))
        tied[master] += count
        return statement
    bus = masters[master].buses.get('scan_in')
    if bus is None or masters[master].function:
        return match.group(0)
    high, low = bus
    bits = []
    for index in range(high, low - 1, -1):
        if index not in pad_nets:
            sys.exit(f"eco_logic_netlist: no pad for {scan_in}[{index}] to join to {name}")
        bits.append(verilog_name(pad_nets[index]))
    rejoined.append(name)
    connection = '.scan_in({' + ', '.join(bits) + '})'
    statement, count = re.subn(r'\.scan_in\s*\(\s*\{[^}]*\}\s*\)', connection, match.group(0))
    if count != 1:
        sys.exit(f"eco_logic_netlist: no scan_in connection on {name}")
    return statement


text = re.sub(r'\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\([^;]*\);', rewrite, text)
with open(target_path, 'w') as target:
    target.write(text)


def listed(counter):
    return ', '.join(f"{count} {name}" for name, count in sorted(counter.items())) or 'none'


print(f"eco_logic_netlist: left out {listed(left_out)}")
print(f"eco_logic_netlist: scan enable tied low at {listed(tied)}")
print(f"eco_logic_netlist: scan output pads tied low: {', '.join(scan_out_pads) or 'none'}")
print(f"eco_logic_netlist: scan inputs joined to the pads at {', '.join(rejoined) or 'no partition'}")

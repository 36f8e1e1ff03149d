#!/usr/bin/env python3
"""Writes bad copies of a placed DEF for the placement check's spare and scan
items: a cluster without its XOR, a cluster moved away, a spare output in use,
and a scan flop that is no spare left off the chains."""
import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
text = source.read_text()
head, rest = text.split("\nCOMPONENTS ", 1)
components, rest = rest.split("\nEND COMPONENTS\n", 1)
middle, rest = rest.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS\n", 1)


def write(name, components, nets):
    count = sum(1 for line in components.splitlines() if line.startswith("    - "))
    first, body = components.split("\n", 1)
    components = f"{count} ;\n{body}"
    first_net, net_body = nets.split("\n", 1)
    net_count = sum(1 for line in net_body.splitlines() if line.startswith("    - "))
    nets = f"{net_count} ;\n{net_body}"
    (out / f"{name}.def").write_text(
        f"{head}\nCOMPONENTS {components}\nEND COMPONENTS\n{middle}\nNETS {nets}\nEND NETS\n{tail}")


def require(pattern, body):
    if not re.search(pattern, body, re.M):
        sys.exit(f"make_bad_defs: no match for {pattern} in {source}")


# a cluster without its XOR gate, in components and nets
require(r"^    - spare_c00_xor ", components)
write("missing_xor",
      re.sub(r"^    - spare_c00_xor .*\n", "", components, flags=re.M),
      re.sub(r" \( spare_c00_xor [AB] \)", "", nets))

# cluster c01 moved 400 um east and 300 um north, away from the rows it serves
def shift(match):
    x, y = int(match.group(2)), int(match.group(3))
    return f"{match.group(1)}( {x + 400000} {y + 300000} )"
require(r"^    - spare_c01_", components)
write("moved_cluster",
      re.sub(r"^(    - spare_c01_\S+ \S+ \+ FIXED )\( (\d+) (\d+) \)", shift, components, flags=re.M),
      nets)

# an output of a spare gate joined to its cluster's tie net
require(r"^    - spare_c02_low ", nets)
write("output_used", components,
      re.sub(r"^(    - spare_c02_low )", r"\1( spare_c02_nand0 Y ) ", nets, flags=re.M))

# a scan flop that is no spare, on no chain
match = re.search(r"^    - spare_c03_flop0 (\S+) \+ FIXED (\( \d+ \d+ \) \S+) ;", components, re.M)
if not match:
    sys.exit(f"make_bad_defs: no spare_c03_flop0 in {source}")
extra = f"    - extra_scan_flop {match.group(1)} + PLACED {match.group(2)} ;\n"
write("flop_off_chain", components + "\n" + extra.rstrip("\n"), nets)
print(f"make_bad_defs: 4 cases in {out}")

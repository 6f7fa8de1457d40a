#!/usr/bin/env python3
"""Bad case for scan_shift.py: a copy of a stitched netlist with one flop's scan input tied low."""

import re
import sys

netlist, order, chain, position, out = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5]

target = None
with open(order) as source:
    for line in source:
        fields = re.split(r"[\s,]+", line.strip())
        if len(fields) == 3 and fields[0] == chain and fields[1] == position:
            target = fields[2].replace("\\", "")
if target is None:
    sys.exit(f"chain {chain} has no position {position} in {order}")

with open(netlist) as source:
    text = source.read()
header = re.search(r"\bSDF\w+\s+\\?" + re.escape(target) + r"\s", text)
if not header:
    sys.exit(f"no scan flop {target} in {netlist}")
end = text.index(";", header.end())
body = text[header.end():end]
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"{target} has {count} SI connections")
with open(out, "w") as sink:
    sink.write(text[:header.end()] + cut + text[end:])
print(f"{target} (chain {chain}, position {position}) now shifts in 0")

#!/usr/bin/env python3
# ============================================================================
# placed_def.py : a routed DEF without its signal wires
# ============================================================================

# The floorplan check reads a placed design. An ECO's layout exists only
# routed, so its signal nets keep their connections here and lose their
# wires; special nets, components and pins are copied as they are.

import sys

if len(sys.argv) != 3:
    sys.exit("usage: placed_def.py ROUTED.def PLACED.def")

in_nets = False
in_wire = False
nets = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        if in_nets:
            if words[:1] == ["-"]:
                nets += 1
            if words[:2] == ["+", "ROUTED"]:
                in_wire = True
            if in_wire:
                if line.rstrip().endswith(";"):
                    target.write("      ;\n")
                    in_wire = False
                continue
        target.write(line)
if nets == 0:
    sys.exit(f"{sys.argv[1]}: no NETS section read")
print(f"{sys.argv[2]}: {nets} nets, signal wires left out")

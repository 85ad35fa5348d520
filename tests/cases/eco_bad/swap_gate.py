#!/usr/bin/env python3
"""Copy a routed netlist with its first AND2 turned into an OR2 of the same size and flavour."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
match = re.search(r"^ AND2(x\w+_ASAP7_75t_\w+) (\S+)", text, re.M)
if not match:
    sys.exit(f"{args.netlist}: no AND2 cell")
with open(args.output, "w") as stream:
    stream.write("// Written by tests/cases/eco_bad/swap_gate.py: one AND2 turned into an OR2\n")
    stream.write(text[:match.start()] + f" OR2{match.group(1)} {match.group(2)}" + text[match.end():])
print(f"swap_gate.py: {match.group(2)} is now OR2{match.group(1)}")

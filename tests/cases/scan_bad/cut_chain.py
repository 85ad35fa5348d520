#!/usr/bin/env python3
"""Copy a routed netlist with the scan input of one flop tied low, which breaks its chain."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", type=int, default=100, help="which scan flop, counted in file order")
args = parser.parse_args()

text = open(args.netlist).read()
flops = list(re.finditer(r"\n SDFH\w+ (\\\S+|\w+) +\(.*?\.SI\(([^)]+)\)", text, re.DOTALL))
if len(flops) <= args.flop:
    sys.exit(f"{args.netlist}: only {len(flops)} scan flops")
match = flops[args.flop]
start, end = match.span(2)
with open(args.output, "w") as stream:
    stream.write("// Written by tests/cases/scan_bad/cut_chain.py: scan input of one flop tied low\n")
    stream.write(text[:start] + "1'b0" + text[end:])
print(f"cut the scan input of {match.group(1)} (was {match.group(2)})")

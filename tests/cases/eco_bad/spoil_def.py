#!/usr/bin/env python3
"""Copy a routed DEF with a flop added, or with a share of its cells swapped to the other flavour."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base")
parser.add_argument("output")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--add-flop", metavar="CELL", help="add one flop of this cell, named eco_added_flop")
group.add_argument("--swap-percent", type=float, help="swap this share of the logic cells between L and R")
args = parser.parse_args()

text = open(args.base).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{args.base}: no COMPONENTS section")
count = int(section.group(1))
lines = section.group(2).splitlines(keepends=True)

if args.add_flop:
    placed = next(line for line in lines if "+ PLACED" in line)
    where = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) \S+", placed).group(0)
    lines.append(f"    - eco_added_flop {args.add_flop} {where} ;\n")
    count += 1
    note = f"added eco_added_flop ({args.add_flop})"
else:
    logic = [index for index, line in enumerate(lines)
             if re.match(r"\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_[LR] ", line)]
    wanted = int(len(logic) * args.swap_percent / 100.0) + 1
    step = len(logic) / wanted
    for number in range(wanted):
        index = logic[int(number * step)]
        lines[index] = re.sub(r"(_ASAP7_75t_)([LR]) ", lambda match: match.group(1) + ("R" if match.group(2) == "L" else "L") + " ",
                              lines[index], count=1)
    note = f"swapped {wanted} of {len(logic)} logic cells"

with open(args.output, "w") as stream:
    stream.write(f"# Written by tests/cases/eco_bad/spoil_def.py: {note}\n")
    stream.write(text[:section.start()])
    stream.write(f"COMPONENTS {count} ;\n" + "".join(lines))
    stream.write(text[section.end(2):])
print(f"spoil_def.py: {note}")

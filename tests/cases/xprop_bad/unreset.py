#!/usr/bin/env python3
"""Copy an RTL module with the reset of one register taken out, so that it holds its power-up X."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--register", required=True)
args = parser.parse_args()

text = open(args.source).read()
pattern = re.compile(rf"^(\s*){re.escape(args.register)}\s*<=\s*1'b0;$", re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{args.source}: {len(found)} resets of {args.register}, expected exactly one")
with open(args.output, "w") as stream:
    stream.write(pattern.sub(rf"\g<1>{args.register} <= {args.register};", text))
print(f"{args.output}: {args.register} is no longer reset")

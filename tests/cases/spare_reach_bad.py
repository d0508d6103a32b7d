#!/usr/bin/env python3
"""A copy of a DEF with the spares of one kind all placed at the die's lower left corner."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kind", required=True)
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

spare = re.compile(rf"^(\s*- spare_{re.escape(options.kind)}_\d+ \S+ .*\+ PLACED \( )-?\d+ -?\d+( \).*)$")
corner = None
moved = 0
with open(options.source) as source, open(options.target, "w") as target:
    for line in source:
        if line.startswith("DIEAREA"):
            corner = re.findall(r"-?\d+", line)[:2]
        match = spare.match(line)
        if match:
            if corner is None:
                sys.exit(f"{options.source}: no DIEAREA ahead of the components")
            line = f"{match.group(1)}{corner[0]} {corner[1]}{match.group(2)}\n"
            moved += 1
        target.write(line)

if not moved:
    sys.exit(f"{options.source} has no placed spare of kind {options.kind}")
print(f"{moved} spares of kind {options.kind} moved to ( {corner[0]} {corner[1]} )")

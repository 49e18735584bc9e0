#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies the head and pins of a routed DEF with a wider die and one pin moved.")
parser.add_argument("routed_def")
parser.add_argument("output")
parser.add_argument("--widen", type=int, default=1000, help="database units added to the die's east edge")
parser.add_argument("--move", type=int, default=420, help="database units, upward, for the first placed signal pin")
args = parser.parse_args()

moved = False
with open(args.routed_def) as lines, open(args.output, "w") as out:
    for line in lines:
        die = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
        if die:
            x0, y0, x1, y1 = (int(value) for value in die.groups())
            line = f"DIEAREA ( {x0} {y0} ) ( {x1 + args.widen} {y1} ) ;\n"
        placed = re.match(r"(\s+\+ PLACED \( )(\d+) (\d+)( \) N ;)", line)
        if placed and not moved:
            line = f"{placed.group(1)}{placed.group(2)} {int(placed.group(3)) + args.move}{placed.group(4)}\n"
            moved = True
        out.write(line)
        if line.startswith("END PINS"):
            break
if not moved:
    sys.exit(f"no placed signal pin in {args.routed_def}")

#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a placed DEF with the die grown at the south and north "
                                 "edges and the two lowest west pins swapped.")
parser.add_argument("placed_def")
parser.add_argument("output")
parser.add_argument("--grow", type=int, default=3000, help="database units added at the south and at the north")
args = parser.parse_args()

text = open(args.placed_def).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
if not die:
    sys.exit(f"no die area in {args.placed_def}")
x0, y0, x1, y1 = (int(value) for value in die.groups())
text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0 - args.grow} ) ( {x1} {y1 + args.grow} ) ;", 1)

# west pins are those placed at the die's west edge
start, end = text.index("\nPINS "), text.index("\nEND PINS")
placed = list(re.finditer(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", text[start:end]))
west = sorted((m for m in placed if int(m.group(2)) < x0 + 1000), key=lambda m: int(m.group(3)))
if len(west) < 2:
    sys.exit(f"fewer than two west pins in {args.placed_def}")
low, high = west[0], west[1]
pins = text[start:end]
swapped = (pins[:low.start()] + f"+ {low.group(1)} ( {low.group(2)} {high.group(3)} ) N" + pins[low.end():high.start()]
           + f"+ {high.group(1)} ( {high.group(2)} {low.group(3)} ) N" + pins[high.end():]) if low.start() < high.start() else \
          (pins[:high.start()] + f"+ {high.group(1)} ( {high.group(2)} {low.group(3)} ) N" + pins[high.end():low.start()]
           + f"+ {low.group(1)} ( {low.group(2)} {high.group(3)} ) N" + pins[low.end():])
open(args.output, "w").write(text[:start] + swapped + text[end:])

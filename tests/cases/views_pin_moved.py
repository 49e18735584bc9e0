#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies the block's abstract with one pin moved along its edge.")
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--pin", default="apb_psel")
parser.add_argument("--distance", type=float, default=5.0, help="um, upward")
args = parser.parse_args()

text = open(args.lef).read()
block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {args.pin} in {args.lef}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:g} {y1 + args.distance:g} {x2:g} {y2 + args.distance:g} ;"


moved, count = re.subn(r"^(\s*RECT\s+)([-\d.\s]+?)\s*;", move, block.group(0), flags=re.M)
if count == 0:
    sys.exit(f"pin {args.pin} has no RECT")
open(args.output, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"moved {count} shapes of {args.pin} by {args.distance:g} um")

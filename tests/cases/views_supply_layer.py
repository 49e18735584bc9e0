#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies the block's abstract with the shapes of one supply pin "
                                             "moved up to TopMetal2.")
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--pin", default="VDD")
args = parser.parse_args()

text = open(args.lef).read()
block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"no pin {args.pin} in {args.lef}")
moved, count = re.subn(r"^(\s*LAYER\s+)TopMetal1(\s*;)", r"\g<1>TopMetal2\g<2>", block.group(0), flags=re.M)
if count == 0:
    sys.exit(f"pin {args.pin} has no TopMetal1 shape")
open(args.output, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"moved {args.pin} from TopMetal1 to TopMetal2")

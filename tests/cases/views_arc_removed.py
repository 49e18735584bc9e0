#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a Liberty model with one timing arc of one pin removed.")
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--pin", default="apb_psel")
parser.add_argument("--type", default="setup_rising", help="timing_type of the arc")
args = parser.parse_args()

text = open(args.liberty).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"unbalanced braces after offset {start}")


pin = re.search(rf'^\s*pin\("{re.escape(args.pin)}"\)\s*\{{', text, re.M)
if not pin:
    sys.exit(f"no pin {args.pin} in {args.liberty}")
pin_end = group_end(pin.start())

# TIMING GROUPS OF THE PIN
arcs = []
for timing in re.finditer(r"^\s*timing\(\)\s*\{", text[pin.start():pin_end], re.M):
    start = pin.start() + timing.start()
    end = group_end(start)
    if re.search(rf"timing_type\s*:\s*{re.escape(args.type)}\s*;", text[start:end]):
        arcs.append((start, end))
if len(arcs) != 1:
    sys.exit(f"pin {args.pin} has {len(arcs)} arcs of type {args.type}, not one")
start, end = arcs[0]
open(args.output, "w").write(text[:start] + text[end:])
print(f"removed the {args.type} arc of {args.pin}")

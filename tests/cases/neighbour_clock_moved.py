#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a routed DEF with the first wire of one clock net moved by a track.")
parser.add_argument("def_path")
parser.add_argument("output")
parser.add_argument("--shift", type=int, default=480, help="DEF units")
args = parser.parse_args()

text = open(args.def_path).read()
start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
entry = re.search(r"^\s*-\s+(clknet_leaf_\S+)[^;]*?\+ USE CLOCK[^;]*?\+\s+ROUTED\s+\S+\s+\(\s*(-?\d+)", text[start:], re.M | re.S)
if not entry:
    sys.exit("no routed clock leaf net in the DEF")
position = start + entry.start(2)
moved = str(int(entry.group(2)) + args.shift)
open(args.output, "w").write(text[:position] + moved + text[position + len(entry.group(2)):])
print(f"moved the first wire of {entry.group(1)} by {args.shift} DEF units")

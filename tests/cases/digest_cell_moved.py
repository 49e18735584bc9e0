#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a DEF with one placed cell moved by one site to the east.")
parser.add_argument("def_path")
parser.add_argument("output")
parser.add_argument("--site", type=int, default=480, help="site width in DEF units")
args = parser.parse_args()

text = open(args.def_path).read()
start = text.index("END COMPONENTS")
section = text[:start]
match = None
for match in re.finditer(r"^(\s*-\s+spare_\S+_nand\s+\S+\s+\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", section, re.M):
    break
if match is None:
    sys.exit("no placed spare nand in the DEF")
moved = f"{match.group(1)}{int(match.group(2)) + args.site}{match.group(3)}"
open(args.output, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0).split()[1]} by {args.site} DEF units")

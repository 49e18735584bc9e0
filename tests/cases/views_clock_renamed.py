#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies written constraints with one clock renamed where it is "
                                             "created, so that every other mention of it names nothing.")
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--clock", default="pclk")
parser.add_argument("--name", default="pclk_renamed")
args = parser.parse_args()

text = open(args.sdc).read()
renamed, count = re.subn(rf"^(create_clock -name ){re.escape(args.clock)}(\s)", rf"\g<1>{args.name}\g<2>", text,
                         flags=re.M)
if count != 1:
    sys.exit(f"{args.sdc} creates clock {args.clock} {count} times, not once")
open(args.output, "w").write(renamed)
print(f"renamed clock {args.clock} to {args.name}")

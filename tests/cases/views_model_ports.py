#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a Liberty model with one pin's load multiplied, one pin's "
                                             "direction turned and one setup arc made later.")
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--load-pin", default="apb_penable")
parser.add_argument("--load-factor", type=float, default=10.0)
parser.add_argument("--turned-pin", default="scan_out[7]")
parser.add_argument("--late-pin", default="apb_pwrite")
parser.add_argument("--late-by", type=float, default=0.1, help="ns added to every value of its setup arc")
args = parser.parse_args()

text = open(args.liberty).read()


def group(pattern, start=0, end=None):
    match = re.compile(pattern, re.M).search(text, start, len(text) if end is None else end)
    if not match:
        sys.exit(f"no match for {pattern} in {args.liberty}")
    depth = 0
    for index in range(text.index("{", match.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return match.start(), index + 1
    sys.exit(f"unbalanced braces after {pattern}")


def edit(span, change):
    global text
    start, end = span
    text = text[:start] + change(text[start:end]) + text[end:]


# LOAD
def scaled(match):
    return f"{match.group(1)}{float(match.group(2)) * args.load_factor:.6f}"


def heavier(body):
    body = re.sub(r"^(\s*(?:rise_|fall_)?capacitance\s*:\s*)([\d.]+)", scaled, body, flags=re.M)
    return re.sub(r"((?:\(|,\s*))([\d.]+)(?=\s*[,)])", scaled, body)


edit(group(rf'^\s*pin\("{re.escape(args.load_pin)}"\)\s*\{{'), heavier)

# DIRECTION
edit(group(rf'^\s*pin\("{re.escape(args.turned_pin)}"\)\s*\{{'),
     lambda body: re.sub(r"direction\s*:\s*output\s*;", "direction : input;", body, count=1))


# SETUP ARC
def later(body):
    if "timing_type : setup_rising" not in body:
        sys.exit(f"the first setup arc of {args.late_pin} is not where it was expected")
    return re.sub(r"-?\d+\.\d+(?=[,\"])", lambda match: f"{float(match.group(0)) + args.late_by:.5f}", body)


pin = group(rf'^\s*pin\("{re.escape(args.late_pin)}"\)\s*\{{')
setup = re.search(r"timing_type\s*:\s*setup_rising", text[pin[0]:pin[1]])
if not setup:
    sys.exit(f"pin {args.late_pin} has no setup arc")
timing_start = text.rindex("timing()", pin[0], pin[0] + setup.start())
edit(group(r"timing\(\)\s*\{", timing_start, pin[1]), later)

open(args.output, "w").write(text)
print(f"{args.load_pin} load x{args.load_factor:g}, {args.turned_pin} an input, "
      f"setup of {args.late_pin} {args.late_by:+g} ns")

#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist, fail  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist with one link of a scan chain left open.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--depth", type=int, default=400, help="flops back from scan_out")
args = parser.parse_args()

netlist = Netlist(args.netlist)
drivers = netlist.drivers(["Q", "X", "Y"])

# CELLS ON A CHAIN
# Output pin, input pin followed back and inversion of every cell the walk passes. Routing repair
# splits the Q nets with buffers and inverter pairs, so inverters are passed in pairs only.
FLOP = re.compile(r"sg13g2_sdf\w+")
PASSED = [
    (re.compile(r"sg13g2_buf_\d+"), "X", "A", False),
    (re.compile(r"sg13g2_dlygate4sd[123]_1"), "X", "A", False),
    (re.compile(r"sg13g2_inv_\d+"), "Y", "A", True),
    (re.compile(r"sg13g2_dl[hl]r?q?_\d+"), "Q", "D", False),
]
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+")

# WALK BACK FROM SCAN_OUT
# The scan output gate is passed only ahead of the last flop, and flops are counted.
net = f"scan_out[{args.chain}]"
flops = 0
inverted = False
seen = set()
while True:
    if net not in drivers:
        fail(f"chain {args.chain} ends at net {net} after {flops} flops, short of flop {args.depth}")
    name, pin = drivers[net]
    if name in seen:
        fail(f"chain {args.chain} loops at {name}")
    seen.add(name)
    cell, pins = netlist.instance(name)
    if FLOP.fullmatch(cell):
        if pin != "Q":
            fail(f"chain {args.chain} leaves {name} ({cell}) by pin {pin}")
        if inverted:
            fail(f"chain {args.chain} is inverted after {name}")
        flops += 1
        if flops == args.depth:
            break
        net = pins.get("SCD", "")
        continue
    if OUTPUT_GATE.fullmatch(cell) and flops == 0 and pin == "X":
        net = pins.get("A", "")
        continue
    for pattern, output, follow, inverting in PASSED:
        if pattern.fullmatch(cell) and pin == output:
            net = pins.get(follow, "")
            inverted ^= inverting
            break
    else:
        fail(f"chain {args.chain} passes {name} ({cell}, pin {pin})")

netlist.connect(name, "SCD", "")
netlist.write(args.output)
print(f"chain {args.chain}: scan input of {name}, flop {args.depth} from scan_out, left open")

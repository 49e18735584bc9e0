#!/usr/bin/env python3
import argparse
import os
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
drivers = netlist.drivers(["Q", "X"])

# WALK BACK FROM SCAN_OUT
# Buffers, the scan output gate and lockup latches are passed, flops are counted.
net = f"scan_out[{args.chain}]"
flops = 0
while True:
    if net not in drivers:
        fail(f"chain {args.chain} ends at net {net} with no driver")
    name, _ = drivers[net]
    cell, pins = netlist.instance(name)
    if cell.startswith("sg13g2_sdf"):
        flops += 1
        if flops == args.depth:
            break
        net = pins["SCD"]
    elif cell.startswith("sg13g2_dl"):
        net = pins["D"]
    elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_and2")):
        net = pins["A"]
    else:
        fail(f"chain {args.chain} passes {name} ({cell})")

netlist.connect(name, "SCD", "")
netlist.write(args.output)
print(f"chain {args.chain}: scan input of {name}, flop {args.depth} from scan_out, left open")

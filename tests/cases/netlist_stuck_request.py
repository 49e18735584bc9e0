#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist whose clk_nb request flop always loads 0, so a switch to "
                "clk_nb never completes.")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

netlist = Netlist(args.netlist)
flop = netlist.find(r"u_clock_mux\.request_nb\$.*")
netlist.connect(flop, "D", "1'b0")
netlist.write(args.output)
print(f"{flop} loads 0")

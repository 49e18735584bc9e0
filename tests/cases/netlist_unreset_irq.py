#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist with the reset of the interrupt status flop tied off, so irq "
                "stays unknown once the interrupt is enabled.")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

netlist = Netlist(args.netlist)
flop = netlist.find(r"u_apb\.irq_status\$.*")
netlist.connect(flop, "RESET_B", "1'b1")
netlist.write(args.output)
print(f"reset of {flop} tied off")

#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist, net_text  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist whose clock mux enables hold their value, so the capture "
                "pulse under rst_n no longer clears them before scan_mode falls.")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

netlist = Netlist(args.netlist)
for source in ("wb", "nb"):
    flop = netlist.find(rf"u_clock_mux\.{source}_enable\$.*")
    netlist.connect(flop, "D", net_text(netlist.instance(flop)[1]["Q"]))
    print(f"{flop} holds its value")
netlist.write(args.output)

#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist, net_text  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist with the OR of the gated clock sources replaced by a plain "
                "multiplexer on the clock select register, which switches at once and can glitch.")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

netlist = Netlist(args.netlist)
select = netlist.instance(netlist.find(r"u_apb\.clock_select\$.*"))[1]["Q"]
or_name = netlist.find(r"u_clock_mux\.u_or")
clk_core_mux = netlist.instance(or_name)[1]["X"]

netlist.replace(or_name, f" sg13g2_mux2_2 \\u_clock_mux.u_or  (.A0(clk_wb),\n    .A1(clk_nb),\n"
                         f"    .S({net_text(select)}),\n    .X({net_text(clk_core_mux)}));\n")
netlist.write(args.output)
print(f"u_clock_mux.u_or replaced by a multiplexer of clk_wb and clk_nb on {select}")

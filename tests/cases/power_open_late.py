#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the front end of the power-recovered copy with the open taken from a retiming flop, "
                "one cycle after the first sample of a pulse is in the sample registers.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("LP_RTL_DIR"),
                    help="RTL folder of the power-recovered copy, by default $LP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the power-recovered copy with --rtl or LP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("power_open_late", "pna_front.v", [
    ("  wire data_open = raw_valid & raw_gate & ~raw_last_gate;\n",
     "  reg data_open;\n\n"
     "  always @(posedge clk) begin\n"
     "    data_open <= raw_valid & raw_gate & ~raw_last_gate;\n"
     "  end\n"),
], args.output)

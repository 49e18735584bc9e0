#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the front end of the power-recovered copy with the close stage and the gate state "
                "left as they are while rst_n is asserted, where the start counts are cleared.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("LP_RTL_DIR"),
                    help="RTL folder of the power-recovered copy, by default $LP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the power-recovered copy with --rtl or LP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("power_close_survives_reset", "pna_front.v", [
    ("    if (!rst_n) begin\n"
     "      close_pending <= 1'b0;\n"
     "      data_closed <= 1'b0;\n"
     "    end else begin\n",
     "    if (!rst_n) begin\n"
     "      close_pending <= close_pending;\n"
     "      data_closed <= data_closed;\n"
     "    end else begin\n"),
], args.output)

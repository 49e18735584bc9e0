#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the APB slave of the patched copy of release 1.5 with a W1C of IRQ_STATUS.switched "
                "taking priority over a fall of switch pending in the same pclk cycle.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("COMPACT_ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $COMPACT_ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or COMPACT_ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("compact_eco_clear_wins", "pna_apb.v", [
    ("      if (switch_previous && !clock_switch_pending) begin\n"
     "        switch_status <= 1'b1;\n"
     "      end else if (local_write && word_address == ADDRESS_IRQ_STATUS &&\n"
     "                   apb_pstrb[0] && apb_pwdata[2]) begin\n"
     "        switch_status <= 1'b0;\n"
     "      end\n",
     "      if (local_write && word_address == ADDRESS_IRQ_STATUS &&\n"
     "          apb_pstrb[0] && apb_pwdata[2]) begin\n"
     "        switch_status <= 1'b0;\n"
     "      end else if (switch_previous && !clock_switch_pending) begin\n"
     "        switch_status <= 1'b1;\n"
     "      end\n")
], args.output)

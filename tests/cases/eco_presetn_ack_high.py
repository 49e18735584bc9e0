#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the APB slave of the patched copy with the drop acknowledge set by presetn, so a notice "
                "request held across presetn is acknowledged without setting IRQ_STATUS.dropped.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("eco_presetn_ack_high", "pna_apb.v", [
    ("      drop_ack <= 1'b0;\n", "      drop_ack <= 1'b1;\n")
], args.output)

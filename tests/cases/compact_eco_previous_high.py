#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the APB slave of the patched copy of release 1.5 with the previous value of switch "
                "pending reset to 1, so the release of presetn sets IRQ_STATUS.switched with no switch pending.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("COMPACT_ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $COMPACT_ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or COMPACT_ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("compact_eco_previous_high", "pna_apb.v", [
    ("      switch_previous <= 1'b0;\n", "      switch_previous <= 1'b1;\n")
], args.output)

#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the top level of the single-port copy with three cross-product multipliers, which the "
                "single-port accumulators cannot serve.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("SP_RTL_DIR"),
                    help="RTL folder of the single-port copy, by default $SP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the single-port copy with --rtl or SP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("sp_multipliers_3", "pna.v", [
    ("  parameter MULTIPLIERS = 1\n",
     "  parameter MULTIPLIERS = 3\n"),
], args.output)

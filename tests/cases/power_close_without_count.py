#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the front end of the power-recovered copy with a close that lands without the count "
                "check, so a close decided before the next start shuts the gate on it.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("LP_RTL_DIR"),
                    help="RTL folder of the power-recovered copy, by default $LP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the power-recovered copy with --rtl or LP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("power_close_without_count", "pna_front.v", [
    ("      else if (close_pending && close_pending_count == start_count)\n",
     "      else if (close_pending)\n"),
], args.output)

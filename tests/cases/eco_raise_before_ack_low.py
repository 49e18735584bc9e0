#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the sequencer of the patched copy with the notice request raised again without waiting "
                "for the acknowledge to fall.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("eco_raise_before_ack_low", "pna_sequencer.v", [
    ("  assign drop_raise = drop_pending & ~drop_request & ~drop_ack_seen;\n",
     "  assign drop_raise = drop_pending & ~drop_request;\n")
], args.output)

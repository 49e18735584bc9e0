#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the sequencer of the patched copy with the pending flag set only by a drop while the "
                "notice handshake is idle, so a drop during a handshake gets no notice.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("eco_pending_not_set_again", "pna_sequencer.v", [
    ("      drop_pending <= drop | (drop_pending & ~drop_raise);\n",
     "      drop_pending <= (drop & ~drop_request & ~drop_ack_seen) | (drop_pending & ~drop_raise);\n")
], args.output)

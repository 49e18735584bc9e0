#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the APB slave of the patched copy with irq raised by IRQ_STATUS.done alone, "
                "without the dropped term.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("ECO_RTL_DIR"),
                    help="RTL folder of the patched copy, by default $ECO_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the patched copy with --rtl or ECO_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("eco_irq_without_dropped", "pna_apb.v", [
    ("      irq <= (irq_status & irq_enable) | (drop_status & drop_enable);\n",
     "      irq <= irq_status & irq_enable;\n")
], args.output)

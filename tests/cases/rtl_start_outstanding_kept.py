#!/usr/bin/env python3
import argparse

from rtl_change import change

parser = argparse.ArgumentParser(
    description="Copies the APB slave with start_outstanding no longer cleared by the core reset, so "
                "a start cut by rst_n keeps refusing CLOCK_SELECT writes.")
parser.add_argument("output", help="folder for the changed RTL file")
args = parser.parse_args()

change("rtl_start_outstanding_kept", "pna_apb.v",
       [("      blocked <= 1'b0;\n      start_outstanding <= 1'b0;\n      start_guard <= 4'd0;\n",
         "      blocked <= 1'b0;\n      start_guard <= 4'd0;\n")],
       args.output)

#!/usr/bin/env python3
import argparse

from rtl_change import change

parser = argparse.ArgumentParser(
    description="Copies the APB slave with the done edge detector cleared low by presetn, so presetn "
                "after a finished run raises IRQ_STATUS for that run once more.")
parser.add_argument("output", help="folder for the changed RTL file")
args = parser.parse_args()

change("rtl_done_previous_low", "pna_apb.v", [("      done_previous <= 1'b1;\n", "      done_previous <= 1'b0;\n")],
       args.output)

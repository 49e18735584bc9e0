#!/usr/bin/env python3
import argparse

from rtl_change import change

parser = argparse.ArgumentParser(
    description="Copies the APB slave with the written-in-reset flag of CLOCK_SELECT cleared only by "
                "presetn, so after the first select write rst_n no longer returns the select to clk_wb.")
parser.add_argument("output", help="folder for the changed RTL file")
args = parser.parse_args()

change("rtl_select_written_kept", "pna_apb.v",
       [("    end else if (select_rst_n) begin\n      select_written <= 1'b0;\n",
         "    end else if (1'b0) begin\n      select_written <= 1'b0;\n")],
       args.output)

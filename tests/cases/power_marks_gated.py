#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the front end of the power-recovered copy with the gate, start and end marks clocked "
                "by the data stages' gated clock, so they stop with the data after a drop.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("LP_RTL_DIR"),
                    help="RTL folder of the power-recovered copy, by default $LP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the power-recovered copy with --rtl or LP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("power_marks_gated", "pna_front.v", [
    ("  reg [LAST_STAGE:2] step_stage;\n",
     "  wire mark_clk;\n"
     "  reg [LAST_STAGE:2] step_stage;\n"),
    ("  always @(posedge clk) begin\n"
     "    if (!rst_n) begin\n"
     "      step_stage <= ",
     "  always @(posedge mark_clk) begin\n"
     "    if (!rst_n) begin\n"
     "      step_stage <= "),
    ("  // PHASES\n",
     "  pna_clock_gate u_mark_gate (\n"
     "    .clk         (clk),\n"
     "    .enable      (data_enable | ~rst_n),\n"
     "    .test_enable (scan_mode),\n"
     "    .gated_clk   (mark_clk)\n"
     "  );\n\n"
     "  // PHASES\n"),
], args.output)

#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the clock mux of the speed grade's copy with the gated clk_wb rising 40 ps late and "
                "falling on time, so each clk_core high phase on clk_wb lasts 3.293 ns at 6.666 ns. The delay is "
                "a whole number of 10 ps, the precision that the RTL takes from the kit's cell models.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("GRADE_RTL_DIR"),
                    help="RTL folder of the speed grade's copy, by default $GRADE_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the speed grade's copy with --rtl or GRADE_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("speed_short_phase", "pna_clock_mux.v", [
    ("  wire       wb_gated;\n", "  wire       wb_gated;\n  wire       wb_gated_early;\n"),
    ("    .X (wb_gated)\n  );\n",
     "    .X (wb_gated_early)\n  );\n\n  assign #(0.04, 0) wb_gated = wb_gated_early;\n"),
], args.output)

#!/usr/bin/env python3
import argparse
import os

import rtl_change

parser = argparse.ArgumentParser(
    description="Copies the cross-spectrum unit of the single-port copy with one more register stage on the "
                "values that the accumulators take, so that every accumulator write and the end of each pass "
                "come one cycle later.")
parser.add_argument("output", help="folder for the changed RTL file")
parser.add_argument("--rtl", default=os.environ.get("SP_RTL_DIR"),
                    help="RTL folder of the single-port copy, by default $SP_RTL_DIR")
args = parser.parse_args()
if not args.rtl:
    parser.error("give the RTL folder of the single-port copy with --rtl or SP_RTL_DIR")

rtl_change.RTL = args.rtl
rtl_change.change("sp_write_late", "pna_cross.v", [
    ("  assign saturated_re = saturate22(shift_re);\n",
     "  reg         late_valid;\n"
     "  reg  [21:0] late_re;\n"
     "  reg  [21:0] late_im;\n"
     "  reg  [7:0]  late_bin;\n"
     "  reg         late_last;\n\n"
     "  always @(posedge gated_clk) begin\n"
     "    if (!rst_n) begin\n"
     "      late_valid <= 1'b0;\n"
     "    end else begin\n"
     "      late_valid <= value_valid;\n"
     "    end\n"
     "  end\n\n"
     "  always @(posedge gated_clk) begin\n"
     "    late_re <= value_re;\n"
     "    late_im <= value_im;\n"
     "    late_bin <= value_bin;\n"
     "    late_last <= value_last;\n"
     "  end\n\n"
     "  assign saturated_re = saturate22(shift_re);\n"),
    ("  assign acc_write_request = value_valid;\n",
     "  assign acc_write_request = late_valid;\n"),
    ("      pass_done <= value_valid & value_last;\n",
     "      pass_done <= late_valid & late_last;\n"),
    ("    acc_address <= acc_write_request ? value_bin : read_q ? readout_bin : collect_bin;\n"
     "    acc_write_re <= acc_old_re + {{10{value_re[21]}}, value_re};\n"
     "    acc_write_im <= acc_old_im + {{10{value_im[21]}}, value_im};\n",
     "    acc_address <= acc_write_request ? late_bin : read_q ? readout_bin : collect_bin;\n"
     "    acc_write_re <= acc_old_re + {{10{late_re[21]}}, late_re};\n"
     "    acc_write_im <= acc_old_im + {{10{late_im[21]}}, late_im};\n"),
    ("             read_q ? readout_bin : collect_bin, value_bin);\n",
     "             read_q ? readout_bin : collect_bin, late_bin);\n"),
    ("| shift_valid | value_valid | acc_enable",
     "| shift_valid | value_valid | late_valid | acc_enable"),
], args.output)

#!/usr/bin/env python3
import argparse

from rtl_change import change

parser = argparse.ArgumentParser(
    description="Copies the clock mux with both source enables cleared at once by rst_n, so a reset "
                "that falls in a high phase of the running source cuts that phase of clk_core short.")
parser.add_argument("output", help="folder for the changed RTL file")
args = parser.parse_args()

change("rtl_enable_async_reset", "pna_clock_mux.v",
       [("always @(negedge wb_domain_clk) begin", "always @(negedge wb_domain_clk or negedge wb_rst_n) begin"),
        ("always @(negedge nb_domain_clk) begin", "always @(negedge nb_domain_clk or negedge nb_rst_n) begin")],
       args.output)

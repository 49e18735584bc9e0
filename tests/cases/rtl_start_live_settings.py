#!/usr/bin/env python3
import argparse

from rtl_change import change

parser = argparse.ArgumentParser(
    description="Copies the APB slave with the settings of CONTROL.start taken from the live pclk "
                "registers instead of the held copy, so a start that presetn meets before the core "
                "has taken it runs on the registers' reset values.")
parser.add_argument("output", help="folder for the changed RTL file")
args = parser.parse_args()

change("rtl_start_live_settings", "pna_apb.v",
       [("  assign core_write_data = held_data;\n",
         "  assign core_write_data = held_address == ADDRESS_CONTROL ? {control_data[31:2], held_data[1:0]} : held_data;\n")],
       args.output)

#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from sim_netlist import Netlist, fail, net_text  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist in which a spare flop's Q drives an input of a gate of its group, "
                "so the flop is a loaded register off the chains that no list names.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", help="spare flop to use (default: the first by name with Q and group nand open)")
parser.add_argument("--pin", default="A", help="input of the group's nand that the flop drives")
args = parser.parse_args()


def written(value):
    return value if not value or re.fullmatch(r"\d*'[bdh]\w+", value) else net_text(value)


def group_nand(flop):
    return re.sub(r"_flop$", "_nand", flop)


def unused(flop):
    if flop not in netlist.instances:
        return False
    cell, pins = netlist.instances[flop]
    nand = netlist.instances.get(group_nand(flop))
    return (flop.startswith("spare_") and re.fullmatch(r"sg13g2_sdf\w+", cell) is not None
            and not pins.get("Q") and nand is not None and not nand[1].get("Y"))


# SPARE FLOP AND GATE
# The ECO takes some spare groups, so the default is a group whose flop and nand are both still open.
netlist = Netlist(args.netlist)
if args.flop:
    if not unused(args.flop):
        fail(f"{args.flop} is no spare scan flop with its Q and its group's nand output open")
    flop = args.flop
else:
    candidates = sorted(name for name in netlist.instances if unused(name))
    if not candidates:
        fail("no spare scan flop with its Q and its group's nand output open")
    flop = candidates[0]
cell, pins = netlist.instance(flop)
gate = group_nand(flop)

# NEW NET FROM Q
net = f"{flop}_q"
if re.search(rf"\b{re.escape(net)}\b", netlist.text):
    fail(f"net {net} exists already")
connections = ",\n    ".join(f".{pin}({written(value)})" for pin, value in pins.items())
netlist.replace(flop, f" {cell} {net_text(flop)} ({connections},\n    .Q({net}));\n")
netlist.connect(gate, args.pin, net)
declaration = re.search(r"^ wire ", netlist.text, re.M)
if not declaration:
    fail("no wire declarations to add the new net to")
netlist.text = netlist.text[:declaration.start()] + f" wire {net};\n" + netlist.text[declaration.start():]
netlist.write(args.output)
print(f"{flop} drives {gate} pin {args.pin} through net {net}")

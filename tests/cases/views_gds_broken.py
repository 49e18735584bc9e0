#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copies the block's GDS with one SRAM reference deleted and an empty "
                                             "cell beside the top cell.")
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--master", default="RM_IHPSG13_1P_64x64_c2_bm_bist")
parser.add_argument("--top", default="pna")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
references = [instance for instance in top.each_inst() if instance.cell.name == args.master]
if not references:
    sys.exit(f"{args.top} has no reference to {args.master}")
references[0].delete()
layout.create_cell(f"{args.top}_spare")
layout.write(args.output)
print(f"deleted one of {len(references)} references to {args.master}, added the empty top cell {args.top}_spare")

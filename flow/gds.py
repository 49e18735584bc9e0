"""Merge the routed DEF with the layouts of its cells into one GDS file."""
import argparse
import os
import re
import sys

import pya

# The SRAM libraries hold empty placeholder cells that no instance uses.
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF and layer map paths count from the DEF's folder, so they are given here in full.
    technology = pya.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lefs]
    layer_map = options.lefdef_config.map_file
    if layer_map and not os.path.isabs(layer_map):
        options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), layer_map)
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(args.def_file, options)
    top_name = layout.top_cell().name

    # CELL LAYOUTS
    # The abstracts that the DEF reader made from the LEFs are emptied and filled from the cells' GDS.
    top_index = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"top {top_name} cells {cells} dbu {merged.dbu}")
    print(f"wrote {args.out} {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pair GDS from its DEF, with the macro's own layout in place of its abstract."""

import argparse
import os
import re
import sys

import klayout.db as db

TOP = "mti_pair"
MACRO = "mti"

# The kit ships its SRAMs as abstracts with no layout, so the macro's GDS
# holds them as empty cells, as the flow allows them
EMPTY_ALLOWED = re.compile(r"fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, then the macro's LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the pair's DEF")
    parser.add_argument("--gds", required=True, help="the macro's GDS")
    parser.add_argument("--out", required=True, help="the pair's GDS")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEFs only
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"stream: read {args.def_file}")

    # Empty the abstract, keeping the DEF's own vias
    for cell in layout.each_cell():
        if cell.name != TOP and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the macro's cell from its GDS. Cells of one name merge on reading.
    layout.read(args.gds)
    macro = layout.cell(MACRO)
    if macro is None or macro.is_empty():
        sys.exit(f"stream: {args.gds} holds no cell {MACRO}")
    print(f"stream: read {args.gds}, {macro.child_cells()} cells below {MACRO}")

    # Keep only what the pair uses, so that the macro GDS's other top cells drop out
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        sys.exit(f"stream: cells with no layout: {', '.join(sorted(empty)[:5])}")
    extra = [cell.name for cell in result.top_cells() if cell.name != TOP]
    if extra:
        sys.exit(f"stream: top cells besides {TOP}: {', '.join(extra)}")
    instances = sum(1 for _ in top.each_inst())
    result.write(args.out)
    print(f"stream: wrote {args.out}, {instances} instances in {TOP}, {result.cells()} cells")


if __name__ == "__main__":
    main()

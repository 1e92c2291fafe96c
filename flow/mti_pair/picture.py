#!/usr/bin/env python3
"""Picture of the pair's GDS: both macros with their metal, drawn by KLayout"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Layers drawn, as GDS layer numbers of the platform's layer map, with fill
# colours: the signal metals from M3 up, and the M9 supply straps as frames
LAYERS = [("M3", 30, 0x4060ff), ("M4", 40, 0x40c0ff), ("M5", 50, 0x40ff80), ("M6", 60, 0xff40ff),
          ("M7", 70, 0xff4040), ("M9", 90, None)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=300)
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        sys.exit(f"picture: {args.gds} is missing")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    layout = view.cellview(0).layout()
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    for name, number, colour in LAYERS:
        if (number, 0) not in present:
            sys.exit(f"picture: {name} ({number}/0) is not in {args.gds}")
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        if colour is None:
            node.frame_color = 0xc0c0c0
            node.dither_pattern = 1
        else:
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    top = view.cellview(0).layout().top_cell()
    box = top.dbbox()
    print(f"picture: wrote {args.png} from {args.gds}, top cell {top.name}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()

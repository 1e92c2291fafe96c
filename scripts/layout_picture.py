#!/usr/bin/env python3
"""Layout picture: renders a placed or routed DEF to a PNG with KLayout"""
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Layer colours: fill, frame
STYLE = {
    "OUTLINE": (0xc8d4f0, 0x203060),
    "PLACEMENT_BLK": (0xff4040, 0xc00000),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, e.g. a hardened block")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--height", type=int, default=600)
    args = parser.parse_args()

    # Read the technology, cell and macro LEFs with the DEF
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_64x256.lef")]
    lefs += args.lef
    for path in [args.def_file, *lefs]:
        if not os.path.exists(path):
            sys.exit(f"layout_picture: {path} is missing")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_placement_blockages = True
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.clear_layers()
    layout = view.cellview(0).layout()

    # Show the outlines of cells and macros, and the placement blockages
    shown = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        style = STYLE.get(info.name)
        if style is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color, node.frame_color = style
        node.dither_pattern = 2 if info.name == "PLACEMENT_BLK" else 1
        node.name = info.name
        view.insert_layer(view.end_layers(), node)
        shown += 1
    if shown == 0:
        sys.exit("layout_picture: no layer of the DEF could be shown")

    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    print(f"layout_picture: wrote {args.png} from {args.def_file}")


if __name__ == "__main__":
    main()

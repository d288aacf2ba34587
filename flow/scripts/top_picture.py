#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_picture.py    Small layout picture of the routed top
# ------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# Signal metals up to M6 and the cell outlines. M7 to M9 carry the supply
# mesh, which would hide the slices and the spine.
LAYERS = {
    (20, 0): 0x9bbb59,
    (40, 0): 0x4f81bd,
    (50, 0): 0x8064a2,
    (60, 0): 0xc0504d,
    (100, 0): 0x808080,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    for (layer, datatype), color in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@1" % (layer, datatype)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if layer == 100 else 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width()) + 20
    view.save_image(args.png, args.width, height)
    print("top_picture: %s, %d bytes" % (args.png, os.path.getsize(args.png)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py    Small picture of a routed level for the README
# ------------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# Signal metals M2 to M4 and M7. The M5 and M6 straps over the slices and
# the M8 and M9 mesh would hide the banks, channels and spine.
LAYERS = [
    ((20, 0), 0x60a040),
    ((30, 0), 0x4f81bd),
    ((40, 0), 0xc060c0),
    ((70, 0), 0xe0a040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    for (layer, datatype), color in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@1" % (layer, datatype)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("show-texts", "false")
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()

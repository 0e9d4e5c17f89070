#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Picture of a routed layout for the README
# ============================================================================
"""Draw GDS into PNG, 600 pixels wide, with the platform's layer colours."""

import os
import sys

import klayout.lay as lay

WIDTH = 600


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: layout_image.py GDS PNG")
    gds, png = argv[1], argv[2]
    if not os.path.isfile(gds):
        sys.exit(f"layout_image.py: {gds} does not exist")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
    view.add_missing_layers()

    # Routing layers only, each in a strong colour of its own on black, so
    # that the wiring and its density show at this scale. Cell interiors on
    # M1 and below would grey it out.
    colours = {"20/0": 0x3366FF, "30/0": 0xFF3333, "40/0": 0x33CC33,
               "50/0": 0xFFAA00, "60/0": 0xCC44FF}
    outline = {"235/0"}
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        source = f"{props.source_layer}/{props.source_datatype}"
        props.visible = source in colours or source in outline
        if source in colours:
            props.fill_color = colours[source]
            props.frame_color = colours[source]
            props.dither_pattern = 0
            props.transparent = True
        else:
            props.frame_color = 0xFFFFFF
            props.dither_pattern = 1
        view.set_layer_properties(layers, props)
        layers.next()
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"layout_image.py: {gds} has an empty top cell")
    height = round(WIDTH * box.height() / box.width())
    view.save_image(png, WIDTH, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"layout_image.py: no image written to {png}")
    print(f"{png}: {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv)

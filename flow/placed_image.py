#!/usr/bin/env python3
# ============================================================================
# placed_image.py  Picture of a placed DEF for the run records
# ============================================================================
"""Draw a DEF with its LEF views into a PNG, 600 pixels wide."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 600


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: placed_image.py DEF PNG LEF [LEF ...]")
    def_file, png, lefs = argv[1], argv[2], argv[3:]
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"placed_image.py: {path} does not exist")

    options = db.LoadLayoutOptions()
    # KLayout reads LEF paths relative to the DEF, so give them in full
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"placed_image.py: {def_file} has an empty top cell")
    height = round(WIDTH * box.height() / box.width())
    view.save_image(png, WIDTH, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"placed_image.py: no image written to {png}")
    print(f"{png}: {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv)

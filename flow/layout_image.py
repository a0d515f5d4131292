#!/usr/bin/env python3
"""Picture of a routed layout: cell outlines and the metal layers, one colour
each. Run with a Python that has the klayout module ($PYTHON_EXE).

    layout_image.py LAYOUT.gds OUT.png [--size 900] [--layers M2,M3,M4,M5,M6]
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals, and the colours for them
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
COLOURS = {"M1": 0x8080FF, "M2": 0x3060FF, "M3": 0x20B020, "M4": 0xE0A000, "M5": 0xE03030, "M6": 0xB040E0, "M7": 0x20C0C0}
OUTLINE = 100


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    node = lay.LayerPropertiesNode()
    node.source = f"{OUTLINE}/0"
    node.frame_color = 0xA0A0A0
    node.fill_color = 0xF4F4F4
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    for name in arguments.layers.split(","):
        node = lay.LayerPropertiesNode()
        node.source = f"{METALS[name]}/0"
        node.frame_color = COLOURS[name]
        node.fill_color = COLOURS[name]
        node.dither_pattern = 0
        node.width = 0
        node.transparent = True
        view.insert_layer(view.end_layers(), node)

    # The longer side gets --size pixels, the other follows the die
    box = view.active_cellview().layout().top_cell().dbbox()
    scale = arguments.size / max(box.width(), box.height())
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.png, round(box.width() * scale), round(box.height() * scale))


if __name__ == "__main__":
    main()

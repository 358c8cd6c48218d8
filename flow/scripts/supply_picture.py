#!/usr/bin/env python3
"""usage: supply_picture.py LAYOUT.gds TOP X0 Y0 X1 Y1 IMAGE.png

Draws M8, V8 and M9 of a window of a final GDS (um) to a PNG, for the documents: M8 in blue,
M9 in red, V8 cuts in black."""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [((80, 0), 0x3060ff, "M8"), ((90, 0), 0xff4040, "M9"), ((85, 0), 0x000000, "V8")]


def main():
    path, top_name, *window, image = sys.argv[1:]
    x0, y0, x1, y1 = map(float, window)
    view = lay.LayoutView()
    view.load_layout(path, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    layout = view.cellview(0).layout()
    view.select_cell(layout.cell(top_name).cell_index(), 0)
    view.clear_layers()
    for (number, datatype), color, name in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if name == "V8" else 5
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1200
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(image, width, height, 0, 0, 0, db.DBox(x0, y0, x1, y1), False)
    print(f"wrote {image}, {width} x {height}")


if __name__ == "__main__":
    main()

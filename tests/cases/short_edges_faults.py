#!/usr/bin/env python3
"""usage: short_edges_faults.py LAYOUT.gds TOP OUT.gds

Writes a copy of a final GDS with two faults drawn in its top cell, for the negative run of
flow/checks/short_edges.py: a 40 nm M9 pad whose lower 29 nm stand past the lower end of the first
M9 strap (two 29 nm edges), and a 60 nm M8 square 30 nm off the upper right corner of an M8 shape
in x and in y (a 42 nm corner gap at short edges), where nothing else lies within 0.2 um."""

import sys

import klayout.db as db


def main():
    path, top_name, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    nm = round(0.001 / layout.dbu)
    m8 = layout.find_layer(80, 0)
    m9 = layout.find_layer(90, 0)
    if top is None or m8 is None or m9 is None:
        sys.exit(f"no {top_name}, M8 or M9 in {path}")

    straps = db.Region(top.begin_shapes_rec(m9))
    straps.merge()
    strap = min((polygon.bbox() for polygon in straps.each() if polygon.bbox().height() > 10000 * nm),
                key=lambda box: (box.left, box.bottom), default=None)
    if strap is None:
        sys.exit("no M9 strap")
    pad = db.Box(strap.left + 40 * nm, strap.bottom - 29 * nm, strap.left + 80 * nm, strap.bottom + 11 * nm)
    top.shapes(m9).insert(pad)

    metal = db.Region(top.begin_shapes_rec(m8))
    metal.merge()
    for polygon in metal.each():
        box = polygon.bbox()
        square = db.Box(box.right + 30 * nm, box.top + 30 * nm, box.right + 90 * nm, box.top + 90 * nm)
        near = metal.interacting(db.Region(square.enlarged(200 * nm, 200 * nm)))
        if near.count() == 1 and polygon.is_box():
            top.shapes(m8).insert(square)
            break
    else:
        sys.exit("no free M8 corner")
    layout.write(out)
    print(f"M9 pad {pad}, M8 square {square} (database units of {layout.dbu} um)")


if __name__ == "__main__":
    main()

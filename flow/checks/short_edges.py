#!/usr/bin/env python3
"""usage: short_edges.py LAYOUT.gds TOP REPORT

Measures the supply layers M8 and M9 of a final GDS over the whole die, on the drawn
datatype that the kit's KLayout deck reads:
- minimum feature length: every edge of the merged metal is at least 40 nm long (M8.L.1, M9.L.1);
- gaps at short edges: the gap between two edges, measured in every direction (corner to corner
  too), is at least 40 nm, 43 nm where one of the two edges is shorter than 80 nm, and 46 nm
  where both are (M8/M9 S.1 to S.3).
The deck measures the gaps by projection only, so it misses those between edge ends, and the
sign-off command runs it on some windows of a large die. Signal layers are not measured here.
Writes one PASS or FAIL line a layer and rule to REPORT and exits 1 on any failure or on a
layout that it cannot read."""

import sys

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"FAIL short_edges: no klayout module ({error})")

LAYERS = {"M8": (80, 0), "M9": (90, 0)}
MIN_LENGTH_NM = 40
LONG_EDGE_NM = 80
GAP_NM = {0: 40, 1: 43, 2: 46}  # by the number of facing edges shorter than 80 nm
SHOWN = 5


def fail(message):
    sys.exit(f"FAIL short_edges: {message}")


def main():
    if len(sys.argv) != 4:
        fail(__doc__.splitlines()[0])
    path, top_name, report_path = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    nm = round(0.001 / layout.dbu)  # database units a nanometre
    if nm < 1:
        fail(f"database unit {layout.dbu} um is coarser than 1 nm")
    lines = []
    failed = False
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no {name} ({number}/{datatype}) in {path}")
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        if metal.is_empty():
            fail(f"{name} is empty in {path}")

        short = metal.edges().with_length(0, MIN_LENGTH_NM * nm, False)
        places = sorted((edge.p1.x, edge.p1.y) for edge in short.each())
        shown = "; ".join(f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f})" for x, y in places[:SHOWN])
        if places:
            failed = True
            lines.append(f"FAIL {name}_length: {len(places)} edges shorter than {MIN_LENGTH_NM} nm, at {shown} um")
        else:
            lines.append(f"PASS {name}_length: {metal.count()} polygons, no edge shorter than {MIN_LENGTH_NM} nm")

        pairs = metal.space_check(max(GAP_NM.values()) * nm, True, db.Metrics.Euclidian)
        misses = []
        measured = 0
        for pair in pairs.each():
            measured += 1
            shorts = sum(edge.length() < LONG_EDGE_NM * nm for edge in (pair.first, pair.second))
            gap = pair.distance()
            if gap < GAP_NM[shorts] * nm:
                box = pair.bbox()
                misses.append((box.left, box.bottom, gap, GAP_NM[shorts]))
        misses.sort()
        if misses:
            failed = True
            shown = "; ".join(f"{gap / nm:.0f} nm at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f})"
                              for x, y, gap, _ in misses[:SHOWN])
            lines.append(f"FAIL {name}_short_edge_gaps: {len(misses)} edge pairs closer than their rule, {shown} um")
        else:
            lines.append(f"PASS {name}_short_edge_gaps: {measured} edge pairs under {max(GAP_NM.values())} nm "
                         f"read, none under its rule")
    with open(report_path, "w") as report:
        report.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: crossings.py DEF GUIDES REPORT [STRIP_UM]

Counts the nets that the global route takes east or west across each gcell edge of the row gap
between the data rows and of the strip beside the dma_* pins, per horizontal layer, against the
tracks of that edge after the router's layer adjustment."""

import collections
import os
import re
import sys

LAYERS = ("M2", "M4", "M6")
ADJUSTMENT = {"M2": 0.25, "M4": 0.25, "M6": 0.10}
DATA_MACRO = re.compile(r"u_(hot|vic)_w(\d)_(lo|hi)[./]u_ram$")
WRITE_BACK = re.compile(r"u_wb[./]u_data\d[./]u_ram$")


def macro_sizes():
    sizes = {}
    for path in os.environ.get("KIT_LEFS", "").split():
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = collections.defaultdict(list)
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[layer].extend(int(start) + index * int(step) for index in range(int(count)))
    grid = {axis: (int(start), int(step)) for axis, start, count, step in
            re.findall(r"^GCELLGRID (X|Y) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)}
    rows = [(int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    sizes = macro_sizes()
    macros = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if master in sizes:
            width, height = (value * units for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            macros[name.replace("\\", "")] = (x, y, int(x + width), int(y + height))
    return units, tracks, grid, rows, macros


def read_guides(path, layers):
    spans = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in layers:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                if x1 > x0:
                    spans[words[4]].append((x0, y0, x1, y1, net))
    return spans


def edges(area, grid):
    (x_origin, x_step), (y_origin, y_step) = grid["X"], grid["Y"]
    x0, y0, x1, y1 = area
    rows = [y for y in range(y_origin + ((y0 - y_origin + y_step - 1) // y_step) * y_step, y1 - y_step + 1, y_step)]
    cuts = [x for x in range(x_origin + ((x0 - x_origin) // x_step + 1) * x_step, x1, x_step)]
    return rows, cuts


def count(area, grid, spans, tracks, rail_pitch):
    rows, cuts = edges(area, grid)
    y_step = grid["Y"][1]
    capacity = {}
    for layer in LAYERS:
        for row in rows:
            inside = [y for y in tracks[layer] if row <= y < row + y_step]
            # the M2 track on a row boundary lies under the row's rail
            if layer == "M2":
                inside = [y for y in inside if y % rail_pitch]
            capacity[layer, row] = int(len(inside) * (1 - ADJUSTMENT[layer]))
    usage = collections.defaultdict(set)
    for layer in LAYERS:
        for x0, y0, x1, y1, net in spans[layer]:
            if y1 <= area[1] or y0 >= area[3] or x1 <= area[0] or x0 >= area[2]:
                continue
            for row in rows:
                if y0 < row + y_step and y1 > row:
                    for cut in cuts:
                        if x0 < cut < x1:
                            usage[layer, row, cut].add(net)
    return rows, cuts, capacity, usage


def summary(title, area, units, grid, spans, tracks, rail_pitch, out, tag):
    rows, cuts, capacity, usage = count(area, grid, spans, tracks, rail_pitch)
    um = lambda value: value / units
    out.append(f"{title}: x {um(area[0]):.2f} to {um(area[2]):.2f} um, y {um(area[1]):.2f} to {um(area[3]):.2f} um, "
               f"{len(rows)} gcell rows, {len(cuts)} gcell edges a row")
    totals = {}
    for layer in LAYERS:
        total_capacity = sum(capacity[layer, row] for row in rows)
        worst = max(cuts, key=lambda cut: len(set().union(*(usage[layer, row, cut] for row in rows))))
        nets = len(set().union(*(usage[layer, row, worst] for row in rows)))
        totals[layer] = (nets, total_capacity, worst)
        out.append(f"  {layer}: worst cut at x {um(worst):.2f} um, {nets} nets on {total_capacity} tracks "
                   f"({100.0 * nets / max(total_capacity, 1):.0f}%)")
    all_nets = max(len(set().union(*(usage[layer, row, cut] for layer in LAYERS for row in rows))) for cut in cuts)
    all_capacity = sum(totals[layer][1] for layer in LAYERS)
    out.append(f"  all: most nets across one cut {all_nets} on {all_capacity} tracks "
               f"({100.0 * all_nets / max(all_capacity, 1):.0f}%)")
    edge_rows = []
    for layer in LAYERS:
        for row in rows:
            for cut in cuts:
                nets = len(usage[layer, row, cut])
                edge_rows.append((nets - capacity[layer, row], nets, capacity[layer, row], layer, row, cut))
    edge_rows.sort(reverse=True)
    over = [row for row in edge_rows if row[0] > 0]
    out.append(f"  edges over capacity: {len(over)}; fullest edges:")
    for margin, nets, cap, layer, row, cut in edge_rows[:8]:
        out.append(f"    {tag} {layer} x {um(cut):.2f} y {um(row):.2f} to {um(row + grid['Y'][1]):.2f}: {nets}/{cap}")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, guide_path, report = sys.argv[1:4]
    strip_um = float(sys.argv[4]) if len(sys.argv) == 5 else 10.8
    units, tracks, grid, rows, macros = read_def(def_path)
    data = {name: box for name, box in macros.items() if DATA_MACRO.search(name)}
    write_back = [box for name, box in macros.items() if WRITE_BACK.search(name)]
    if len(data) != 12 or len(write_back) != 4 or set(grid) != {"X", "Y"} or not rows:
        sys.exit(f"FAIL crossings: {len(data)} data and {len(write_back)} write-back macros, grid {sorted(grid)}")
    south = [box for name, box in data.items() if re.search(r"u_(hot_w[02]|vic_w0)_", name)]
    north = [box for name, box in data.items() if re.search(r"u_(hot_w[13]|vic_w1)_", name)]
    block_x0 = min(box[0] for box in data.values())
    block_x1 = max(box[2] for box in data.values())
    gap = (block_x0, max(box[3] for box in south), block_x1, min(box[1] for box in north))
    rows_x1 = max(x1 for y, x1 in rows)
    rows_y0 = min(y for y, x1 in rows)
    strip = (rows_x1 - int(strip_um * units), rows_y0, rows_x1, max(box[3] for box in write_back))
    rail_pitch = int(0.27 * units)
    spans = read_guides(guide_path, LAYERS)
    if not any(spans.values()):
        sys.exit("FAIL crossings: no guides on " + " ".join(LAYERS))
    out = []
    summary("row gap", gap, units, grid, spans, tracks, rail_pitch, out, "gap")
    summary(f"east strip, {strip_um} um beside the dma pins up to the write-back column's top", strip, units, grid,
            spans, tracks, rail_pitch, out, "east")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()

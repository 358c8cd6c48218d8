#!/usr/bin/env python3
"""usage: channel_plan.py FLOORPLAN.def TECH.lef ROUTE_LAYERS.tcl MACRO.lef [MACRO.lef ...] REPORT

Counts the routing tracks of the data block's regions in a floorplan with its macros placed, by
layer, against the nets that the plan sends through each: first the column beside each data
macro's pin edge, then each channel, the row gap and the bands. Fails where a region has fewer
tracks than nets, and where an input cannot be read."""

import re
import sys

# the record buses that run along the block, each 256 bits
RECORD_BUSES = {
    "update_record": "west band to every column",
    "window_hot_record": "east band to the hot columns",
    "window_victim_record": "east band to the victim column",
    "hot_read": "hot columns to the west and east bands",
    "victim_read": "victim column to the east band",
}
M7_FREE = 2 / 3


def fail(message):
    print(f"FAIL channel_plan: {message}")
    sys.exit(1)


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2 and re.fullmatch(r"M\d", words[1]):
            name = words[1]
            layers.setdefault(name, {})
        elif name and words[:1] == ["DIRECTION"]:
            layers[name]["direction"] = words[1]
        elif name and words[:1] == ["PITCH"] and "pitch" not in layers[name]:
            layers[name]["pitch"] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return layers


def read_adjustments(path):
    adjustments = {}
    for match in re.finditer(r"set_global_routing_layer_adjustment (M\d)(?:-(M\d))? ([\d.]+)", open(path).read()):
        first = int(match.group(1)[1:])
        last = int(match.group(2)[1:]) if match.group(2) else first
        for level in range(first, last + 1):
            adjustments[f"M{level}"] = float(match.group(3))
    return adjustments


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                pins.append((pin.group(1), float(rect.group(1)), float(rect.group(2))))
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in re.findall(
        r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)]
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for body in re.findall(r"- PLACEMENT(.*?);", section, re.S):
            if "DENSITY" in body:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            blockages.append([int(v) / units for v in box.groups()])
    return die, placed, blockages


def main():
    if len(sys.argv) < 6:
        fail(__doc__.splitlines()[0])
    def_path, tech_path, layers_path = sys.argv[1:4]
    macro_paths, report = sys.argv[4:-1], sys.argv[-1]
    try:
        layers = read_tech(tech_path)
        adjustments = read_adjustments(layers_path)
        macros = read_macro_pins(macro_paths)
        die, placed, blockages = read_def(def_path)
    except (OSError, ValueError, AttributeError) as error:
        fail(f"cannot read the inputs: {error}")
    routing = [f"M{level}" for level in range(2, 8)]
    for layer in routing:
        if layer not in layers or "pitch" not in layers[layer] or layer not in adjustments:
            fail(f"no pitch or adjustment for {layer}")
    per_um = {}
    for layer in routing:
        tracks = (1 - adjustments[layer]) / layers[layer]["pitch"]
        per_um[layer] = tracks * (M7_FREE if layer == "M7" else 1)
    vertical = [layer for layer in routing if layers[layer]["direction"] == "VERTICAL"]
    horizontal = [layer for layer in routing if layers[layer]["direction"] == "HORIZONTAL"]
    vertical_per_um = sum(per_um[layer] for layer in vertical)
    horizontal_per_um = sum(per_um[layer] for layer in horizontal)
    over_macro_per_um = sum(per_um[layer] for layer in horizontal if int(layer[1:]) > 4)

    data = sorted([p for p in placed if re.search(r"u_(hot|vic)_w\d", p[0])], key=lambda p: (p[2], p[3]))
    if len(data) != 6:
        fail(f"expected 6 data macros, found {len(data)}")
    rows = []
    failed = []

    def row(region, width, tracks, nets, note):
        verdict = "ok" if tracks >= nets else "SHORT"
        if verdict == "SHORT":
            failed.append(region)
        rows.append(f"{region:34s} {width:7.2f} {tracks:7.0f} {nets:6d} {tracks / max(nets, 1):6.2f}  {verdict:5s} {note}")

    # the column beside each pin edge, lower and upper part of the edge in the layout
    for name, master, x, y, orient in data:
        width, height, pins = macros[master]
        mirrored = orient in ("FN", "S", "MY", "R180")
        flipped = orient in ("FS", "S", "MX", "R180")
        edge_x = x + width if mirrored else x
        read = [p for p in pins if p[0].startswith("rd_out")]
        write = [p for p in pins if p not in read]
        free = 0.0
        for x0, y0, x1, y1 in blockages:
            touches = abs(x1 - edge_x) < 0.01 if not mirrored else abs(x0 - edge_x) < 0.01
            if touches and y0 <= y + 1 and y1 >= y + height - 1:
                free = max(free, x1 - x0)
        for part, part_pins in (("read", read), ("write", write)):
            buses = sorted({re.sub(r"\[.*", "", p[0]) for p in part_pins})
            row(f"edge {name.split('.')[1]} {part}", free, free * vertical_per_um, len(part_pins), "+".join(buses))

    # each channel: the tracks between the pin edge and the next object, against one edge's nets
    lowest = min(p[3] for p in data)
    south = [p for p in data if p[3] < lowest + 1]
    for name, master, x, y, orient in south:
        width, height, pins = macros[master]
        mirrored = orient in ("FN", "S", "MY", "R180")
        edge_x = x + width if mirrored else x
        if mirrored:
            others = [p for p in placed if p[2] >= edge_x - 0.01 and p[3] < y + height and p[3] + macros[p[1]][1] > y]
            channel = min([p[2] for p in others] + [die[2]]) - edge_x
        else:
            others = [p for p in placed if p[2] + macros[p[1]][0] <= edge_x + 0.01 and p[3] < y + height and p[3] + macros[p[1]][1] > y]
            neighbours = [p[2] + macros[p[1]][0] for p in others] + [die[0]]
            channel = edge_x - max(neighbours)
        row(f"channel {name.split('.')[1]} column", channel, channel * vertical_per_um, len(pins), "one edge's nets at any cut")

    # the row gap and the rows over the macros carry the record buses along the block
    south_top = max(p[3] + macros[p[1]][1] for p in south)
    north_bottom = min(p[3] for p in data if p not in south)
    gap = north_bottom - south_top
    block_height = 2 * macros[data[0][1]][1]
    tracks = gap * horizontal_per_um + block_height * over_macro_per_um
    row("row gap and over the rows", gap, tracks, 256 * len(RECORD_BUSES), "record buses: " + ", ".join(RECORD_BUSES))

    # the bands beside the block: the tcp pins enter along the west edge, the dma pins along the
    # east edge, the register bus and scan along the north edge
    pins = {}
    text = open(def_path).read()
    for name, x, y in re.findall(r"- (\S+) \+ NET .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[text.index("\nPINS"):text.index("END PINS")], re.S):
        side = "west" if int(x) < 1000 else "east" if int(x) > (die[2] - 1) * 1000 else "north" if int(y) > (die[3] - 1) * 1000 else "south"
        pins[side] = pins.get(side, 0) + 1
    block_x0 = min(p[2] for p in data)
    block_x1 = max(p[2] + macros[p[1]][0] for p in data)
    block_y1 = max(p[3] + macros[p[1]][1] for p in data)
    height = die[3] - die[1]
    row("west band, along the tcp pins", block_x0 - die[0], height * horizontal_per_um, pins.get("west", 0), "tcp pins entering the band")
    row("east band, along the dma pins", die[2] - block_x1, height * horizontal_per_um, pins.get("east", 0), "dma pins entering the band")
    row("north band, along its pins", die[3] - block_y1, (die[2] - die[0]) * vertical_per_um, pins.get("north", 0), "register bus, scan and clock pins")

    header = [
        f"tracks per um after the global-route adjustments, M7 with a third reserved: "
        + ", ".join(f"{layer} {per_um[layer]:.1f}" for layer in routing),
        f"vertical {vertical_per_um:.1f}, horizontal {horizontal_per_um:.1f}, horizontal over the macros {over_macro_per_um:.1f}",
        "",
        f"{'region':34s} {'um':>7s} {'tracks':>7s} {'nets':>6s} {'ratio':>6s}  {'':5s} nets",
    ]
    verdict = f"FAIL channel_plan: short of tracks in {', '.join(failed)}" if failed else "PASS channel_plan: every region has the tracks for its nets"
    with open(report, "w") as out:
        out.write("\n".join(header + rows + ["", verdict]) + "\n")
    print("\n".join(header + rows + ["", verdict]))
    sys.exit(1 if failed else 0)


main()

#!/usr/bin/env python3
"""usage: lef_abstract.py ABSTRACT.lef FINAL.def REPORT [TECHNOLOGY.lef, by default the kit's]"""

import math
import os
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        shapes = []
        pending = []
        for token in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)|"
                                 r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if token.group(1):
                pending.append((token.group(1), [int(token.group(index)) for index in range(2, 6)]))
            else:
                origin_x, origin_y, orient = int(token.group(6)), int(token.group(7)), token.group(8)
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = ORIENT[orient](x0, y0)
                    bx, by = ORIENT[orient](x1, y1)
                    shapes.append((layer, (min(ax, bx) + origin_x, min(ay, by) + origin_y,
                                           max(ax, bx) + origin_x, max(ay, by) + origin_y)))
                pending = []
        pins[name.replace("\\", "")] = sorted(shapes)
    reserved = []
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for x0, y0, x1, y1 in re.findall(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
            if int(y0) <= die[1] and int(y1) >= die[3]:
                reserved.append((int(x0), int(x1)))
    return units, die, pins, sorted(reserved)


def read_lef(path, units):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s+RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
            if match:
                shapes.append((layer, tuple(round(float(value) * units) for value in match.groups())))
        pins[name] = sorted(shapes)
    # each obstruction with its layer statement's rule: ("DESIGNRULEWIDTH" or "SPACING", value) or None
    obstructions = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            match = re.match(r"\s+LAYER (\S+)(?: EXCEPTPGNET)?(?: (SPACING|DESIGNRULEWIDTH) ([\d.]+))? ;", line)
            if match:
                layer = match.group(1)
                rule = (match.group(2), round(float(match.group(3)) * units)) if match.group(2) else None
                obstructions.setdefault(layer, [])
            match = re.match(r"\s+RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
            if match:
                obstructions[layer].append((tuple(round(float(value) * units) for value in match.groups()), rule))
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None, pins, obstructions


def read_spacing(path, layer, units):
    """the layer's spacing table as (run lengths, [(width, spacings)]) in database units"""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"\nLAYER {layer}\s*\n(.*?)\nEND {layer}\b", text, re.S)
    if not body:
        raise ValueError(f"no LAYER {layer}")
    # the LEF58 properties are quoted and hold SPACING statements of their own
    body = re.sub(r"#.*", "", re.sub(r'"[^"]*"', "", body.group(1)))
    table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if table:
        tokens = table.group(1).split()
        lengths = [round(float(value) * units) for value in tokens[:tokens.index("WIDTH")]]
        rows = []
        for row in " ".join(tokens).split("WIDTH")[1:]:
            values = [round(float(value) * units) for value in row.split()]
            if len(values) != len(lengths) + 1:
                raise ValueError(f"{layer} spacing table row WIDTH {row.strip()} does not match its run lengths")
            rows.append((values[0], values[1:]))
        if not lengths or not rows:
            raise ValueError(f"{layer} spacing table is empty")
        return lengths, rows
    single = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if single:
        return [0], [(0, [round(float(single.group(1)) * units)])]
    raise ValueError(f"no spacing rule on {layer}")


def spacing_for(table, width, length):
    # a row or column applies above its width or run length, as the router reads the table
    lengths, rows = table
    row = max([index for index, (limit, _) in enumerate(rows) if limit < width], default=0)
    column = max([index for index, limit in enumerate(lengths) if limit < length], default=0)
    return rows[row][1][column]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    lef_path, def_path, report_path = sys.argv[1:4]
    tech_path = sys.argv[4] if len(sys.argv) == 5 else \
        os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    units, die, def_pins, reserved = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, units)
    results = []

    def result(name, passed, text):
        results.append(f"{'PASS' if passed else 'FAIL'} {name:<14} {text}")

    result("size", size == (die[2] - die[0], die[3] - die[1]), f"abstract {size}, die {die}")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result("pin_names", not missing and not extra,
           f"{len(def_pins)} in the layout, {len(lef_pins)} in the abstract; missing {missing[:4]}, extra {extra[:4]}")

    # signal pins keep their shapes to the database unit; supply pins keep their layers and count
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        if name in ("VDD", "VSS"):
            if {layer for layer, _ in def_pins[name]} != {layer for layer, _ in lef_pins[name]} or not lef_pins[name]:
                moved.append(name)
        elif def_pins[name] != lef_pins[name]:
            moved.append(name)
    result("pin_shapes", not moved and def_pins, f"{len(moved)} pins differ: {moved[:4]}")

    routing = [f"M{level}" for level in range(1, 8)]
    bare = [layer for layer in routing if not obstructions.get(layer)]
    result("obstructions", not bare, f"routing layers without obstruction: {bare}")

    # a bus wire fills each reserved span, as the layout's blockage draws it, over the whole height
    try:
        table = read_spacing(tech_path, "M7", units)
    except (OSError, ValueError) as error:
        table = None
        result("m7_reserved", False, f"no M7 spacing rules from {tech_path}: {error}")
    if table:
        on_track = []
        near = []
        for (x0, y0, x1, y1), rule in obstructions.get("M7", []):
            closest = None
            overlapping = False
            for low, high in reserved:
                if x0 < high and low < x1:
                    overlapping = True
                    break
                gap = math.hypot(max(x0 - high, low - x1, 0), max(y0 - die[3], die[1] - y1, 0))
                if rule and rule[0] == "SPACING":
                    needed = rule[1]
                else:
                    width = rule[1] if rule else min(x1 - x0, y1 - y0)
                    needed = spacing_for(table, max(width, high - low), min(y1, die[3]) - max(y0, die[1]))
                if gap < needed and (closest is None or gap < closest[0]):
                    closest = (gap, needed, x0, x1, low, high)
            if overlapping:
                on_track.append((x0, x1))
            elif closest:
                near.append(closest)
        text = f"{len(reserved)} reserved tracks in the layout, {len(on_track)} M7 obstructions on them, " \
               f"{len(near)} within spacing of them"
        if near:
            gap, needed, x0, x1, low, high = min(near)
            text += f"; closest {gap / units:.3f} um, {needed / units:.3f} um needed, obstruction " \
                    f"{x0 / units:.3f}..{x1 / units:.3f} by track {low / units:.3f}..{high / units:.3f}"
        result("m7_reserved", reserved and not on_track and not near, text)

    with open(report_path, "w") as out:
        out.write("\n".join(results) + "\n")
    print("\n".join(results))
    failed = [line for line in results if line.startswith("FAIL")]
    print(f"{'FAIL' if failed else 'PASS'} lef_abstract: {len(failed)} of {len(results)} items failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

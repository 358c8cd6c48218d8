#!/usr/bin/env python3
"""usage: lef_abstract.py ABSTRACT.lef FINAL.def REPORT"""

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
    obstructions = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            match = re.match(r"\s+LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                obstructions.setdefault(layer, [])
            match = re.match(r"\s+RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
            if match:
                obstructions[layer].append(tuple(round(float(value) * units) for value in match.groups()))
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None, pins, obstructions


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, def_path, report_path = sys.argv[1:]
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

    on_track = []
    for x0, y0, x1, y1 in obstructions.get("M7", []):
        for low, high in reserved:
            if x0 < high and low < x1:
                on_track.append((x0, x1))
    result("m7_reserved", reserved and not on_track,
           f"{len(reserved)} reserved tracks in the layout, {len(on_track)} M7 obstructions on them")

    with open(report_path, "w") as out:
        out.write("\n".join(results) + "\n")
    print("\n".join(results))
    failed = [line for line in results if line.startswith("FAIL")]
    print(f"{'FAIL' if failed else 'PASS'} lef_abstract: {len(failed)} of {len(results)} items failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

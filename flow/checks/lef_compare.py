#!/usr/bin/env python3
"""usage: lef_compare.py RELEASED.lef GRADE.lef: the differences of two abstracts of one outline"""

import re
import sys

import klayout.db as db


def read(path):
    with open(path) as handle:
        text = handle.read()
    obstructions = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    if not block:
        sys.exit(f"FAIL lef_compare: {path} has no obstructions")
    layer = None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, db.Region())
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
            obstructions[layer].insert(db.Box(x0, y0, x1, y1))
        elif words:
            sys.exit(f"FAIL lef_compare: {path}: unread obstruction line {line.strip()}")
    pins = {match.group(1): match.group(2) for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S)}
    size = re.search(r"SIZE (\S+) BY (\S+)", text).groups()
    return size, pins, obstructions


released, grade = read(sys.argv[1]), read(sys.argv[2])
print(f"size: {' x '.join(released[0])} and {' x '.join(grade[0])} um, {'the same' if released[0] == grade[0] else 'DIFFERENT'}")
changed = sorted(name for name in set(released[1]) | set(grade[1]) if released[1].get(name) != grade[1].get(name))
print(f"pins: {len(released[1])} and {len(grade[1])}, {len(changed)} differ in layer, shape or direction {changed[:5]}")
width, height = (round(float(value) * 1000) for value in released[0])
outline = db.Region(db.Box(0, 0, width, height))
print(f"{'layer':<6} {'blocked um2':>22} {'free only in first um2':>23} {'free only in second um2':>24}")
for layer in sorted(set(released[2]) | set(grade[2])):
    first = released[2].get(layer, db.Region()).merged()
    second = grade[2].get(layer, db.Region()).merged()
    free_first, free_second = outline - first, outline - second
    print(f"{layer:<6} {first.area() / 1e6:10.1f} {second.area() / 1e6:11.1f} "
          f"{(free_first - free_second).area() / 1e6:23.2f} {(free_second - free_first).area() / 1e6:24.2f}")

#!/usr/bin/env python3
"""usage: channel_plan_narrow_strip.py FLOORPLAN.def MICRONS > NARROW.def

Writes the floorplan with every placement blockage that is taller than 80 um and narrower than
10 um, the strips beside the data macros' pin edges, cut by MICRONS on its side away from the
macro's pins."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, microns = sys.argv[1], float(sys.argv[2])
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cut = round(microns * units)
    start, end = text.index("\nBLOCKAGES"), text.index("END BLOCKAGES")
    changed = 0

    def narrow(match):
        nonlocal changed
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if y1 - y0 > 80 * units and x1 - x0 < 10 * units:
            changed += 1
            return f"RECT ( {x0 + cut} {y0} ) ( {x1} {y1} )"
        return match.group(0)

    section = re.sub(r"- PLACEMENT[^;]*;", lambda statement: re.sub(
        r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", narrow, statement.group(0)), text[start:end])
    if not changed:
        sys.exit("no strip blockage found")
    sys.stdout.write(text[:start] + section + text[end:])


main()

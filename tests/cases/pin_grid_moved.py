#!/usr/bin/env python3
"""usage: pin_grid_moved.py LAYOUT.def SUPPLY_NET NORTH_PIN > MOVED.def

Writes the layout with every strap of SUPPLY_NET one vertical track of its layer east and
NORTH_PIN ten vertical tracks of its layer west."""

import re
import sys

PLACEMENT = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, supply, north_pin = sys.argv[1:]
    steps = {}
    moved = {supply: 0, north_pin: 0}
    name = None
    layer = None
    inside = False
    seen = False
    out = sys.stdout
    with open(path) as handle:
        for line in handle:
            match = re.match(r"TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
            if match:
                steps.setdefault(match.group(2), int(match.group(1)))
            if line.startswith("PINS "):
                inside = seen = True
            elif inside and line.startswith("END PINS"):
                inside = False
            elif inside:
                match = re.match(r"\s+- (\S+) ", line)
                if match:
                    name, layer = match.group(1), None
                match = re.match(r"\s+\+ LAYER (\S+) ", line)
                if match and layer is None:
                    layer = match.group(1)
                placement = PLACEMENT.match(line.rstrip("\n"))
                if placement and name in moved:
                    if layer not in steps:
                        sys.exit(f"pin_grid_moved.py: no vertical tracks for the layer of {name}")
                    head, x, y, tail = placement.groups()
                    shift = steps[layer] if name == supply else -10 * steps[layer]
                    line = f"{head}{int(x) + shift} {y}{tail}\n"
                    moved[name] += 1
            out.write(line)
    if not seen:
        sys.exit("pin_grid_moved.py: no PINS section")
    for pin, count in moved.items():
        if not count:
            sys.exit(f"pin_grid_moved.py: no placed pin {pin}")


if __name__ == "__main__":
    main()

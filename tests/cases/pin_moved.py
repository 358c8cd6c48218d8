#!/usr/bin/env python3
"""usage: pin_moved.py LAYOUT.def SIDE_PIN NORTH_PIN NORTH_PIN > MOVED.def

Writes the layout with SIDE_PIN one track of its layer lower and the two north pins
at each other's place."""

import re
import sys

PLACEMENT = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)$")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, side_pin, first, second = sys.argv[1:]
    steps = {}
    entries = {}
    section = []
    inside = False
    out = sys.stdout
    with open(path) as handle:
        for line in handle:
            match = re.match(r"TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
            if match:
                steps.setdefault(match.group(2), int(match.group(1)))
            if line.startswith("PINS "):
                inside = True
                out.write(line)
                continue
            if inside and line.startswith("END PINS"):
                inside = False

                # placement line and first layer of each pin
                layer_of = {}
                for index, text in enumerate(section):
                    match = re.match(r"\s+- (\S+) ", text)
                    if match:
                        name = match.group(1)
                    match = re.match(r"\s+\+ LAYER (\S+) ", text)
                    if match:
                        layer_of.setdefault(name, match.group(1))
                    if PLACEMENT.match(text.rstrip("\n")):
                        entries[name] = index
                for pin in (side_pin, first, second):
                    if pin not in entries:
                        sys.exit(f"pin_moved.py: no placed pin {pin}")
                if layer_of.get(side_pin) not in steps:
                    sys.exit(f"pin_moved.py: no horizontal tracks for the layer of {side_pin}")

                # one track lower
                head, x, y, tail = PLACEMENT.match(section[entries[side_pin]].rstrip("\n")).groups()
                section[entries[side_pin]] = f"{head}{x} {int(y) - steps[layer_of[side_pin]]}{tail}\n"

                # the two north pins swapped
                first_line = PLACEMENT.match(section[entries[first]].rstrip("\n")).groups()
                second_line = PLACEMENT.match(section[entries[second]].rstrip("\n")).groups()
                section[entries[first]] = f"{first_line[0]}{second_line[1]} {second_line[2]}{first_line[3]}\n"
                section[entries[second]] = f"{second_line[0]}{first_line[1]} {first_line[2]}{second_line[3]}\n"
                out.writelines(section)
                out.write(line)
                continue
            if inside:
                section.append(line)
            else:
                out.write(line)
    if not entries:
        sys.exit("pin_moved.py: no PINS section")


if __name__ == "__main__":
    main()

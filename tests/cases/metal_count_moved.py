#!/usr/bin/env python3
"""usage: metal_count_moved.py FINAL.def > BROKEN.def

The final layout with one filler cell moved by a site and one spare gate given another size."""

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
moved = resized = False
lines = text.split("\n")
for index, line in enumerate(lines):
    if not moved and re.match(r"\s*- FILLER\S*\s", line) and "PLACED (" in line:
        lines[index] = re.sub(r"PLACED \( (\d+) ", lambda m: f"PLACED ( {int(m.group(1)) + 54} ", line)
        moved = True
    if not resized and re.match(r"\s*- spare_BUFx2_\d+ BUFx2_ASAP7_75t_L", line):
        lines[index] = line.replace("BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L")
        resized = True
    if moved and resized:
        break
if not (moved and resized):
    sys.exit("no filler or spare buffer to change")
sys.stdout.write("\n".join(lines))

#!/usr/bin/env python3
"""usage: liberty_shifted_arc.py MODEL.lib PORT TIMING_TYPE PS: the timing model with every value of
that port's arc of that type moved by PS picoseconds, on stdout"""

import re
import sys

path, port, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])


def moved(match):
    numbers = [f"{float(value) + shift:g}" for value in match.group(1).split(",")]
    return '"' + ",".join(numbers) + '"'


lines = []
in_port = False
in_arc = False
changed = 0
with open(path) as handle:
    for line in handle:
        if re.match(r"\s*pin\(", line):
            in_port = line.strip().startswith(f'pin("{port}")')
            in_arc = False
        elif re.match(r"\s*timing\(\)", line):
            in_arc = False
        elif in_port and line.strip() == f"timing_type : {timing_type};":
            in_arc = True
        elif in_arc and '"' in line:
            line = re.sub(r'"([-\d.,e]+)"', moved, line)
            changed += 1
        lines.append(line)
if not changed:
    sys.exit(f"no {timing_type} arc of {port} in {path}")
sys.stdout.write("".join(lines))
print(f"{port} {timing_type}: {changed} table rows moved by {shift:g} ps", file=sys.stderr)

#!/usr/bin/env python3
"""usage: liberty_shifted_arc.py MODEL.lib REPORT PS: the slow timing model on stdout, with the setup
arc of one input moved by PS picoseconds. The input is the one whose slow setup row in REPORT (the
model check's comparison of the unmoved models) shows the smallest model error, and the arc moves
the way that error leans, so the model's own error adds to the shift and never cancels it. The last
line on stderr reads "moved PORT ERROR", ERROR being the model error that the check must then show."""

import re
import sys

path, report, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(path) as handle:
    lines = handle.readlines()

setup_ports = set()
port = None
for line in lines:
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        port = match.group(1)
    elif port and line.strip() == "timing_type : setup_rising;":
        setup_ports.add(port)

errors = {}
verdict = False
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if re.match(r"^(PASS|FAIL) liberty_ports: ", line):
            verdict = True
        if len(fields) in (6, 7) and fields[0] == "slow" and fields[2] == "max" and fields[1] in setup_ports:
            try:
                errors[fields[1]] = float(fields[5])
            except ValueError:
                sys.exit(f"not understood in {report}: {line.strip()}")
if not verdict:
    sys.exit(f"{report} holds no verdict, so the unmoved comparison did not finish")
if not errors:
    sys.exit(f"no slow setup row of an input with a setup arc in {report}")

port = min(errors, key=lambda name: (abs(errors[name]), name))
error = errors[port]
# a larger setup value takes slack off the model, so the move is negative where the model is
# already optimistic or exact
moved_by = shift if error < 0 else -shift


def moved(match):
    numbers = [f"{float(value) + moved_by:g}" for value in match.group(1).split(",")]
    return '"' + ",".join(numbers) + '"'


out = []
in_port = False
in_arc = False
changed = 0
for line in lines:
    if re.match(r"\s*pin\(", line):
        in_port = line.strip().startswith(f'pin("{port}")')
        in_arc = False
    elif re.match(r"\s*timing\(\)", line):
        in_arc = False
    elif in_port and line.strip() == "timing_type : setup_rising;":
        in_arc = True
    elif in_arc and '"' in line:
        line = re.sub(r'"([-\d.,e]+)"', moved, line)
        changed += 1
    out.append(line)
if not changed:
    sys.exit(f"no setup_rising table of {port} in {path}")
sys.stdout.write("".join(out))
print(f"{port} setup_rising: {changed} table rows moved by {moved_by:+g} ps, unmoved model error {error:+.1f} ps",
      file=sys.stderr)
print(f"moved {port} {error - moved_by:+.1f}", file=sys.stderr)

#!/usr/bin/env python3
"""usage: liberty_arcs.py FOLDER: every port's slack through each timing model against the layout's,
with the output-to-output cell arc on the layout's path where there is one; fails only when the
search could not run"""

import re
import sys

folder = sys.argv[1]
corners = ("slow", "typical", "fast")
checks = {"max": "setup", "min": "hold"}
line_form = re.compile(r"^(\S+) (max|min) (none|-?\d+(?:\.\d+)?) (\S+)$")


def fail(reason):
    print(f"FAIL liberty_arcs: {reason}")
    sys.exit(1)


def read_view(view, corner):
    path = f"{folder}/{view}_{corner}.txt"
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = line_form.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path} line {number} not understood: {line.strip()}")
                port, delay, slack, arc = match.groups()
                rows[(port, delay)] = (None if slack == "none" else float(slack), arc)
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} holds no port")
    return rows


table = []
summary = []
for corner in corners:
    layout = read_view("layout", corner)
    model = read_view("model", corner)
    if set(layout) != set(model):
        fail(f"{corner}: the two views timed different ports ({len(layout)} and {len(model)} port checks)")
    for delay, check in checks.items():
        keys = sorted(key for key in layout if key[1] == delay)
        timed = 0
        through = 0
        one_sided = 0
        optimistic = (0.0, "-")
        pessimistic = (0.0, "-")
        for key in keys:
            port = key[0]
            (layout_slack, arc), (model_slack, _) = layout[key], model[key]
            if arc != "-":
                through += 1
            if layout_slack is None or model_slack is None:
                if layout_slack is not None or model_slack is not None:
                    one_sided += 1
                side = "no path in the model" if model_slack is None else "no path in the layout"
                if layout_slack is None and model_slack is None:
                    side = "no path"
                table.append(f"{corner:<8} {check:<6} {port:<20} {side:>32}  {arc}")
                continue
            timed += 1
            error = model_slack - layout_slack
            if error > optimistic[0]:
                optimistic = (error, port)
            if error < pessimistic[0]:
                pessimistic = (error, port)
            table.append(f"{corner:<8} {check:<6} {port:<20} {layout_slack:10.2f} {model_slack:10.2f} {error:10.2f}  {arc}")
        summary.append(f"{corner:<8} {check:<6} {timed:6d} {one_sided:6d} {through:8d} "
                       f"{optimistic[0]:+9.2f} {optimistic[1]:<20} {pessimistic[0]:+9.2f} {pessimistic[1]}")

print(f"{'corner':<8} {'check':<6} {'port':<20} {'layout ps':>10} {'model ps':>10} {'error ps':>10}  output-to-output arc on the layout's path")
for row in table:
    print(row)
print()
print("error is the model's slack less the layout's: above zero the model is optimistic")
print(f"{'corner':<8} {'check':<6} {'ports':>6} {'1 view':>6} {'arc path':>8} {'optimist':>9} {'port':<20} {'pessimist':>9} port")
for row in summary:
    print(row)
print(f"liberty_arcs: {len(table)} port checks over {len(corners)} corners")

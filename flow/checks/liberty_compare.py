#!/usr/bin/env python3
"""usage: liberty_compare.py FOLDER: the port slacks of each timing model against the layout's;
with LIBERTY_TOLERANCE_PS set, any difference larger than that fails"""

import os
import sys

folder = sys.argv[1]
tolerance = os.environ.get("LIBERTY_TOLERANCE_PS", "")
if tolerance:
    try:
        tolerance = float(tolerance)
    except ValueError:
        sys.exit(f"FAIL liberty_ports: LIBERTY_TOLERANCE_PS is {tolerance}, not a number")
worst = 0.0
over = 0
failed = False
print(f"{'corner':<8} {'port':<20} {'check':<6} {'layout ps':>10} {'model ps':>10} {'model - layout':>15}")
for corner in ("slow", "typical", "fast"):
    rows = {}
    for view in ("layout", "model"):
        try:
            with open(f"{folder}/{view}_{corner}.txt") as handle:
                for line in handle:
                    port, check, slack = line.split()
                    rows.setdefault((port, check), {})[view] = slack
        except OSError as error:
            sys.exit(f"FAIL liberty_ports: {error}")
    for (port, check), slacks in sorted(rows.items()):
        if "none" in slacks.values() or len(slacks) != 2:
            print(f"{corner:<8} {port:<20} {check:<6} no path in one view")
            failed = True
            continue
        difference = float(slacks["model"]) - float(slacks["layout"])
        worst = max(worst, abs(difference))
        mark = ""
        if tolerance != "" and abs(difference) > tolerance:
            mark = "  over"
            over += 1
            failed = True
        print(f"{corner:<8} {port:<20} {check:<6} {float(slacks['layout']):10.1f} {float(slacks['model']):10.1f} {difference:15.1f}{mark}")
limit = "" if tolerance == "" else f", {over} over the {tolerance:g} ps tolerance"
print(f"{'FAIL' if failed else 'PASS'} liberty_ports: largest difference {worst:.1f} ps over {len(rows)} port checks a corner{limit}")
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
"""usage: liberty_compare.py FOLDER: the port slacks of each timing model against the layout's"""

import sys

folder = sys.argv[1]
worst = 0.0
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
        print(f"{corner:<8} {port:<20} {check:<6} {float(slacks['layout']):10.1f} {float(slacks['model']):10.1f} {difference:15.1f}")
print(f"{'FAIL' if failed else 'PASS'} liberty_ports: largest difference {worst:.1f} ps over {len(rows)} port checks a corner")
sys.exit(1 if failed else 0)

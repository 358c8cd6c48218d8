#!/usr/bin/env python3
"""usage: lef_blocked_track.py ABSTRACT.lef: the abstract with M7 blocked over its whole width and
the clock pin moved by one track, on stdout"""

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
text = re.sub(r"(\n  OBS\n.*?\n    LAYER M7 ;\n)", lambda match: match.group(1) +
              f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text, count=1, flags=re.S)
text = re.sub(r"(  PIN clk\n.*?RECT\s+)([\d.]+) ", lambda match: match.group(1) + f"{float(match.group(2)) + 0.064:.3f} ",
              text, count=1, flags=re.S)
sys.stdout.write(text)

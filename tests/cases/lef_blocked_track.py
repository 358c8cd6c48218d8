#!/usr/bin/env python3
"""usage: lef_blocked_track.py ABSTRACT.lef [near]: the abstract with M7 blocked over its whole width and
the clock pin moved by one track, or with near, with one M7 strip widened by 0.016 um toward the
reserved track on its left, on stdout"""

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
if sys.argv[2:] == ["near"]:
    layer = re.search(r"\n  OBS\n(?:.*\n)*?    LAYER M7[^;\n]*;\n", text)
    strip = list(re.compile(r"     RECT\s+([\d.]+) ").finditer(text, layer.end()))[1]
    text = text[:strip.start(1)] + f"{float(strip.group(1)) - 0.016:.3f}" + text[strip.end(1):]
else:
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    text = re.sub(r"(\n  OBS\n(?:.*\n)*?    LAYER M7[^;\n]*;\n)", lambda match: match.group(1) +
                  f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text, count=1)
    text = re.sub(r"(  PIN clk\n.*?RECT\s+)([\d.]+) ", lambda match: match.group(1) + f"{float(match.group(2)) + 0.064:.3f} ",
                  text, count=1, flags=re.S)
sys.stdout.write(text)

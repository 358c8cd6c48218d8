#!/usr/bin/env python3
"""usage: sdc_missing_source.py VIEW.sdc: the constraints with a source of a file that no machine has
after the first line, on stdout"""

import sys

with open(sys.argv[1]) as handle:
    lines = handle.readlines()
lines.insert(1, "source /nonexistent/signoff/sdc.tcl\n")
sys.stdout.write("".join(lines))

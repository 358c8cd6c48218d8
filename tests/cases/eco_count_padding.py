#!/usr/bin/env python3
"""usage: eco_count_padding.py NETLIST.v COUNT: the netlist with COUNT buffers added, on stdout"""

import sys

path, count = sys.argv[1], int(sys.argv[2])
with open(path) as handle:
    text = handle.read()
end = text.rindex("endmodule")
padding = "".join(f"  BUFx2_ASAP7_75t_L padding_{index} (.A(clk), .Y());\n" for index in range(count))
sys.stdout.write(text[:end] + padding + text[end:])

#!/usr/bin/env python3
"""usage: ir_macros.py IR_DIR NOMINAL_V MACROS REPORT

Static drop at each macro from the sign-off run's voltage files of VDD and VSS, in percent of the
supply. A report only: it fails where a file, a macro or a figure is missing."""

import csv
import os
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__.splitlines()[0])
        sys.exit(1)
    ir_dir, nominal, expected, report = sys.argv[1], float(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    drops = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        if not os.path.exists(path):
            print(f"FAIL ir_macros: no {path}")
            sys.exit(1)
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if not row["Instance"].endswith(".u_ram"):
                    continue
                volts = float(row["Voltage"])
                drop = nominal - volts if net == "VDD" else volts
                drops.setdefault(row["Instance"], {})[net] = 100 * drop / nominal
    complete = {name: nets for name, nets in drops.items() if len(nets) == 2}
    lines = [f"{'macro':36s} {'VDD %':>7s} {'VSS %':>7s}"]
    for name in sorted(complete):
        lines.append(f"{name:36s} {complete[name]['VDD']:7.3f} {complete[name]['VSS']:7.3f}")
    if len(complete) != expected:
        verdict = f"FAIL ir_macros: {len(complete)} macros with both nets, expected {expected}"
    else:
        worst = max(complete, key=lambda name: max(complete[name].values()))
        verdict = f"PASS ir_macros: {expected} macros, worst {max(complete[worst].values()):.3f}% at {worst}"
    with open(report, "w") as out:
        out.write("\n".join(lines + ["", verdict]) + "\n")
    print("\n".join(lines + ["", verdict]))
    sys.exit(0 if verdict.startswith("PASS") else 1)


main()

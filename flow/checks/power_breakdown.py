#!/usr/bin/env python3
"""usage: power_breakdown.py SIGNOFF_DIR LIMITS.toml MACRO_LIB_DIR PERIOD_NS [REPORT]

Splits the sign-off run's power on the sustained workload into the macros' clock, the rest of
the macros' internal and pin power, leakage, the limits' power per macro, the clock tree and the
other cells. The macros' clock part is their Liberty's energy on both edges of every cycle at
each clock pin, all of which are on clk. Fails where a figure or file is missing or where the parts do not add up to the total."""

import csv
import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def clock_energy_pj(path):
    text = open(path).read()
    starts = [match for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)", text)]
    energy = 0.0
    found = 0
    for index, match in enumerate(starts):
        if not match.group(1).endswith("clk"):
            continue
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        values = dict(re.findall(r"(rise|fall)_power.*?values\s*\(\s*\"([\d.]+)", body, re.S))
        if set(values) != {"rise", "fall"}:
            fail(f"no energy on clock pin {match.group(1)} in {path}")
        energy += float(values["rise"]) + float(values["fall"])
        found += 1
    if not found:
        fail(f"no clock pin in {path}")
    return energy


def main():
    if len(sys.argv) not in (5, 6):
        fail(__doc__.splitlines()[0])
    signoff_dir, limits_path, lib_dir, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    try:
        figures = json.load(open(os.path.join(signoff_dir, "report.json")))["figures"]
        rows = list(csv.DictReader(open(os.path.join(signoff_dir, "power", "instances.tsv")), delimiter="\t"))
        limits = tomllib.load(open(limits_path, "rb"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    for key in ("power_mw", "clock_power_mw"):
        if key not in figures:
            fail(f"no {key} in the sign-off report")
    adder_per_master = limits.get("power", {}).get("macro_mw", {})
    macros = [row for row in rows if row["cell"] in adder_per_master or row["cell"].startswith("fake")]
    if not macros:
        fail("no macro in the power report")
    watts = lambda selected, key: 1e3 * sum(float(row[key]) for row in selected)
    clock = 0.0
    for master in sorted({row["cell"] for row in macros}):
        count = sum(1 for row in macros if row["cell"] == master)
        clock += count * clock_energy_pj(os.path.join(lib_dir, f"{master}.lib")) / period
    internal = watts(macros, "internal_w")
    parts = [
        ("macro clock", clock),
        ("macro pins", internal - clock + watts(macros, "switching_w")),
        ("leakage", watts(rows, "leakage_w")),
        ("macro adder", sum(adder_per_master.get(row["cell"], 0.0) for row in macros)),
        ("clock tree", figures["clock_power_mw"]),
    ]
    cells = [row for row in rows if row not in macros]
    parts.append(("other cells", watts(cells, "internal_w") + watts(cells, "switching_w") - figures["clock_power_mw"]))
    total = sum(value for _, value in parts)
    lines = [f"{name:12s} {value:8.2f} mW" for name, value in parts]
    lines.append(f"{'total':12s} {total:8.2f} mW (sign-off {figures['power_mw']:.2f} mW, {len(macros)} macros)")
    verdict = "PASS power_breakdown" if abs(total - figures["power_mw"]) < 0.05 else \
        f"FAIL power_breakdown: the parts add up to {total:.2f} mW, not {figures['power_mw']:.2f} mW"
    lines.append(verdict)
    print("\n".join(lines))
    if len(sys.argv) == 6:
        open(sys.argv[5], "w").write("\n".join(lines) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


main()

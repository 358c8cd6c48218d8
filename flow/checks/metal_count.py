#!/usr/bin/env python3
"""usage: metal_count.py START.def FINAL.def REPORT

Counts what the metal change did to the released layout: spares taken by kind and nets
changed, and fails on any cell added, removed, resized or moved."""

import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT|REGION)\s+\S+\s+)*"
                       r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL metal_count: {error}")
    for section in ("COMPONENTS", "NETS"):
        if f"\n{section} " not in text or f"END {section}" not in text:
            sys.exit(f"FAIL metal_count: no {section} section in {path}")
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", body).group(1))
    cells = {name: (master, status, int(x), int(y), orient)
             for name, master, status, x, y, orient in COMPONENT.findall(body)}
    if len(cells) != declared:
        sys.exit(f"FAIL metal_count: read {len(cells)} of {declared} components in {path}")
    nets = {}
    routing = {}
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in body.split("\n    - ")[1:]:
        head, _, rest = entry.partition("+")
        fields = head.split()
        pins = frozenset(NET_PIN.findall(" ".join(fields[1:])))
        nets[fields[0]] = pins
        routing[fields[0]] = " ".join(rest.split())
    return cells, nets, routing


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_cells, start_nets, start_routing = read_def(sys.argv[1])
    final_cells, final_nets, final_routing = read_def(sys.argv[2])

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1:] != final_cells[name][1:])

    # a spare is taken once none of its input pins is on a tie net
    def tied_pins(nets):
        pins = Counter()
        for name, members in nets.items():
            if name.startswith("spare_tie_net_"):
                for cell, pin in members:
                    pins[cell] += 1
        return pins
    tied_before = tied_pins(start_nets)
    tied_after = tied_pins(final_nets)
    taken = sorted(cell for cell in tied_before if cell.startswith("spare_") and not cell.startswith("spare_tie")
                   and tied_after.get(cell, 0) == 0)
    kinds = Counter(re.match(r"spare_(\w+?)_\d+$", cell).group(1) for cell in taken)
    partly = sorted(cell for cell in tied_before if cell not in taken and tied_after.get(cell, 0) != tied_before[cell])

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    repinned = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])
    rerouted = sorted(name for name in set(start_routing) & set(final_routing)
                      if start_routing[name] != final_routing[name])
    rerouted_only = sorted(set(rerouted) - set(repinned))

    lines = [
        f"cells: {len(start_cells)} before, {len(final_cells)} after",
        f"cells added: {len(added)} {' '.join(added[:20])}",
        f"cells removed: {len(removed)} {' '.join(removed[:20])}",
        f"cells resized: {len(resized)} {' '.join(resized[:20])}",
        f"cells moved: {len(moved)} {' '.join(moved[:20])}",
        f"spares taken: {len(taken)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})",
        f"spares taken, by name: {' '.join(taken)}",
        f"spares with some inputs freed: {len(partly)} {' '.join(partly)}",
        f"nets added: {len(new_nets)} {' '.join(new_nets)}",
        f"nets removed: {len(gone_nets)} {' '.join(gone_nets)}",
        f"nets with changed pins: {len(repinned)} {' '.join(repinned)}",
        f"nets routed again with the same pins: {len(rerouted_only)} {' '.join(rerouted_only[:20])}",
    ]
    failures = []
    if added or removed or resized or moved:
        failures.append(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    verdict = f"FAIL metal_count: {'; '.join(failures)}" if failures else \
        f"PASS metal_count: {len(taken)} spares taken, {len(new_nets)} nets added and " \
        f"{len(repinned)} repinned, {len(rerouted_only)} more routed again, no cell added, removed, resized or moved"
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines[:6] + [verdict]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

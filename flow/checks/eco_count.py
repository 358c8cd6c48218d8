#!/usr/bin/env python3
"""usage: eco_count.py START.v FINAL.v FINAL.def REPORT [LIMIT]"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?(?:\[\d+\])?)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT|REGION)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins)})
    if not cells:
        sys.exit(f"FAIL eco_count: no cell read from {path}")
    return cells


def net_members(cells):
    members = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            members.setdefault(net, set()).add((name, pin))
    return members


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    start_path, final_path, def_path, report_path = sys.argv[1:5]
    limit = int(sys.argv[5]) if len(sys.argv) == 6 else 1500
    start = read_netlist(start_path)
    final = read_netlist(final_path)
    start_nets = net_members(start)
    final_nets = net_members(final)
    common = set(start) & set(final)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in common if start[name][0] != final[name][0])

    # A pin that moved to another net changes its cell; a net that was only renamed, with
    # the same pins of kept cells, does not.
    rewired = []
    for name in sorted(common):
        if start[name][0] != final[name][0]:
            continue
        before = start[name][1]
        after = final[name][1]
        changed = set(before) != set(after)
        for pin in before:
            if changed or before[pin] == after.get(pin):
                continue
            kept_before = {member for member in start_nets[before[pin]] if member[0] in common}
            kept_after = {member for member in final_nets[after[pin]] if member[0] in common}
            changed = kept_before != kept_after
        if changed:
            rewired.append(name)

    # distance of each new cell from the write-back macros, from the final placement
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {clean(name.replace("\\", "")): (master, int(x) / units, int(y) / units)
              for name, master, x, y in COMPONENT.findall(components)}
    macro_size = (8.36, 28.0)
    macros = [(x, y, x + macro_size[0], y + macro_size[1]) for name, (master, x, y) in places.items()
              if re.match(r"u_wb\.u_data\d\.u_ram$", name)]
    if len(macros) != 4:
        sys.exit(f"FAIL eco_count: {len(macros)} write-back macros in {def_path}, 4 expected")
    distances = []
    unplaced = []
    for name in added:
        place = places.get(name.replace("\\", ""))
        if place is None:
            unplaced.append(name)
            continue
        _, x, y = place
        distances.append(min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in macros))

    total = len(added) + len(removed) + len(resized) + len(rewired)
    lines = [
        f"cells added    {len(added)}",
        f"cells removed  {len(removed)}",
        f"cells resized  {len(resized)}",
        f"cells rewired  {len(rewired)}",
        f"total          {total} (limit {limit})",
    ]
    if distances:
        distances.sort()
        lines.append(f"new cells from the write-back macros: median {distances[len(distances) // 2]:.1f} um, "
                     f"90% within {distances[int(0.9 * (len(distances) - 1))]:.1f} um, farthest {distances[-1]:.1f} um")
    if unplaced:
        lines.append(f"new cells not in the DEF: {len(unplaced)}")
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("rewired", rewired)):
            out.write(f"\n{title}\n")
            out.write("".join(f"  {name}\n" for name in names))
    print("\n".join(lines))
    verdict = total <= limit and not unplaced
    print(f"{'PASS' if verdict else 'FAIL'} eco_count: {total} instances added or changed, limit {limit}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""usage: pin_compare.py REFERENCE.def|REFERENCE.lef LAYOUT.def REPORT"""

import re
import sys
from collections import Counter

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
LAYER_RULES = {"MASK", "SPACING", "DESIGNRULEWIDTH"}
SHOWN = 8


class Unreadable(Exception):
    pass


def side_of(name):
    if name.startswith("tcp_"):
        return "west"
    if name.startswith("dma_"):
        return "east"
    return "north"


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unreadable(" ".join(tokens[index:index + 4]))
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(statement.strip()[:80])
    name = tokens[1].replace("\\", "")
    use = "SIGNAL"
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{name}: {' '.join(tokens[index:index + 4])}")
        key = tokens[index + 1]
        if key in ("NET", "DIRECTION"):
            index += 3
        elif key == "USE":
            use = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in LAYER_RULES:
                index += 2
            first, second = point(tokens, index), point(tokens, index + 4)
            ports[-1][0].append((layer, first, second))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (point(tokens, index + 2), tokens[index + 6])
            if tokens[index + 6] not in ORIENT:
                raise Unreadable(f"{name}: orientation {tokens[index + 6]}")
            index += 7
        else:
            raise Unreadable(f"{name}: + {key}")
    shapes = []
    for rects, placement in ports:
        if rects and placement is None:
            raise Unreadable(f"{name}: a port without a placement")
        for layer, (x0, y0), (x1, y1) in rects:
            (origin_x, origin_y), orient = placement
            ax, ay = ORIENT[orient](x0, y0)
            bx, by = ORIENT[orient](x1, y1)
            shapes.append((layer, min(ax, bx) + origin_x, min(ay, by) + origin_y,
                           max(ax, bx) + origin_x, max(ay, by) + origin_y))
    return name, use, sorted(shapes)


def read_pins(path):
    die = None
    declared = None
    statements = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise Unreadable(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = corners
                match = re.match(r"PINS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            pending += line
            while ";" in pending:
                statement, _, pending = pending.partition(";")
                statements.append(statement)
    if die is None:
        raise Unreadable("no DIEAREA")
    if declared is None or not inside:
        raise Unreadable("no PINS section")
    if pending.strip():
        raise Unreadable(f"unfinished pin statement: {pending.strip()[:80]}")
    pins = {}
    for statement in statements:
        name, use, shapes = parse_pin(statement)
        pins[name] = (use, shapes)
    if len(pins) != declared:
        raise Unreadable(f"read {len(pins)} of {declared} pins")
    return die, pins


# a LEF abstract as the reference: its pins in microns from the block's origin, taken to the
# DEF's database units of 1,000 to the micron
def read_lef_pins(path):
    die = None
    pins = {}
    name = None
    use = "SIGNAL"
    layer = None
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None and die is None:
                if len(words) != 5 or words[2] != "BY":
                    raise Unreadable(f"line {number}: SIZE {' '.join(words[1:])}")
                die = [0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000)]
            elif words[0] == "PIN" and len(words) == 2:
                name, use, layer, shapes = words[1].replace("\\", ""), "SIGNAL", None, []
            elif name is not None and words[0] == "USE":
                use = words[1].rstrip(";")
            elif name is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name is not None and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                if len(words) < 6 or layer is None:
                    raise Unreadable(f"line {number}: RECT {' '.join(words[1:])}")
                shapes.append((layer, *[round(value * 1000) for value in values]))
            elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                pins[name] = (use, sorted(shapes))
                name = None
    if die is None:
        raise Unreadable("no SIZE")
    if name is not None:
        raise Unreadable(f"unfinished PIN {name}")
    if not pins:
        raise Unreadable("no PIN")
    return die, pins


def on_edge(side, shapes, die):
    left, bottom, right, top = die
    if side == "west":
        return all(x0 == left for layer, x0, y0, x1, y1 in shapes)
    if side == "east":
        return all(x1 == right for layer, x0, y0, x1, y1 in shapes)
    return all(y1 == top for layer, x0, y0, x1, y1 in shapes)


# the die may be narrower than the reference's, so x is held only to the pin's own edge
def fault(side, reference_shapes, shapes, die):
    if not shapes:
        return "not placed"
    layers = sorted(shape[0] for shape in shapes)
    reference_layers = sorted(shape[0] for shape in reference_shapes)
    if layers != reference_layers:
        return f"on {'/'.join(layers)}, not {'/'.join(reference_layers)}"
    if sorted((layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in shapes) != \
            sorted((layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in reference_shapes):
        return "another shape"
    if not on_edge(side, shapes, die):
        return f"off the {side} edge"
    heights = sorted((y0 + y1) / 2 for layer, x0, y0, x1, y1 in shapes)
    reference_heights = sorted((y0 + y1) / 2 for layer, x0, y0, x1, y1 in reference_shapes)
    if side != "north" and heights != reference_heights:
        return f"y {heights[0] / 1000:.3f} um, not {reference_heights[0] / 1000:.3f} um"
    return None


def micron(value):
    return f"{value / 1000:.3f}"


def span(values):
    low, high = min(values), max(values)
    return f"{micron(low)} um" if low == high else f"{micron(low)} to {micron(high)} um"


# the reference's straps that fit in the layout's die, at the same x from the west edge and of
# the same layer and width, each ending within the reference's range of ends for its net
def strap_faults(reference_shapes, shapes, reference_die, die):
    def relative(shapes_of, corners):
        return [(layer, x0 - corners[0], y0 - corners[1], x1 - corners[0], y1 - corners[1])
                for layer, x0, y0, x1, y1 in shapes_of]
    reference = relative(reference_shapes, reference_die)
    placed = relative(shapes, die)
    if not reference or not placed:
        return ["no straps"]
    expected = Counter((layer, x0, x1) for layer, x0, y0, x1, y1 in reference if x1 <= die[2] - die[0])
    found = Counter((layer, x0, x1) for layer, x0, y0, x1, y1 in placed)
    faults = [(x0, f"none at x {micron(x0)} um") for layer, x0, x1 in expected - found]
    faults += [(x0, f"{layer} at x {micron(x0)} um, not the reference's") for layer, x0, x1 in found - expected]
    lows = [y0 for layer, x0, y0, x1, y1 in reference]
    highs = [y1 for layer, x0, y0, x1, y1 in reference]
    faults += [(x0, f"at x {micron(x0)} um from y {micron(y0)} to {micron(y1)} um") for layer, x0, y0, x1, y1 in placed
               if not (min(lows) <= y0 <= max(lows) and min(highs) <= y1 <= max(highs))]
    return [text for x0, text in sorted(faults)]


def grid(shapes, corners):
    starts = sorted(x0 - corners[0] for layer, x0, y0, x1, y1 in shapes)
    steps = [second - first for first, second in zip(starts, starts[1:])]
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    widths = span([x1 - x0 for layer, x0, y0, x1, y1 in shapes])
    pitch = f", every {span(steps)}" if steps else ""
    return f"{len(shapes)} on {layers}, {widths} wide{pitch} from x {micron(starts[0])} um"


def listing(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference_path, layout_path, report_path = sys.argv[1:]
    lines = []

    def finish(failed):
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if failed else 0)

    try:
        reference_die, reference_pins = (read_lef_pins if reference_path.endswith(".lef") else read_pins)(reference_path)
        die, pins = read_pins(layout_path)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        lines.append(f"FAIL pins: {error}")
        finish(True)

    def size(corners):
        return f"{(corners[2] - corners[0]) / 1000:.3f} x {(corners[3] - corners[1]) / 1000:.3f} um"
    lines.append(f"reference: {reference_path}")
    lines.append(f"die: reference {size(reference_die)}, layout {size(die)}")

    reference_signals = {name: shapes for name, (use, shapes) in reference_pins.items()
                         if use not in ("POWER", "GROUND")}
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    reference_supplies = {name: (use, shapes) for name, (use, shapes) in reference_pins.items()
                          if use in ("POWER", "GROUND")}
    supplies = {name: (use, shapes) for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    results = []
    notes = []

    # same names
    missing = sorted(set(reference_signals) - set(signals))
    extra = sorted(set(signals) - set(reference_signals))
    if missing or extra:
        results.append(("FAIL", "pin_set", f"{len(missing)} missing: {listing(missing)}; "
                        f"{len(extra)} extra: {listing(extra)}"))
    else:
        results.append(("PASS", "pin_set", f"{len(signals)} signal pins, the same names in both"))

    # edges, layers and shapes
    common = sorted(set(reference_signals) & set(signals))
    for side, text in (("west", "tcp_* pins at the reference's y, layer and shape on the west edge"),
                       ("east", "dma_* pins at the reference's y, layer and shape on the east edge"),
                       ("north", "pins on the north edge with the reference's layer and shape")):
        names = [name for name in common if side_of(name) == side]
        faults = [(name, fault(side, reference_signals[name], signals[name], die)) for name in names]
        faults = [f"{name} ({reason})" for name, reason in faults if reason]
        if faults or not names:
            results.append(("FAIL", f"pin_{side}", f"{len(faults)} of {len(names)} moved, on another layer "
                            f"or of another shape: {listing(faults)}"))
        else:
            results.append(("PASS", f"pin_{side}", f"{len(names)} {text}"))

    # In a die of the reference's size the north pins keep the reference's places as well.
    if die[2] - die[0] == reference_die[2] - reference_die[0]:
        north = [name for name in common if side_of(name) == "north"]
        moved = [f"{name} (x {micron(min(shape[1] for shape in signals[name]) - die[0])} um, not "
                 f"{micron(min(shape[1] for shape in reference_signals[name]) - reference_die[0])} um)"
                 for name in north if signals[name] and sorted(shape[1] - die[0] for shape in signals[name])
                 != sorted(shape[1] - reference_die[0] for shape in reference_signals[name])]
        if moved or not north:
            results.append(("FAIL", "pin_north_place", f"{len(moved)} of {len(north)} north pins away from the "
                            f"reference's x in a die of its width: {listing(moved)}"))
        else:
            results.append(("PASS", "pin_north_place", f"{len(north)} north pins at the reference's x"))

    # north order
    north = [name for name in common if side_of(name) == "north"]

    def left_to_right(shapes_of):
        return sorted(north, key=lambda name: (min((shape[1] for shape in shapes_of[name]), default=0), name))
    reference_order = left_to_right(reference_signals)
    order = left_to_right(signals)
    out_of_order = [name for index, name in enumerate(reference_order) if order[index] != name]
    if out_of_order or not north:
        results.append(("FAIL", "pin_order", f"{len(out_of_order)} of {len(north)} north pins out of the "
                        f"reference's order: {listing(out_of_order)}"))
    else:
        results.append(("PASS", "pin_order", f"{len(north)} north pins in the reference's order from left to right"))

    # north pitch, held to as even a spread over the layout's edge as the reference's over its own
    def steps_of(shapes_of, corners):
        centres = sorted(((min(shape[1] for shape in shapes_of[name]) + max(shape[3] for shape in shapes_of[name])) / 2
                          - corners[0], name) for name in north if shapes_of[name])
        return centres, [(second[0] - first[0], first[1], second[1]) for first, second in zip(centres, centres[1:])]
    reference_centres, reference_steps = steps_of(reference_signals, reference_die)
    centres, steps = steps_of(signals, die)
    if not reference_steps or not steps:
        results.append(("FAIL", "pin_north_pitch", f"{len(centres)} placed north pins, "
                        f"{len(reference_centres)} in the reference"))
    else:
        spread = max(step for step, left, right in reference_steps) - min(step for step, left, right in reference_steps)
        median = sorted(step for step, left, right in steps)[len(steps) // 2]
        uneven = [f"{left} to {right} {micron(step)} um" for step, left, right in steps if abs(step - median) > spread]

        def pitch(edge_centres, edge_steps):
            mean = (edge_centres[-1][0] - edge_centres[0][0]) / (len(edge_centres) - 1)
            return (f"{span([step for step, left, right in edge_steps])} apart (mean {micron(mean)} um) "
                    f"from x {micron(edge_centres[0][0])} to {micron(edge_centres[-1][0])} um")
        if uneven:
            results.append(("FAIL", "pin_north_pitch", f"{len(uneven)} of {len(steps)} steps more than "
                            f"{micron(spread)} um off the median {micron(median)} um: {listing(uneven)}"))
        else:
            results.append(("PASS", "pin_north_pitch", f"{len(centres)} north pins {pitch(centres, steps)}, "
                            f"against the reference's {pitch(reference_centres, reference_steps)}, "
                            f"steps within {micron(spread)} um of each other as there"))

    # supply straps
    faults = []
    for name in sorted(set(reference_supplies) | set(supplies)):
        if name not in supplies or name not in reference_supplies:
            faults.append(f"{name} only in the {'reference' if name in reference_supplies else 'layout'}")
            continue
        reference_use, reference_shapes = reference_supplies[name]
        use, shapes = supplies[name]
        if use != reference_use:
            faults.append(f"{name} is {use}, not {reference_use}")
            continue
        faults += [f"{name} {fault}" for fault in strap_faults(reference_shapes, shapes, reference_die, die)]
    if faults or not supplies:
        results.append(("FAIL", "supply_straps", f"{len(faults)} faults against the reference's straps: "
                        f"{listing(faults) if faults else 'no supply pins'}"))
    else:
        results.append(("PASS", "supply_straps", "; ".join(f"{name} {grid(supplies[name][1], die)}"
                                                           for name in sorted(supplies))
                        + ", every strap of the reference inside the die, at its x from the west edge and with its ends"))

        # what differs from the reference's grid
        width = die[2] - die[0]
        counts = [f"{len(reference_supplies[name][1])} {name}" for name in sorted(supplies)]
        beyond = [str(sum(1 for layer, x0, y0, x1, y1 in reference_supplies[name][1] if x1 - reference_die[0] > width))
                  for name in sorted(supplies)]
        notes.append(f"NOTE supply_straps: the reference has {' and '.join(counts)} straps, "
                     f"{' and '.join(beyond)} of them outside the layout's width of {micron(width)} um")

        def east_gap(shapes, corners):
            return min(corners[2] - x1 for layer, x0, y0, x1, y1 in shapes)
        gaps = [f"{name} {micron(east_gap(supplies[name][1], die))} um "
                f"(reference {micron(east_gap(reference_supplies[name][1], reference_die))} um)"
                for name in sorted(supplies)]
        notes.append(f"NOTE supply_east: from the east edge to the nearest strap {', '.join(gaps)}")

    lines += [f"{verdict} {rule}: {detail}" for verdict, rule, detail in results]
    lines += notes
    failed = [rule for verdict, rule, detail in results if verdict == "FAIL"]
    if failed:
        lines.append(f"FAIL pins: {', '.join(failed)}")
    else:
        lines.append(f"PASS pins: {len(signals)} signal pins placed as in the reference, the supply straps on its grid")
    finish(failed)


if __name__ == "__main__":
    main()

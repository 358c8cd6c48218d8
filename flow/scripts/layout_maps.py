#!/usr/bin/env python3
"""Map pictures of the layout: global-route overflow or static IR drop over the floorplan.

usage: layout_maps.py congestion REPORT DEF OUT.png
       layout_maps.py ir VOLTAGE.csv NOMINAL_V DEF OUT.png
"""

import re
import struct
import sys
import zlib

SCALE = 3  # pixels per micron


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_def(path):
    die = None
    units = 1000
    macros = []
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in box.groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    return die, macros


MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram7_256x256": (33.25, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeregfile_64x64": (8.36, 28.0),
}


class Canvas:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.width = int((x1 - self.x0) * SCALE) + 1
        self.height = int((y1 - self.y0) * SCALE) + 1
        self.pixels = bytearray(b"\xff" * (self.width * self.height * 3))

    def box(self, x0, y0, x1, y1, color, outline=False):
        left = max(0, int((x0 - self.x0) * SCALE))
        right = min(self.width - 1, int((x1 - self.x0) * SCALE))
        bottom = max(0, int((y0 - self.y0) * SCALE))
        top = min(self.height - 1, int((y1 - self.y0) * SCALE))
        for py in range(bottom, top + 1):
            row = self.height - 1 - py
            for px in range(left, right + 1):
                if outline and left < px < right and bottom < py < top:
                    continue
                index = (row * self.width + px) * 3
                self.pixels[index:index + 3] = bytes(color)

    def macros(self, macros, fill=None):
        for _, master, x, y, orient in macros:
            width, height = MACRO_SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if fill:
                self.box(x, y, x + width, y + height, fill)
            self.box(x, y, x + width, y + height, (0, 0, 0), outline=True)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


def heat(value):
    value = max(0.0, min(1.0, value))
    return (255, int(255 * (1 - value)), int(255 * (1 - value)))


def congestion(report, def_path, out):
    die, macros = read_def(def_path)
    canvas = Canvas(die)
    canvas.macros(macros, fill=(225, 225, 225))
    with open(report) as handle:
        text = handle.read()
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    total = {"Horizontal": 0, "Vertical": 0}
    for kind, amount, x0, y0, x1, y1 in entries:
        total[kind] += int(amount)
        color = heat(0.4 + int(amount) / 4) if kind == "Horizontal" else (0, 0, max(0, 255 - 60 * int(amount)))
        canvas.box(float(x0), float(y0), float(x1), float(y1), color)
    canvas.macros(macros)
    canvas.save(out)
    print(f"overflow: {total['Horizontal']} horizontal, {total['Vertical']} vertical tracks "
          f"on {len(entries)} gcell edges")


def ir_map(voltages, nominal, def_path, out):
    die, macros = read_def(def_path)
    canvas = Canvas(die)
    points = []
    with open(voltages) as handle:
        handle.readline()
        for line in handle:
            fields = line.strip().split(",")
            points.append((float(fields[3]), float(fields[4]), float(fields[5])))
    drops = [abs(nominal - volts) if nominal > 0 else volts for _, _, volts in points]
    worst = max(drops)
    for (x, y, _), drop in zip(points, drops):
        canvas.box(x - 0.3, y - 0.3, x + 0.3, y + 0.3, heat(drop / worst))
    canvas.macros(macros)
    canvas.save(out)
    print(f"worst drop {worst * 1000:.2f} mV over {len(points)} points, white 0 to red {worst * 1000:.2f} mV")


def new_cells(report, def_path, out):
    die, macros = read_def(def_path)
    canvas = Canvas(die)
    canvas.macros(macros, fill=(225, 225, 225))
    with open(report) as handle:
        lines = handle.read().split("\nadded\n", 1)[1].split("\nremoved\n", 1)[0].split("\n")
    names = {line.strip() for line in lines if line.strip()}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = re.search(r"- eco_region \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if region:
        x0, y0, x1, y1 = (int(value) / units for value in region.groups())
        canvas.box(x0, y0, x1, y1, (120, 120, 255), outline=True)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    for name, x, y in re.findall(r"- (\S+) \S+ (?:\+ (?:SOURCE|WEIGHT|REGION) \S+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 components):
        if name.replace("\\", "") in names:
            canvas.box(int(x) / units - 0.4, int(y) / units - 0.4, int(x) / units + 0.4, int(y) / units + 0.4, (220, 0, 0))
            found += 1
    canvas.macros(macros)
    canvas.save(out)
    print(f"{found} of {len(names)} new cells drawn")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "congestion":
        congestion(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "cells":
        new_cells(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 6 and sys.argv[1] == "ir":
        ir_map(sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5])
    else:
        sys.exit(__doc__)

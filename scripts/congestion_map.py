#!/usr/bin/env python3
"""Wire demand map (RUDY) of a placed DEF, as a PNG with the macros outlined.

Usage: congestion_map.py PLACED.def OUT.png LEF...
"""
import re
import struct
import sys
import zlib

BIN_UM = 2.0


def read_macros(lef_files):
    sizes = {}
    pins = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S):
            if "CLASS BLOCK" not in body:
                continue
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.M | re.S):
                rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[name][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


def read_def(path, sizes, macro_pins):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    places = {}
    masters = {}
    orients = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section, flags=re.S):
        places[name] = (float(x) / units, float(y) / units)
        masters[name] = master
        orients[name] = orient
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, x, y in re.findall(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section, flags=re.S):
        pins[name] = (float(x) / units, float(y) / units)
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for body in re.split(r"\n\s*- ", section)[1:]:
        points = []
        for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+ USE")[0]):
            if instance == "PIN":
                if _pin in pins:
                    points.append(pins[_pin])
            elif instance in places:
                x, y = places[instance]
                master = masters[instance]
                # macro pins lie on one edge, so they are placed where the LEF puts them
                if master in macro_pins and _pin in macro_pins[master]:
                    pin_x, pin_y = macro_pins[master][_pin]
                    if orients[instance] in ("FN", "MY"):
                        pin_x = sizes[master][0] - pin_x
                    x, y = x + pin_x, y + pin_y
                points.append((x, y))
        if len(points) > 1:
            nets.append(points)
    return die, places, masters, nets


def colour(value):
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 120, 220)), (0.75, (60, 200, 90)), (0.9, (240, 220, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes, macro_pins = read_macros(sys.argv[3:])
    die, places, masters, nets = read_def(def_path, sizes, macro_pins)
    columns = int(die[2] / BIN_UM) + 1
    rows = int(die[3] / BIN_UM) + 1
    demand = [0.0] * (columns * rows)
    # each net spreads its half perimeter evenly over its bounding box
    for points in nets:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        left, right = int(min(xs) / BIN_UM), int(max(xs) / BIN_UM)
        bottom, top = int(min(ys) / BIN_UM), int(max(ys) / BIN_UM)
        bins = (right - left + 1) * (top - bottom + 1)
        share = ((max(xs) - min(xs)) + (max(ys) - min(ys)) + BIN_UM) / bins
        for row in range(bottom, top + 1):
            base = row * columns
            for column in range(left, right + 1):
                demand[base + column] += share
    ordered = sorted(demand)
    scale = ordered[int(0.995 * (len(ordered) - 1))] or 1.0
    scale_pixels = 4
    width, height = columns * scale_pixels, rows * scale_pixels
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(demand[row * columns + column] / scale)
            for dy in range(scale_pixels):
                y = height - 1 - (row * scale_pixels + dy)
                for dx in range(scale_pixels):
                    offset = (y * width + column * scale_pixels + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    # macro outlines in white
    for name, master in masters.items():
        if master not in sizes:
            continue
        x, y = places[name]
        macro_width, macro_height = sizes[master]
        left, right = int(x / BIN_UM * scale_pixels), int((x + macro_width) / BIN_UM * scale_pixels) - 1
        bottom, top = int(y / BIN_UM * scale_pixels), int((y + macro_height) / BIN_UM * scale_pixels) - 1
        for px in range(left, right + 1):
            for py in (bottom, top):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for py in range(bottom, top + 1):
            for px in (left, right):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(png_path, pixels, width, height)
    print(f"congestion_map: {len(nets)} nets, {columns} x {rows} bins of {BIN_UM} um, scale at the 99.5th percentile")


if __name__ == "__main__":
    main()

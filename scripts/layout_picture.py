#!/usr/bin/env python3
"""Picture of a routed DEF: cells coloured by region, the macros and the M8/M9 power grid.

Usage: layout_picture.py ROUTED.def OUT.png LEF...
"""
import re
import struct
import sys
import zlib

import numpy as np

WIDTH_PIXELS = 960
MARGIN = 10
LEGEND_ROW = 24
GRID_LAYERS = ("M8", "M9")
GRID_ALPHA = 0.5
SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")

BACKGROUND = (255, 255, 255)
MACRO_FILL = (236, 232, 220)
MACRO_EDGE = (50, 50, 60)
DIE_EDGE = (0, 0, 0)
TEXT = (20, 20, 20)
SUPPLY_COLOURS = {"VDD": (215, 25, 28), "VSS": (30, 60, 210)}

REGIONS = [
    ("PARSE UNIT 0", (0, 158, 115)),
    ("PARSE UNIT 1", (120, 190, 40)),
    ("PARSE UNIT 2", (230, 180, 0)),
    ("PARSE UNIT 3", (240, 120, 20)),
    ("RESOLVER", (150, 80, 200)),
    ("DATAPATH", (230, 80, 170)),
    ("INGRESS, DISPATCH", (140, 85, 40)),
    ("APB, REGISTERS", (70, 190, 235)),
    ("CLOCK TREE", (0, 0, 0)),
    ("FLOW BUFFERS", (175, 175, 175)),
]
REGION_INDEX = {name: index for index, (name, _) in enumerate(REGIONS)}
UNKNOWN = -1

PREFIXES = [
    ("gen_unit[0].", "PARSE UNIT 0"),
    ("gen_unit[1].", "PARSE UNIT 1"),
    ("gen_unit[2].", "PARSE UNIT 2"),
    ("gen_unit[3].", "PARSE UNIT 3"),
    ("u_resolver.", "RESOLVER"),
    ("u_datapath.", "DATAPATH"),
    ("u_ingress.", "INGRESS, DISPATCH"),
    ("u_dispatch.", "INGRESS, DISPATCH"),
    ("u_apb_bridge.", "APB, REGISTERS"),
    ("u_core_registers.", "APB, REGISTERS"),
    ("u_apb_reset.", "APB, REGISTERS"),
    ("u_core_reset.", "APB, REGISTERS"),
    ("clkbuf", "CLOCK TREE"),
    ("clock_", "CLOCK TREE"),
    ("pclk_delay", "CLOCK TREE"),
]

FONT_SHEET = [
    ("ABCDEFGHI", """
.###. ####. .###. ####. ##### ##### .###. #...# .###.
#...# #...# #...# #...# #.... #.... #...# #...# ..#..
#...# #...# #.... #...# #.... #.... #.... #...# ..#..
##### ####. #.... #...# ####. ####. #.### ##### ..#..
#...# #...# #.... #...# #.... #.... #...# #...# ..#..
#...# #...# #...# #...# #.... #.... #...# #...# ..#..
#...# ####. .###. ####. ##### #.... .#### #...# .###.
"""),
    ("JKLMNOPQR", """
..### #...# #.... #...# #...# .###. ####. .###. ####.
...#. #..#. #.... ##.## #...# #...# #...# #...# #...#
...#. #.#.. #.... #.#.# ##..# #...# #...# #...# #...#
...#. ##... #.... #.#.# #.#.# #...# ####. #...# ####.
...#. #.#.. #.... #...# #..## #...# #.... #.#.# #.#..
#..#. #..#. #.... #...# #...# #...# #.... #..#. #..#.
.##.. #...# ##### #...# #...# .###. #.... .##.# #...#
"""),
    ("STUVWXYZ", """
.#### ##### #...# #...# #...# #...# #...# #####
#.... ..#.. #...# #...# #...# #...# #...# ....#
#.... ..#.. #...# #...# #...# .#.#. .#.#. ...#.
.###. ..#.. #...# #...# #.#.# ..#.. ..#.. ..#..
....# ..#.. #...# #...# #.#.# .#.#. ..#.. .#...
....# ..#.. #...# .#.#. #.#.# #...# ..#.. #....
####. ..#.. .###. ..#.. .#.#. #...# ..#.. #####
"""),
    ("0123456789", """
.###. ..#.. .###. ##### ...#. ##### ..##. ##### .###. .###.
#...# .##.. #...# ...#. ..##. #.... .#... ....# #...# #...#
#..## ..#.. ....# ..#.. .#.#. ####. #.... ...#. #...# #...#
#.#.# ..#.. ...#. ...#. #..#. ....# ####. ..#.. .###. .####
##..# ..#.. ..#.. ....# ##### ....# #...# .#... #...# ....#
#...# ..#.. .#... #...# ...#. #...# #...# .#... #...# ...#.
.###. .###. ##### .###. ...#. .###. .###. .#... .###. .##..
"""),
    (",/+-().", """
..... ..... ..... ..... ...#. .#... .....
..... ....# ..#.. ..... ..#.. ..#.. .....
..... ...#. ..#.. ..... .#... ...#. .....
..... ..#.. ##### ##### .#... ...#. .....
.##.. .#... ..#.. ..... .#... ...#. .....
..#.. #.... ..#.. ..... ..#.. ..#.. .##..
.#... ..... ..... ..... ...#. .#... .##..
"""),
]


def read_font():
    glyphs = {" ": np.zeros((7, 5), dtype=bool)}
    for characters, sheet in FONT_SHEET:
        rows = [line.split() for line in sheet.strip().splitlines()]
        for index, character in enumerate(characters):
            glyphs[character] = np.array([[pixel == "#" for pixel in row[index]] for row in rows])
    return glyphs


def read_lefs(lef_files):
    sizes = {}
    blocks = set()
    for lef in lef_files:
        name = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes, blocks


def section(text, name):
    start = text.index("\n" + name + " ")
    return text[start:text.index("\nEND " + name, start)]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    # placed components
    components = []
    pattern = r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS")):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))

    # only the connections before the first '+', the routing after it has the same bracket form
    nets = []
    for body in section(text, "NETS").split("\n    - ")[1:]:
        cut = body.find(" + ")
        if body.startswith(" + USE CLOCK", cut):
            continue
        nets.append([(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body[:cut])])

    # power straps
    straps = []
    specials = section(text, "SPECIALNETS")
    for net_body in specials.split("\n    - ")[1:]:
        net = net_body.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", net_body):
            if layer not in GRID_LAYERS:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((net, layer, float(width) / units, float(x1) / units, float(y1) / units,
                           float(x2) / units, float(y2) / units))
    return die, components, nets, straps


def region_of(name):
    for prefix, region in PREFIXES:
        if name.startswith(prefix):
            return REGION_INDEX[region]
    if re.fullmatch(r"_\d+_", name):
        return UNKNOWN
    return REGION_INDEX["FLOW BUFFERS"]


def resolve_regions(names, regions, nets):
    # synthesis names most gates by number only; they take the region most of their neighbours have
    index = {name: i for i, name in enumerate(names)}
    # clock tree and flow buffers come last and do not vote
    logic_regions = REGION_INDEX["CLOCK TREE"]

    # pins of small nets, scan links left out
    net_ids, cell_ids = [], []
    for net_id, pins in enumerate(nets):
        if len(pins) > 64:
            continue
        for instance, pin in pins:
            if instance in index and pin not in ("SI", "SE"):
                net_ids.append(net_id)
                cell_ids.append(index[instance])
    net_ids = np.array(net_ids)
    cell_ids = np.array(cell_ids)

    # votes, repeated until the numbered gates settle
    regions = regions.copy()
    for _ in range(20):
        unknown = regions == UNKNOWN
        if not unknown.any():
            break
        pin_regions = regions[cell_ids]
        voting = (pin_regions >= 0) & (pin_regions < logic_regions)
        net_votes = np.zeros((len(nets), logic_regions))
        np.add.at(net_votes, (net_ids[voting], pin_regions[voting]), 1.0)
        cell_votes = np.zeros((len(names), logic_regions))
        np.add.at(cell_votes, cell_ids, net_votes[net_ids])
        decided = unknown & (cell_votes.sum(axis=1) > 0)
        if not decided.any():
            break
        regions[decided] = cell_votes[decided].argmax(axis=1)
    return regions


def draw_text(image, glyphs, text, left, top, scale):
    for character in text:
        glyph = glyphs.get(character, glyphs[" "])
        block = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        height, width = block.shape
        image[top:top + height, left:left + width][block] = TEXT
        left += 6 * scale
    return left


def draw_legend(image, glyphs, top):
    # columns: parse units, other logic, clock and buffers, macros and grid
    columns = [
        [(name, colour, "cell") for name, colour in REGIONS[0:4]],
        [(name, colour, "cell") for name, colour in REGIONS[4:8]],
        [(name, colour, "cell") for name, colour in REGIONS[8:10]],
        [("SRAM MACRO", MACRO_FILL, "macro"),
         ("VDD M8, M9", SUPPLY_COLOURS["VDD"], "strap"),
         ("VSS M8, M9", SUPPLY_COLOURS["VSS"], "strap")],
    ]
    column_width = (image.shape[1] - 2 * MARGIN) // len(columns)
    for column, entries in enumerate(columns):
        for row, (name, colour, kind) in enumerate(entries):
            left = MARGIN + column * column_width
            row_top = top + row * LEGEND_ROW
            swatch = image[row_top:row_top + 14, left:left + 14]
            if kind == "strap":
                swatch[5:9, :] = colour
            else:
                swatch[:] = colour
                if kind == "macro":
                    swatch[[0, -1], :] = MACRO_EDGE
                    swatch[:, [0, -1]] = MACRO_EDGE
            draw_text(image, glyphs, name, left + 22, row_top, 2)


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


class Frame:
    def __init__(self, die):
        self.die = die
        self.scale = (WIDTH_PIXELS - 2 * MARGIN) / (die[2] - die[0])
        self.width = int(round((die[2] - die[0]) * self.scale))
        self.height = int(round((die[3] - die[1]) * self.scale))

    def box(self, x1, y1, x2, y2):
        left = MARGIN + (x1 - self.die[0]) * self.scale
        right = MARGIN + (x2 - self.die[0]) * self.scale
        top = MARGIN + (self.die[3] - y2) * self.scale
        bottom = MARGIN + (self.die[3] - y1) * self.scale
        return left, right, top, bottom

    def pixel_box(self, x1, y1, x2, y2):
        left, right, top, bottom = (int(round(value)) for value in self.box(x1, y1, x2, y2))
        return left, max(right, left + 1), top, max(bottom, top + 1)


def draw_cells(image, frame, boxes, regions):
    height, width, _ = image.shape
    left, right, top, bottom = frame.box(boxes[:, 0], boxes[:, 1], boxes[:, 2], boxes[:, 3])

    # cell area per region and pixel
    column0 = np.floor(left).astype(int)
    row0 = np.floor(top).astype(int)
    spans_x = np.ceil(right).astype(int) - column0
    spans_y = np.ceil(bottom).astype(int) - row0
    cover = np.zeros(len(REGIONS) * height * width)
    for dy in range(spans_y.max()):
        for dx in range(spans_x.max()):
            inside = (dx < spans_x) & (dy < spans_y)
            overlap_x = np.minimum(right, column0 + dx + 1) - np.maximum(left, column0 + dx)
            overlap_y = np.minimum(bottom, row0 + dy + 1) - np.maximum(top, row0 + dy)
            area = np.clip(overlap_x, 0, None) * np.clip(overlap_y, 0, None)
            flat = (regions * height + row0 + dy) * width + column0 + dx
            cover += np.bincount(flat[inside], weights=area[inside], minlength=cover.size)
    cover = cover.reshape(len(REGIONS), height, width)

    # 3 x 3 smoothing, then the leading region per pixel
    padded = np.pad(cover, ((0, 0), (1, 1), (1, 1)))
    cover = sum(padded[:, dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3)) / 9
    palette = np.array([colour for _, colour in REGIONS], dtype=float)
    # a pixel half covered by drawn cells is already at full colour, so the fill does not wash out the regions
    alpha = np.clip(cover.sum(axis=0) / 0.5, 0, 1)[:, :, None]
    image[:] = image * (1 - alpha) + palette[cover.argmax(axis=0)] * alpha

    # clock tree cells are too few to lead a pixel, so they are drawn as dots on top
    clock = regions == REGION_INDEX["CLOCK TREE"]
    rows = np.round((top[clock] + bottom[clock]) / 2).astype(int)
    columns = np.round((left[clock] + right[clock]) / 2).astype(int)
    for dy in (-1, 0):
        for dx in (-1, 0):
            image[rows + dy, columns + dx] = REGIONS[REGION_INDEX["CLOCK TREE"]][1]


def draw_macros(image, frame, macros):
    for x1, y1, x2, y2 in macros:
        left, right, top, bottom = frame.pixel_box(x1, y1, x2, y2)
        image[top:bottom, left:right] = MACRO_FILL
        image[top:bottom, left:left + 2] = MACRO_EDGE
        image[top:bottom, right - 2:right] = MACRO_EDGE
        image[top:top + 2, left:right] = MACRO_EDGE
        image[bottom - 2:bottom, left:right] = MACRO_EDGE


def draw_straps(image, frame, straps):
    for net, _layer, strap_width, x1, y1, x2, y2 in straps:
        if net not in SUPPLY_COLOURS:
            continue
        # the mesh is far denser than the pixels, so each strap is drawn as its centre line alone
        left, right, top, bottom = frame.pixel_box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        right = max(right, left + 1)
        bottom = max(bottom, top + 1)
        strap = image[top:bottom, left:right]
        strap[:] = strap * (1 - GRID_ALPHA) + np.array(SUPPLY_COLOURS[net], dtype=float) * GRID_ALPHA


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes, blocks = read_lefs(sys.argv[3:])
    die, components, nets, straps = read_def(def_path)
    frame = Frame(die)

    # cells and macros apart
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED_MASTERS) or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in blocks:
            macros.append((x, y, x + cell_width, y + cell_height))
        else:
            cells.append((name, x, y, x + cell_width, y + cell_height))

    # regions
    names = [cell[0] for cell in cells]
    regions = np.array([region_of(name) for name in names])
    named = int((regions != UNKNOWN).sum())
    regions = resolve_regions(names, regions, nets)
    regions[regions == UNKNOWN] = REGION_INDEX["FLOW BUFFERS"]

    # drawing, bottom layer first
    width = frame.width + 2 * MARGIN
    height = frame.height + 2 * MARGIN + 12 + 4 * LEGEND_ROW
    image = np.empty((height, width, 3), dtype=float)
    image[:] = BACKGROUND
    draw_cells(image, frame, np.array([cell[1:] for cell in cells]), regions)
    draw_macros(image, frame, macros)
    draw_straps(image, frame, straps)
    image[MARGIN - 1:MARGIN + frame.height + 1, [MARGIN - 1, MARGIN + frame.width]] = DIE_EDGE
    image[[MARGIN - 1, MARGIN + frame.height], MARGIN - 1:MARGIN + frame.width + 1] = DIE_EDGE
    image = np.clip(np.round(image), 0, 255).astype(np.uint8)
    draw_legend(image, read_font(), MARGIN + frame.height + 12)
    write_png(png_path, image)

    counts = np.bincount(regions, minlength=len(REGIONS))
    print(f"layout_picture: {len(cells)} cells ({len(cells) - named} placed in a region by their neighbours), "
          f"{len(macros)} macros, {len(straps)} straps, {width} x {height} pixels")
    for (name, _), count in zip(REGIONS, counts):
        print(f"  {name.lower():20s} {count}")


if __name__ == "__main__":
    main()

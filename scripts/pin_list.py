#!/usr/bin/env python3
"""Writes the pins of a DEF as a plain-text list that scripts/compare_pins.py reads in place of the DEF.

Usage: pin_list.py LAYOUT.def OUT.txt [SOURCE]

SOURCE names the layout in the list's first line, and defaults to the DEF's path.
"""
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)
    die = re.search(r"DIEAREA (.*?);", text).group(1).split()
    start = text.index("\nPINS ")
    section = text[start:text.index("END PINS", start)]
    declared = int(re.search(r"PINS (\d+)", section).group(1))
    pins = [" ".join(body.split()) for body in re.split(r"\n\s*- ", section)[1:]]
    return units, die, declared, pins


def read_list(path):
    units = die = declared = None
    pins = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if units is None:
            units = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
        elif die is None:
            die = re.fullmatch(r"DIEAREA (.*)", line).group(1).split()
        elif declared is None:
            declared = int(re.fullmatch(r"PINS (\d+)", line).group(1))
        else:
            pins.append(line)
    if declared is None:
        raise SystemExit("pin_list: %s has no PINS line" % path)
    return units, die, declared, pins


def read_pins(path):
    """Units, die corners and the pins by name in file order, from a DEF or from a pin list."""
    with open(path) as file:
        is_def = any(line.startswith("DESIGN ") for line in file)
    units, die, declared, bodies = read_def(path) if is_def else read_list(path)
    pins = {}
    for body in bodies:
        name = body.split()[0]
        if name in pins:
            raise SystemExit("pin_list: %s appears twice in %s" % (name, path))
        pins[name] = body
    if len(pins) != declared:
        raise SystemExit("pin_list: %s declares %d pins and holds %d" % (path, declared, len(pins)))
    return units, die, pins


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    units, die, pins = read_pins(sys.argv[1])
    source = sys.argv[3] if len(sys.argv) == 4 else sys.argv[1]
    with open(sys.argv[2], "w") as out:
        out.write("# written by scripts/pin_list.py from %s\n" % source)
        out.write("UNITS DISTANCE MICRONS %s\n" % units)
        out.write("DIEAREA %s\n" % " ".join(die))
        out.write("PINS %d\n" % len(pins))
        for body in pins.values():
            out.write(body + "\n")
    print("pin_list: %d pins of %s" % (len(pins), sys.argv[1]))


if __name__ == "__main__":
    main()

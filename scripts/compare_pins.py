#!/usr/bin/env python3
"""Compares the pins of two DEF files exactly: names, directions, layers, shapes and places.

Usage: compare_pins.py FROZEN.def ECO.def
"""
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)
    die = re.search(r"DIEAREA (.*?);", text).group(1).split()
    start = text.index("\nPINS ")
    section = text[start:text.index("END PINS", start)]
    declared = int(re.search(r"PINS (\d+)", section).group(1))
    pins = {}
    for body in re.split(r"\n\s*- ", section)[1:]:
        name = body.split()[0]
        if name in pins:
            raise SystemExit("compare_pins: %s appears twice in %s" % (name, path))
        pins[name] = " ".join(body.split())
    if len(pins) != declared:
        raise SystemExit("compare_pins: %s declares %d pins and holds %d" % (path, declared, len(pins)))
    return units, die, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    frozen_units, frozen_die, frozen = read_pins(sys.argv[1])
    eco_units, eco_die, eco = read_pins(sys.argv[2])
    faults = []
    if frozen_units != eco_units:
        faults.append("database units %s and %s" % (frozen_units, eco_units))
    if frozen_die != eco_die:
        faults.append("die %s and %s" % (" ".join(frozen_die), " ".join(eco_die)))
    for name in sorted(set(frozen) - set(eco)):
        faults.append("%s is missing" % name)
    for name in sorted(set(eco) - set(frozen)):
        faults.append("%s is new" % name)
    for name in sorted(set(frozen) & set(eco)):
        if frozen[name] != eco[name]:
            faults.append("%s differs: %s | %s" % (name, frozen[name], eco[name]))
    for fault in faults[:20]:
        print("FAIL " + fault)
    if faults:
        print("compare_pins: %d differences in %d pins" % (len(faults), len(frozen)))
        sys.exit(1)
    print("compare_pins: %d pins equal in name, direction, layer, shape and place" % len(frozen))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes a copy of a DEF with in_data[7] moved one M6 track down, a fault that compare_pins.py must report.

Usage: pin_moved.py IN.def OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("- in_data[7] ")
end = text.index(";", start)
pin = text[start:end]
place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
if place is None:
    raise SystemExit("pin_moved: in_data[7] has no place")
kind, x, y = place.groups()
moved = pin.replace("+ %s ( %s %s )" % (kind, x, y), "+ %s ( %s %d )" % (kind, x, int(y) - 256))
open(sys.argv[2], "w").write(text[:start] + moved + text[end:])

#!/usr/bin/env python3
"""Writes two faulty copies of a pin list, each of which compare_pins.py must report: in_data[7] one M6 track
(64 database units) lower, and apb_paddr[0] and apb_paddr[10] swapped in order.

Usage: pin_list_faults.py PINS.txt MOVED.txt SWAPPED.txt
"""
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
names = [line.split()[0] for line in lines]

moved = list(lines)
index = names.index("in_data[7]")
place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", moved[index])
if place is None:
    raise SystemExit("pin_list_faults: in_data[7] has no place")
kind, x, y = place.groups()
moved[index] = moved[index].replace(place.group(0), "+ %s ( %s %d )" % (kind, x, int(y) - 64))
open(sys.argv[2], "w").write("\n".join(moved) + "\n")

swapped = list(lines)
first, second = names.index("apb_paddr[0]"), names.index("apb_paddr[10]")
swapped[first], swapped[second] = swapped[second], swapped[first]
open(sys.argv[3], "w").write("\n".join(swapped) + "\n")

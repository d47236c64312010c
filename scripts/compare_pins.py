#!/usr/bin/env python3
"""Compares the pins of two layouts exactly: names, directions, layers, shapes, places and their order.

Usage: compare_pins.py FIRST SECOND

Each side is a DEF or a pin list written by scripts/pin_list.py.
"""
import sys

from pin_list import read_pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first_units, first_die, first = read_pins(sys.argv[1])
    second_units, second_die, second = read_pins(sys.argv[2])
    faults = []
    if first_units != second_units:
        faults.append("database units %s and %s" % (first_units, second_units))
    if first_die != second_die:
        faults.append("die %s and %s" % (" ".join(first_die), " ".join(second_die)))
    for name in sorted(set(first) - set(second)):
        faults.append("%s is missing" % name)
    for name in sorted(set(second) - set(first)):
        faults.append("%s is new" % name)
    for name in sorted(set(first) & set(second)):
        if first[name] != second[name]:
            faults.append("%s differs: %s | %s" % (name, first[name], second[name]))

    # order of the pins both sides hold
    first_order = [name for name in first if name in second]
    second_order = [name for name in second if name in first]
    for position, (left, right) in enumerate(zip(first_order, second_order)):
        if left != right:
            faults.append("order differs at pin %d: %s | %s" % (position + 1, left, right))
            break

    for fault in faults[:20]:
        print("FAIL " + fault)
    if faults:
        print("compare_pins: %d differences in %d pins" % (len(faults), len(first)))
        sys.exit(1)
    print("compare_pins: %d pins equal in name, direction, layer, shape, place and order" % len(first))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""scripts/south_pins.py PIN_LIST > flow/south_pins.tcl

Writes a place_pin command for every pin on the south edge of a pin list from scripts/pin_list.py, so that the
floorplan puts the APB and scan pins exactly where the list has them.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    lines = open(sys.argv[1]).read().splitlines()
    units = None
    out = ["# written by scripts/south_pins.py from %s, the pins of release 1.0" % sys.argv[1]]
    count = 0
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[-1])
            continue
        match = re.match(r"(\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) "
                         r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;$", line)
        if not match:
            continue
        name, layer, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if units is None:
            raise SystemExit("south_pins: no units line before the pins")
        if y > 100:
            continue
        out.append("place_pin -pin_name {%s} -layer %s -location {%.3f 0} -force_to_die_boundary" % (name, layer, x / units))
        count += 1
    if count == 0:
        raise SystemExit("south_pins: no pin on the south edge in %s" % sys.argv[1])
    print("\n".join(out))


if __name__ == "__main__":
    main()

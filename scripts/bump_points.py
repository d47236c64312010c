#!/usr/bin/env python3
"""Writes the [power] feed points of the sign-off configuration: every crossing of a net's M8 and M9 straps under
the 16 um pad of each of its bumps, read from a DEF with the power grid.

Usage: bump_points.py GRID.def > points.toml
"""
import re
import sys

PAD_UM = 16.0

# bump sites of the 43.2 um array centred on the die, VDD and VSS alternating
SITES = {
    "VDD": [(13.806, 18.510), (13.806, 102.510), (13.806, 192.510), (61.806, 60.510), (61.806, 150.510),
            (103.806, 18.510), (103.806, 102.510), (103.806, 192.510), (145.806, 60.510), (145.806, 150.510),
            (187.806, 18.510), (187.806, 102.510), (187.806, 192.510), (229.806, 60.510), (229.806, 150.510),
            (277.806, 18.510), (277.806, 102.510), (277.806, 192.510), (319.806, 60.510), (319.806, 150.510)],
    "VSS": [(16.806, 63.510), (16.806, 147.510), (58.806, 15.510), (58.806, 105.510), (58.806, 189.510),
            (100.806, 63.510), (100.806, 147.510), (148.806, 15.510), (148.806, 105.510), (148.806, 189.510),
            (190.806, 63.510), (190.806, 147.510), (232.806, 15.510), (232.806, 105.510), (232.806, 189.510),
            (274.806, 63.510), (274.806, 147.510), (316.806, 15.510), (316.806, 105.510), (316.806, 189.510)],
}


def straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for body in re.split(r"\n\s*- ", section)[1:]:
        net = body.split()[0]
        rows = set()
        columns = set()
        pattern = r"(?:ROUTED|NEW) (M8|M9) \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for layer, x1, y1, x2, y2 in re.findall(pattern, body):
            if layer == "M9" and x1 == x2:
                columns.add(int(x1) / units)
            elif layer == "M8" and (y1 == y2 or y2 == "*"):
                rows.add(int(y1) / units)
        found[net] = (sorted(columns), sorted(rows))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    grid = straps(sys.argv[1])
    print("# written by scripts/bump_points.py from the routed DEF's M8 and M9 straps")
    print("[power]")
    for net, sites in SITES.items():
        columns, rows = grid[net]
        points = []
        for site_x, site_y in sites:
            under = [(x, y) for x in columns for y in rows
                     if abs(x - site_x) <= PAD_UM / 2 and abs(y - site_y) <= PAD_UM / 2]
            if not under:
                raise SystemExit("bump_points: no %s crossing under the pad at %.3f, %.3f" % (net, site_x, site_y))
            points.extend(under)
        print("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            print("  " + ", ".join('["M9", %.3f, %.3f]' % point for point in points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()

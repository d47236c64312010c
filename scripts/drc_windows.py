#!/usr/bin/env python3
# scripts/drc_windows.py WINDOWS RUN_DIR... counts the die windows that sign-off's drc runs on one layout covered,
# from the window files that each run left, and gives each run's markers from its report
import json
import os
import sys

import klayout.db as db

windows = int(sys.argv[1])
runs = sys.argv[2:]
if not runs:
    sys.exit("drc_windows: no run folder given")


def layout_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# A window is known by its contents: the count and extent of the shapes on each layer. The same window of the
# same layout gives the same contents in every run, whatever the seed.
def window_key(path):
    layout = layout_of(path)
    top = layout.top_cell()
    key = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if not region.is_empty():
            info = layout.get_info(layer)
            key.append((info.layer, info.datatype, region.count(), str(region.bbox())))
    if not key:
        raise ValueError(f"{path}: no shapes")
    return tuple(sorted(key))


covered = set()
status = 0
for run in runs:
    drc = os.path.join(run, "drc")
    report = json.load(open(os.path.join(run, "report.json")))
    check = report["checks"].get("drc")
    if check is None:
        print(f"{run}: the report has no drc check")
        status = 1
        continue
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    files = sorted(name for name in os.listdir(drc) if name.startswith("window") and name.endswith(".gds"))
    if not files or check["status"] != "pass":
        status = 1
    cells = {window_key(os.path.join(drc, name)) for name in files}
    if len(cells) != len(files):
        print(f"{run}: {len(files)} window files but {len(cells)} different contents")
        status = 1
    new = len(cells - covered)
    covered |= cells
    print(f"{run}: {check['status']}, {len(files)} windows ({new} not covered before), "
          f"markers {figures.get('drc_violations')}, stock markers not judged {figures.get('drc_stock_markers')}")
print(f"distinct windows: {len(covered)} of {windows}")
sys.exit(status)

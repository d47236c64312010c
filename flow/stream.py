# klayout -zz -r flow/stream.py -rd def=DEF -rd gds=OUT -rd platform=DIR -rd lefs="LEF..." -rd cells="GDS..."
# Streams the routed DEF with the kit's cell layouts merged in. Macros without a layout (the fakeram views) stay as
# empty cells and are reported, every other empty cell stops the run.
import re
import sys

import pya

platform = globals()["platform"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# The technology file names its LEF relative to the flow's own folder, so the LEFs are given here by full path.
options.lefdef_config.lef_files = globals()["lefs"].split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts replace the LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in globals()["cells"].split():
    layout.read(path)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() == 0:
        continue
    empty.append(cell.name)
allowed = [name for name in empty if re.match(r"fake(ram|regfile)", name)]
missing = sorted(set(empty) - set(allowed))
print(f"stream: {len(allowed)} macro cells without a layout: {' '.join(sorted(allowed))}")
if missing:
    print(f"stream: cells without a layout: {' '.join(missing)}")
    sys.exit(1)

# Layouts read after the DEF bring extra top cells. Only the design stays a top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(globals()["gds"])
print(f"stream: wrote {globals()['gds']}")

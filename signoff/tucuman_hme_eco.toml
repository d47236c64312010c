include = ["signoff/tucuman_hme.limits.toml", "signoff/tucuman_hme.common.toml", "signoff/tucuman_hme.modes.toml"]
name = "tucuman_hme_eco"
design = "eco/design.json"
patience = 4

[vars]
eco_flow = "build/eco/flow"

[files]
synth = "build/eco/synth/tucuman_hme.v"
def = "$eco_flow/final/tucuman_hme.def"
gds = "$eco_flow/final/tucuman_hme.gds"

# The ECO starts from the frozen routed layout. The fill-byte change adds and replaces cells in the mask and
# resolver stages and routes their nets, and its 56 new flops join the clock tree and scan chain 7, so the
# netlist, placement, wiring and clock tree sinks change. Ports, pins, pin order and outline stay.
[frozen]
start = "build/flow/final/tucuman_hme.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes logic, placement, wiring and clock sinks, and must leave the block's outline and pins as they were"

# standard cells that the ECO added, removed, resized or moved, against the frozen layout's standard cells, at most
# 3% as the requirements allow. Neither side counts fill, decap or tap cells or macros. The frozen layout's count is
# this layout's placed cells less those added plus those removed (101,710, the placed cells of the frozen level's run).
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

# Release 1.1 targets of the block's own, each at least 5% below release 1.0 (the layouts of commit a907c63).
# Standard-cell area: 0.95 x 14,886.2 um2, the ECO level's cell_area_um2 in the release run of that commit
# (runs/signoff.csv).
[[goal]]
figure = "cell_area_um2"
max = 14141.89

# Standard-cell power, the block's total less the macros' on the sign-off workload: 0.95 x 34.744 mW, which is
# power_mw 178.626 less macro_power_mw 143.883 in a sign-off run on the ECO's final layout of commit a907c63
# (--only parasitics,slack,clocks,power,placement).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.006

include = ["signoff/tucuman_hme.limits.toml", "signoff/tucuman_hme.common.toml"]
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

# instances that the ECO added, removed, resized or moved, against the 266,877 instances of the frozen routed
# database (fill and taps included), at most 3% as the requirements allow
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 266877"
max = 0.03

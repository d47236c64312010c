include = ["signoff/tucuman_hme_1g2.limits.toml", "signoff/tucuman_hme.common.toml"]
name = "tucuman_hme_1g2"
design = "grade/design.json"
patience = 4

[files]
synth = "build/grade/synth/tucuman_hme.v"
def = "build/grade/flow/final/tucuman_hme.def"
gds = "build/grade/flow/final/tucuman_hme.gds"

# The grade's period file sets the core period to 833.3 ps ahead of each mode's own constraints.
[[mode]]
name = "func"
sdc = ["constraints/period_1g2.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/period_1g2.sdc", "constraints/shift.sdc"]

# hold of at least +5 ps over both modes and all corners, the project's own target as at release 1.1
[[goal]]
figure = "hold_slack_ns"
min = 0.005

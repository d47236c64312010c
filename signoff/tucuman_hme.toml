include = ["signoff/tucuman_hme.limits.toml", "signoff/tucuman_hme.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/tucuman_hme.v"
def = "build/flow/final/tucuman_hme.def"
gds = "build/flow/final/tucuman_hme.gds"


# Release 1.1 targets of the block's own, each at least 5% below release 1.0 (the layouts of commit a907c63).
# Standard-cell area: 0.95 x 14,747.1 um2, the frozen level's cell_area_um2 in the release run of that commit
# (runs/signoff.csv).
[[goal]]
figure = "cell_area_um2"
max = 14009.745

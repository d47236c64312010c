include = ["signoff/tucuman_hme.limits.toml", "signoff/tucuman_hme.common.toml", "signoff/tucuman_hme.modes.toml"]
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

# Standard-cell power, the block's total less the macros' on the sign-off workload: 0.95 x 34.442 mW, which is
# power_mw 178.325 less macro_power_mw 143.883 in a sign-off run on the frozen final layout of commit a907c63
# (--only parasitics,slack,clocks,power,placement).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 32.720

include = ["signoff/tucuman_hme.limits.toml", "signoff/tucuman_hme.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/tucuman_hme.v"
def = "build/flow/final/tucuman_hme.def"
gds = "build/flow/final/tucuman_hme.gds"


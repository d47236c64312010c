include = "signoff/tucuman_hme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/tucuman_hme.v"
def = "build/flow/final/tucuman_hme.def"
gds = "build/flow/final/tucuman_hme.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan ports are declared in the RTL with outputs tied low; the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

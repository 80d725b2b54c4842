# Sign-off of the flat block: the locked limits plus what follows the implementation
include = "signoff/kokopo_pdcch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kokopo_pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokopo_pdcch_shift.sdc"]

# the kit's model ORs writes and its 128x64 model is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Giau-PACD sign-off configuration

include = "signoff/giau_pacd.limits.toml"
design = "design.json"
patience = 2

# The build folder; a run on a saved copy of a layout passes -D layout=FOLDER
[vars]
layout = "build/giau_pacd"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/giau_pacd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giau_pacd_shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

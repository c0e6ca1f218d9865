include = "signoff/rrc_slice.limits.toml"
design = "designs/rrc_slice.json"

[files]
synth = "build/rrc_slice/synth.v"
def = "build/rrc_slice/final.def"
gds = "build/rrc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

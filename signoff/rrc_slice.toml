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

# slice port budgets: every port is registered inside, and 60% of the period belongs to the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5334]
output_ns = [0.0, 0.5334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

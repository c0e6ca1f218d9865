include = "signoff/rrc_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/rrc_top/synth.v"
def = "build/rrc_top/final.def"
gds = "build/rrc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "rrc_slice"
lef = "build/rrc_slice/rrc_slice.lef"
gds = "build/rrc_slice/final.gds"
lib = { slow = "build/rrc_slice/rrc_slice_slow.lib", typical = "build/rrc_slice/rrc_slice_typical.lib", fast = "build/rrc_slice/rrc_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset input is asynchronous to the block and enters a two-stage synchronizer in its own clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port drivers and loads, and the scan ports' budgets; the locked entries hold the functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

include = "signoff/rrc_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

# The build folder and the slice's hand-off can be moved for a trial run with
# -D build=FOLDER and -D slice=FOLDER.
[vars]
build = "build"
slice = "build/rrc_slice"
slice_signoff = "build/signoff/rrc_slice"

[files]
synth = "$build/rrc_top/synth.v"
def = "$build/rrc_top/final.def"
gds = "$build/rrc_top/final.gds"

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
lef = "$slice/rrc_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/rrc_slice_slow.lib", typical = "$slice/rrc_slice_typical.lib", fast = "$slice/rrc_slice_fast.lib" }
report = "$slice_signoff/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset input is asynchronous to the block and enters a two-stage synchronizer in its own clock domain"

[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[0]", "axi_wstrb[1]",
  "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "the register file ignores address bits 1 and 0 and the write strobes, and no register is wider than 14 bits, as the interface specification states"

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

# IR drop
# The block is fed from a bump array on M9. Each net has a bump every 43.2 um in
# x and y, on every other strap of its own, VSS between the VDD bumps in both
# directions. A bump is a 16 um pad, fed at four points along the strap under
# it. The slices draw their own run's power.
[power]
sources.VDD = [
  ["M9", 5.716, 15.6], ["M9", 5.716, 19.6], ["M9", 5.716, 23.6], ["M9", 5.716, 27.6], ["M9", 48.916, 15.6], ["M9", 48.916, 19.6], ["M9", 48.916, 23.6], ["M9", 48.916, 27.6], ["M9", 92.116, 15.6], ["M9", 92.116, 19.6], ["M9", 92.116, 23.6], ["M9", 92.116, 27.6], ["M9", 135.316, 15.6], ["M9", 135.316, 19.6], ["M9", 135.316, 23.6], ["M9", 135.316, 27.6], ["M9", 178.516, 15.6], ["M9", 178.516, 19.6], ["M9", 178.516, 23.6], ["M9", 178.516, 27.6], ["M9", 221.716, 15.6], ["M9", 221.716, 19.6], ["M9", 221.716, 23.6], ["M9", 221.716, 27.6],
  ["M9", 5.716, 58.8], ["M9", 5.716, 62.8], ["M9", 5.716, 66.8], ["M9", 5.716, 70.8], ["M9", 48.916, 58.8], ["M9", 48.916, 62.8], ["M9", 48.916, 66.8], ["M9", 48.916, 70.8], ["M9", 92.116, 58.8], ["M9", 92.116, 62.8], ["M9", 92.116, 66.8], ["M9", 92.116, 70.8], ["M9", 135.316, 58.8], ["M9", 135.316, 62.8], ["M9", 135.316, 66.8], ["M9", 135.316, 70.8], ["M9", 178.516, 58.8], ["M9", 178.516, 62.8], ["M9", 178.516, 66.8], ["M9", 178.516, 70.8], ["M9", 221.716, 58.8], ["M9", 221.716, 62.8], ["M9", 221.716, 66.8], ["M9", 221.716, 70.8],
  ["M9", 5.716, 102.0], ["M9", 5.716, 106.0], ["M9", 5.716, 110.0], ["M9", 5.716, 114.0], ["M9", 48.916, 102.0], ["M9", 48.916, 106.0], ["M9", 48.916, 110.0], ["M9", 48.916, 114.0], ["M9", 92.116, 102.0], ["M9", 92.116, 106.0], ["M9", 92.116, 110.0], ["M9", 92.116, 114.0], ["M9", 135.316, 102.0], ["M9", 135.316, 106.0], ["M9", 135.316, 110.0], ["M9", 135.316, 114.0], ["M9", 178.516, 102.0], ["M9", 178.516, 106.0], ["M9", 178.516, 110.0], ["M9", 178.516, 114.0], ["M9", 221.716, 102.0], ["M9", 221.716, 106.0], ["M9", 221.716, 110.0], ["M9", 221.716, 114.0],
  ["M9", 5.716, 145.2], ["M9", 5.716, 149.2], ["M9", 5.716, 153.2], ["M9", 5.716, 157.2], ["M9", 48.916, 145.2], ["M9", 48.916, 149.2], ["M9", 48.916, 153.2], ["M9", 48.916, 157.2], ["M9", 92.116, 145.2], ["M9", 92.116, 149.2], ["M9", 92.116, 153.2], ["M9", 92.116, 157.2], ["M9", 135.316, 145.2], ["M9", 135.316, 149.2], ["M9", 135.316, 153.2], ["M9", 135.316, 157.2], ["M9", 178.516, 145.2], ["M9", 178.516, 149.2], ["M9", 178.516, 153.2], ["M9", 178.516, 157.2], ["M9", 221.716, 145.2], ["M9", 221.716, 149.2], ["M9", 221.716, 153.2], ["M9", 221.716, 157.2],
  ["M9", 5.716, 188.4], ["M9", 5.716, 192.4], ["M9", 5.716, 196.4], ["M9", 5.716, 200.4], ["M9", 48.916, 188.4], ["M9", 48.916, 192.4], ["M9", 48.916, 196.4], ["M9", 48.916, 200.4], ["M9", 92.116, 188.4], ["M9", 92.116, 192.4], ["M9", 92.116, 196.4], ["M9", 92.116, 200.4], ["M9", 135.316, 188.4], ["M9", 135.316, 192.4], ["M9", 135.316, 196.4], ["M9", 135.316, 200.4], ["M9", 178.516, 188.4], ["M9", 178.516, 192.4], ["M9", 178.516, 196.4], ["M9", 178.516, 200.4], ["M9", 221.716, 188.4], ["M9", 221.716, 192.4], ["M9", 221.716, 196.4], ["M9", 221.716, 200.4],
  ["M9", 5.716, 231.6], ["M9", 5.716, 235.6], ["M9", 5.716, 239.6], ["M9", 5.716, 243.6], ["M9", 48.916, 231.6], ["M9", 48.916, 235.6], ["M9", 48.916, 239.6], ["M9", 48.916, 243.6], ["M9", 92.116, 231.6], ["M9", 92.116, 235.6], ["M9", 92.116, 239.6], ["M9", 92.116, 243.6], ["M9", 135.316, 231.6], ["M9", 135.316, 235.6], ["M9", 135.316, 239.6], ["M9", 135.316, 243.6], ["M9", 178.516, 231.6], ["M9", 178.516, 235.6], ["M9", 178.516, 239.6], ["M9", 178.516, 243.6], ["M9", 221.716, 231.6], ["M9", 221.716, 235.6], ["M9", 221.716, 239.6], ["M9", 221.716, 243.6],
  ["M9", 5.716, 274.8], ["M9", 5.716, 278.8], ["M9", 5.716, 282.8], ["M9", 5.716, 286.8], ["M9", 48.916, 274.8], ["M9", 48.916, 278.8], ["M9", 48.916, 282.8], ["M9", 48.916, 286.8], ["M9", 92.116, 274.8], ["M9", 92.116, 278.8], ["M9", 92.116, 282.8], ["M9", 92.116, 286.8], ["M9", 135.316, 274.8], ["M9", 135.316, 278.8], ["M9", 135.316, 282.8], ["M9", 135.316, 286.8], ["M9", 178.516, 274.8], ["M9", 178.516, 278.8], ["M9", 178.516, 282.8], ["M9", 178.516, 286.8], ["M9", 221.716, 274.8], ["M9", 221.716, 278.8], ["M9", 221.716, 282.8], ["M9", 221.716, 286.8],
  ["M9", 5.716, 318.0], ["M9", 5.716, 322.0], ["M9", 5.716, 326.0], ["M9", 5.716, 330.0], ["M9", 48.916, 318.0], ["M9", 48.916, 322.0], ["M9", 48.916, 326.0], ["M9", 48.916, 330.0], ["M9", 92.116, 318.0], ["M9", 92.116, 322.0], ["M9", 92.116, 326.0], ["M9", 92.116, 330.0], ["M9", 135.316, 318.0], ["M9", 135.316, 322.0], ["M9", 135.316, 326.0], ["M9", 135.316, 330.0], ["M9", 178.516, 318.0], ["M9", 178.516, 322.0], ["M9", 178.516, 326.0], ["M9", 178.516, 330.0], ["M9", 221.716, 318.0], ["M9", 221.716, 322.0], ["M9", 221.716, 326.0], ["M9", 221.716, 330.0],
  ["M9", 5.716, 361.2], ["M9", 5.716, 365.2], ["M9", 5.716, 369.2], ["M9", 5.716, 373.2], ["M9", 48.916, 361.2], ["M9", 48.916, 365.2], ["M9", 48.916, 369.2], ["M9", 48.916, 373.2], ["M9", 92.116, 361.2], ["M9", 92.116, 365.2], ["M9", 92.116, 369.2], ["M9", 92.116, 373.2], ["M9", 135.316, 361.2], ["M9", 135.316, 365.2], ["M9", 135.316, 369.2], ["M9", 135.316, 373.2], ["M9", 178.516, 361.2], ["M9", 178.516, 365.2], ["M9", 178.516, 369.2], ["M9", 178.516, 373.2], ["M9", 221.716, 361.2], ["M9", 221.716, 365.2], ["M9", 221.716, 369.2], ["M9", 221.716, 373.2],
]
sources.VSS = [
  ["M9", 30.516, 37.2], ["M9", 30.516, 41.2], ["M9", 30.516, 45.2], ["M9", 30.516, 49.2], ["M9", 73.716, 37.2], ["M9", 73.716, 41.2], ["M9", 73.716, 45.2], ["M9", 73.716, 49.2], ["M9", 116.916, 37.2], ["M9", 116.916, 41.2], ["M9", 116.916, 45.2], ["M9", 116.916, 49.2], ["M9", 160.116, 37.2], ["M9", 160.116, 41.2], ["M9", 160.116, 45.2], ["M9", 160.116, 49.2], ["M9", 203.316, 37.2], ["M9", 203.316, 41.2], ["M9", 203.316, 45.2], ["M9", 203.316, 49.2],
  ["M9", 30.516, 80.4], ["M9", 30.516, 84.4], ["M9", 30.516, 88.4], ["M9", 30.516, 92.4], ["M9", 73.716, 80.4], ["M9", 73.716, 84.4], ["M9", 73.716, 88.4], ["M9", 73.716, 92.4], ["M9", 116.916, 80.4], ["M9", 116.916, 84.4], ["M9", 116.916, 88.4], ["M9", 116.916, 92.4], ["M9", 160.116, 80.4], ["M9", 160.116, 84.4], ["M9", 160.116, 88.4], ["M9", 160.116, 92.4], ["M9", 203.316, 80.4], ["M9", 203.316, 84.4], ["M9", 203.316, 88.4], ["M9", 203.316, 92.4],
  ["M9", 30.516, 123.6], ["M9", 30.516, 127.6], ["M9", 30.516, 131.6], ["M9", 30.516, 135.6], ["M9", 73.716, 123.6], ["M9", 73.716, 127.6], ["M9", 73.716, 131.6], ["M9", 73.716, 135.6], ["M9", 116.916, 123.6], ["M9", 116.916, 127.6], ["M9", 116.916, 131.6], ["M9", 116.916, 135.6], ["M9", 160.116, 123.6], ["M9", 160.116, 127.6], ["M9", 160.116, 131.6], ["M9", 160.116, 135.6], ["M9", 203.316, 123.6], ["M9", 203.316, 127.6], ["M9", 203.316, 131.6], ["M9", 203.316, 135.6],
  ["M9", 30.516, 166.8], ["M9", 30.516, 170.8], ["M9", 30.516, 174.8], ["M9", 30.516, 178.8], ["M9", 73.716, 166.8], ["M9", 73.716, 170.8], ["M9", 73.716, 174.8], ["M9", 73.716, 178.8], ["M9", 116.916, 166.8], ["M9", 116.916, 170.8], ["M9", 116.916, 174.8], ["M9", 116.916, 178.8], ["M9", 160.116, 166.8], ["M9", 160.116, 170.8], ["M9", 160.116, 174.8], ["M9", 160.116, 178.8], ["M9", 203.316, 166.8], ["M9", 203.316, 170.8], ["M9", 203.316, 174.8], ["M9", 203.316, 178.8],
  ["M9", 30.516, 210.0], ["M9", 30.516, 214.0], ["M9", 30.516, 218.0], ["M9", 30.516, 222.0], ["M9", 73.716, 210.0], ["M9", 73.716, 214.0], ["M9", 73.716, 218.0], ["M9", 73.716, 222.0], ["M9", 116.916, 210.0], ["M9", 116.916, 214.0], ["M9", 116.916, 218.0], ["M9", 116.916, 222.0], ["M9", 160.116, 210.0], ["M9", 160.116, 214.0], ["M9", 160.116, 218.0], ["M9", 160.116, 222.0], ["M9", 203.316, 210.0], ["M9", 203.316, 214.0], ["M9", 203.316, 218.0], ["M9", 203.316, 222.0],
  ["M9", 30.516, 253.2], ["M9", 30.516, 257.2], ["M9", 30.516, 261.2], ["M9", 30.516, 265.2], ["M9", 73.716, 253.2], ["M9", 73.716, 257.2], ["M9", 73.716, 261.2], ["M9", 73.716, 265.2], ["M9", 116.916, 253.2], ["M9", 116.916, 257.2], ["M9", 116.916, 261.2], ["M9", 116.916, 265.2], ["M9", 160.116, 253.2], ["M9", 160.116, 257.2], ["M9", 160.116, 261.2], ["M9", 160.116, 265.2], ["M9", 203.316, 253.2], ["M9", 203.316, 257.2], ["M9", 203.316, 261.2], ["M9", 203.316, 265.2],
  ["M9", 30.516, 296.4], ["M9", 30.516, 300.4], ["M9", 30.516, 304.4], ["M9", 30.516, 308.4], ["M9", 73.716, 296.4], ["M9", 73.716, 300.4], ["M9", 73.716, 304.4], ["M9", 73.716, 308.4], ["M9", 116.916, 296.4], ["M9", 116.916, 300.4], ["M9", 116.916, 304.4], ["M9", 116.916, 308.4], ["M9", 160.116, 296.4], ["M9", 160.116, 300.4], ["M9", 160.116, 304.4], ["M9", 160.116, 308.4], ["M9", 203.316, 296.4], ["M9", 203.316, 300.4], ["M9", 203.316, 304.4], ["M9", 203.316, 308.4],
  ["M9", 30.516, 339.6], ["M9", 30.516, 343.6], ["M9", 30.516, 347.6], ["M9", 30.516, 351.6], ["M9", 73.716, 339.6], ["M9", 73.716, 343.6], ["M9", 73.716, 347.6], ["M9", 73.716, 351.6], ["M9", 116.916, 339.6], ["M9", 116.916, 343.6], ["M9", 116.916, 347.6], ["M9", 116.916, 351.6], ["M9", 160.116, 339.6], ["M9", 160.116, 343.6], ["M9", 160.116, 347.6], ["M9", 160.116, 351.6], ["M9", 203.316, 339.6], ["M9", 203.316, 343.6], ["M9", 203.316, 347.6], ["M9", 203.316, 351.6],
]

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
# directions. The array starts on the first VDD strap, half a pitch above the
# die's lower edge. A bump is a 16 um pad, fed at four points along the strap
# under it (make power-sources-top). The slices draw their own run's power.
[power]
# written by signoff/bumps.py from the routed top, bump pitch 43.2 um, pad 16 um, 4 feeds a bump
sources.VDD = [
  ["M9", 5.716, 15.600], ["M9", 5.716, 19.600], ["M9", 5.716, 23.600], ["M9", 5.716, 27.600], ["M9", 48.916, 15.600], ["M9", 48.916, 19.600], ["M9", 48.916, 23.600], ["M9", 48.916, 27.600], ["M9", 92.116, 15.600], ["M9", 92.116, 19.600], ["M9", 92.116, 23.600], ["M9", 92.116, 27.600], ["M9", 135.316, 15.600], ["M9", 135.316, 19.600], ["M9", 135.316, 23.600], ["M9", 135.316, 27.600], ["M9", 178.516, 15.600], ["M9", 178.516, 19.600], ["M9", 178.516, 23.600], ["M9", 178.516, 27.600], ["M9", 221.716, 15.600], ["M9", 221.716, 19.600], ["M9", 221.716, 23.600], ["M9", 221.716, 27.600],
  ["M9", 5.716, 58.800], ["M9", 5.716, 62.800], ["M9", 5.716, 66.800], ["M9", 5.716, 70.800], ["M9", 48.916, 58.800], ["M9", 48.916, 62.800], ["M9", 48.916, 66.800], ["M9", 48.916, 70.800], ["M9", 92.116, 58.800], ["M9", 92.116, 62.800], ["M9", 92.116, 66.800], ["M9", 92.116, 70.800], ["M9", 135.316, 58.800], ["M9", 135.316, 62.800], ["M9", 135.316, 66.800], ["M9", 135.316, 70.800], ["M9", 178.516, 58.800], ["M9", 178.516, 62.800], ["M9", 178.516, 66.800], ["M9", 178.516, 70.800], ["M9", 221.716, 58.800], ["M9", 221.716, 62.800], ["M9", 221.716, 66.800], ["M9", 221.716, 70.800],
  ["M9", 5.716, 102.000], ["M9", 5.716, 106.000], ["M9", 5.716, 110.000], ["M9", 5.716, 114.000], ["M9", 48.916, 102.000], ["M9", 48.916, 106.000], ["M9", 48.916, 110.000], ["M9", 48.916, 114.000], ["M9", 92.116, 102.000], ["M9", 92.116, 106.000], ["M9", 92.116, 110.000], ["M9", 92.116, 114.000], ["M9", 135.316, 102.000], ["M9", 135.316, 106.000], ["M9", 135.316, 110.000], ["M9", 135.316, 114.000], ["M9", 178.516, 102.000], ["M9", 178.516, 106.000], ["M9", 178.516, 110.000], ["M9", 178.516, 114.000], ["M9", 221.716, 102.000], ["M9", 221.716, 106.000], ["M9", 221.716, 110.000], ["M9", 221.716, 114.000],
  ["M9", 5.716, 145.200], ["M9", 5.716, 149.200], ["M9", 5.716, 153.200], ["M9", 5.716, 157.200], ["M9", 48.916, 145.200], ["M9", 48.916, 149.200], ["M9", 48.916, 153.200], ["M9", 48.916, 157.200], ["M9", 92.116, 145.200], ["M9", 92.116, 149.200], ["M9", 92.116, 153.200], ["M9", 92.116, 157.200], ["M9", 135.316, 145.200], ["M9", 135.316, 149.200], ["M9", 135.316, 153.200], ["M9", 135.316, 157.200], ["M9", 178.516, 145.200], ["M9", 178.516, 149.200], ["M9", 178.516, 153.200], ["M9", 178.516, 157.200], ["M9", 221.716, 145.200], ["M9", 221.716, 149.200], ["M9", 221.716, 153.200], ["M9", 221.716, 157.200],
  ["M9", 5.716, 188.400], ["M9", 5.716, 192.400], ["M9", 5.716, 196.400], ["M9", 5.716, 200.400], ["M9", 48.916, 188.400], ["M9", 48.916, 192.400], ["M9", 48.916, 196.400], ["M9", 48.916, 200.400], ["M9", 92.116, 188.400], ["M9", 92.116, 192.400], ["M9", 92.116, 196.400], ["M9", 92.116, 200.400], ["M9", 135.316, 188.400], ["M9", 135.316, 192.400], ["M9", 135.316, 196.400], ["M9", 135.316, 200.400], ["M9", 178.516, 188.400], ["M9", 178.516, 192.400], ["M9", 178.516, 196.400], ["M9", 178.516, 200.400], ["M9", 221.716, 188.400], ["M9", 221.716, 192.400], ["M9", 221.716, 196.400], ["M9", 221.716, 200.400],
  ["M9", 5.716, 231.600], ["M9", 5.716, 235.600], ["M9", 5.716, 239.600], ["M9", 5.716, 243.600], ["M9", 48.916, 231.600], ["M9", 48.916, 235.600], ["M9", 48.916, 239.600], ["M9", 48.916, 243.600], ["M9", 92.116, 231.600], ["M9", 92.116, 235.600], ["M9", 92.116, 239.600], ["M9", 92.116, 243.600], ["M9", 135.316, 231.600], ["M9", 135.316, 235.600], ["M9", 135.316, 239.600], ["M9", 135.316, 243.600], ["M9", 178.516, 231.600], ["M9", 178.516, 235.600], ["M9", 178.516, 239.600], ["M9", 178.516, 243.600], ["M9", 221.716, 231.600], ["M9", 221.716, 235.600], ["M9", 221.716, 239.600], ["M9", 221.716, 243.600],
  ["M9", 5.716, 274.800], ["M9", 5.716, 278.800], ["M9", 5.716, 282.800], ["M9", 5.716, 286.800], ["M9", 48.916, 274.800], ["M9", 48.916, 278.800], ["M9", 48.916, 282.800], ["M9", 48.916, 286.800], ["M9", 92.116, 274.800], ["M9", 92.116, 278.800], ["M9", 92.116, 282.800], ["M9", 92.116, 286.800], ["M9", 135.316, 274.800], ["M9", 135.316, 278.800], ["M9", 135.316, 282.800], ["M9", 135.316, 286.800], ["M9", 178.516, 274.800], ["M9", 178.516, 278.800], ["M9", 178.516, 282.800], ["M9", 178.516, 286.800], ["M9", 221.716, 274.800], ["M9", 221.716, 278.800], ["M9", 221.716, 282.800], ["M9", 221.716, 286.800],
  ["M9", 5.716, 318.000], ["M9", 5.716, 322.000], ["M9", 5.716, 326.000], ["M9", 5.716, 330.000], ["M9", 48.916, 318.000], ["M9", 48.916, 322.000], ["M9", 48.916, 326.000], ["M9", 48.916, 330.000], ["M9", 92.116, 318.000], ["M9", 92.116, 322.000], ["M9", 92.116, 326.000], ["M9", 92.116, 330.000], ["M9", 135.316, 318.000], ["M9", 135.316, 322.000], ["M9", 135.316, 326.000], ["M9", 135.316, 330.000], ["M9", 178.516, 318.000], ["M9", 178.516, 322.000], ["M9", 178.516, 326.000], ["M9", 178.516, 330.000], ["M9", 221.716, 318.000], ["M9", 221.716, 322.000], ["M9", 221.716, 326.000], ["M9", 221.716, 330.000],
  ["M9", 5.716, 361.200], ["M9", 5.716, 365.200], ["M9", 5.716, 369.200], ["M9", 5.716, 373.200], ["M9", 48.916, 361.200], ["M9", 48.916, 365.200], ["M9", 48.916, 369.200], ["M9", 48.916, 373.200], ["M9", 92.116, 361.200], ["M9", 92.116, 365.200], ["M9", 92.116, 369.200], ["M9", 92.116, 373.200], ["M9", 135.316, 361.200], ["M9", 135.316, 365.200], ["M9", 135.316, 369.200], ["M9", 135.316, 373.200], ["M9", 178.516, 361.200], ["M9", 178.516, 365.200], ["M9", 178.516, 369.200], ["M9", 178.516, 373.200], ["M9", 221.716, 361.200], ["M9", 221.716, 365.200], ["M9", 221.716, 369.200], ["M9", 221.716, 373.200],
]
sources.VSS = [
  ["M9", 30.516, 37.200], ["M9", 30.516, 41.200], ["M9", 30.516, 45.200], ["M9", 30.516, 49.200], ["M9", 73.716, 37.200], ["M9", 73.716, 41.200], ["M9", 73.716, 45.200], ["M9", 73.716, 49.200], ["M9", 116.916, 37.200], ["M9", 116.916, 41.200], ["M9", 116.916, 45.200], ["M9", 116.916, 49.200], ["M9", 160.116, 37.200], ["M9", 160.116, 41.200], ["M9", 160.116, 45.200], ["M9", 160.116, 49.200], ["M9", 203.316, 37.200], ["M9", 203.316, 41.200], ["M9", 203.316, 45.200], ["M9", 203.316, 49.200],
  ["M9", 30.516, 80.400], ["M9", 30.516, 84.400], ["M9", 30.516, 88.400], ["M9", 30.516, 92.400], ["M9", 73.716, 80.400], ["M9", 73.716, 84.400], ["M9", 73.716, 88.400], ["M9", 73.716, 92.400], ["M9", 116.916, 80.400], ["M9", 116.916, 84.400], ["M9", 116.916, 88.400], ["M9", 116.916, 92.400], ["M9", 160.116, 80.400], ["M9", 160.116, 84.400], ["M9", 160.116, 88.400], ["M9", 160.116, 92.400], ["M9", 203.316, 80.400], ["M9", 203.316, 84.400], ["M9", 203.316, 88.400], ["M9", 203.316, 92.400],
  ["M9", 30.516, 123.600], ["M9", 30.516, 127.600], ["M9", 30.516, 131.600], ["M9", 30.516, 135.600], ["M9", 73.716, 123.600], ["M9", 73.716, 127.600], ["M9", 73.716, 131.600], ["M9", 73.716, 135.600], ["M9", 116.916, 123.600], ["M9", 116.916, 127.600], ["M9", 116.916, 131.600], ["M9", 116.916, 135.600], ["M9", 160.116, 123.600], ["M9", 160.116, 127.600], ["M9", 160.116, 131.600], ["M9", 160.116, 135.600], ["M9", 203.316, 123.600], ["M9", 203.316, 127.600], ["M9", 203.316, 131.600], ["M9", 203.316, 135.600],
  ["M9", 30.516, 166.800], ["M9", 30.516, 170.800], ["M9", 30.516, 174.800], ["M9", 30.516, 178.800], ["M9", 73.716, 166.800], ["M9", 73.716, 170.800], ["M9", 73.716, 174.800], ["M9", 73.716, 178.800], ["M9", 116.916, 166.800], ["M9", 116.916, 170.800], ["M9", 116.916, 174.800], ["M9", 116.916, 178.800], ["M9", 160.116, 166.800], ["M9", 160.116, 170.800], ["M9", 160.116, 174.800], ["M9", 160.116, 178.800], ["M9", 203.316, 166.800], ["M9", 203.316, 170.800], ["M9", 203.316, 174.800], ["M9", 203.316, 178.800],
  ["M9", 30.516, 210.000], ["M9", 30.516, 214.000], ["M9", 30.516, 218.000], ["M9", 30.516, 222.000], ["M9", 73.716, 210.000], ["M9", 73.716, 214.000], ["M9", 73.716, 218.000], ["M9", 73.716, 222.000], ["M9", 116.916, 210.000], ["M9", 116.916, 214.000], ["M9", 116.916, 218.000], ["M9", 116.916, 222.000], ["M9", 160.116, 210.000], ["M9", 160.116, 214.000], ["M9", 160.116, 218.000], ["M9", 160.116, 222.000], ["M9", 203.316, 210.000], ["M9", 203.316, 214.000], ["M9", 203.316, 218.000], ["M9", 203.316, 222.000],
  ["M9", 30.516, 253.200], ["M9", 30.516, 257.200], ["M9", 30.516, 261.200], ["M9", 30.516, 265.200], ["M9", 73.716, 253.200], ["M9", 73.716, 257.200], ["M9", 73.716, 261.200], ["M9", 73.716, 265.200], ["M9", 116.916, 253.200], ["M9", 116.916, 257.200], ["M9", 116.916, 261.200], ["M9", 116.916, 265.200], ["M9", 160.116, 253.200], ["M9", 160.116, 257.200], ["M9", 160.116, 261.200], ["M9", 160.116, 265.200], ["M9", 203.316, 253.200], ["M9", 203.316, 257.200], ["M9", 203.316, 261.200], ["M9", 203.316, 265.200],
  ["M9", 30.516, 296.400], ["M9", 30.516, 300.400], ["M9", 30.516, 304.400], ["M9", 30.516, 308.400], ["M9", 73.716, 296.400], ["M9", 73.716, 300.400], ["M9", 73.716, 304.400], ["M9", 73.716, 308.400], ["M9", 116.916, 296.400], ["M9", 116.916, 300.400], ["M9", 116.916, 304.400], ["M9", 116.916, 308.400], ["M9", 160.116, 296.400], ["M9", 160.116, 300.400], ["M9", 160.116, 304.400], ["M9", 160.116, 308.400], ["M9", 203.316, 296.400], ["M9", 203.316, 300.400], ["M9", 203.316, 304.400], ["M9", 203.316, 308.400],
  ["M9", 30.516, 339.600], ["M9", 30.516, 343.600], ["M9", 30.516, 347.600], ["M9", 30.516, 351.600], ["M9", 73.716, 339.600], ["M9", 73.716, 343.600], ["M9", 73.716, 347.600], ["M9", 73.716, 351.600], ["M9", 116.916, 339.600], ["M9", 116.916, 343.600], ["M9", 116.916, 347.600], ["M9", 116.916, 351.600], ["M9", 160.116, 339.600], ["M9", 160.116, 343.600], ["M9", 160.116, 347.600], ["M9", 160.116, 351.600], ["M9", 203.316, 339.600], ["M9", 203.316, 343.600], ["M9", 203.316, 347.600], ["M9", 203.316, 351.600],
]

include = "signoff/rrc_slice.limits.toml"
design = "designs/rrc_slice.json"

# The build folder can be moved for a trial run with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/rrc_slice/synth.v"
def = "$build/rrc_slice/final.def"
gds = "$build/rrc_slice/final.gds"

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

# IR drop
# The top's M7 straps (10.8 um pitch, 0.544 um wide, VDD then VSS 1.024 um
# apart) cross every M6 supply strap of the slice. The slice is fed only where
# they cross, as placed in R0 at the left edge of the top's core.
[power]
sources.VDD = [
  ["M6", 2.272, 10.512], ["M6", 13.072, 10.512], ["M6", 23.872, 10.512], ["M6", 34.672, 10.512], ["M6", 45.472, 10.512], ["M6", 56.272, 10.512], ["M6", 67.072, 10.512], ["M6", 77.872, 10.512], ["M6", 88.672, 10.512], ["M6", 99.472, 10.512],
  ["M6", 2.272, 27.792], ["M6", 13.072, 27.792], ["M6", 23.872, 27.792], ["M6", 34.672, 27.792], ["M6", 45.472, 27.792], ["M6", 56.272, 27.792], ["M6", 67.072, 27.792], ["M6", 77.872, 27.792], ["M6", 88.672, 27.792], ["M6", 99.472, 27.792],
  ["M6", 2.272, 45.072], ["M6", 13.072, 45.072], ["M6", 23.872, 45.072], ["M6", 34.672, 45.072], ["M6", 45.472, 45.072], ["M6", 56.272, 45.072], ["M6", 67.072, 45.072], ["M6", 77.872, 45.072], ["M6", 88.672, 45.072], ["M6", 99.472, 45.072],
  ["M6", 2.272, 62.352], ["M6", 13.072, 62.352], ["M6", 23.872, 62.352], ["M6", 34.672, 62.352], ["M6", 45.472, 62.352], ["M6", 56.272, 62.352], ["M6", 67.072, 62.352], ["M6", 77.872, 62.352], ["M6", 88.672, 62.352], ["M6", 99.472, 62.352],
  ["M6", 2.272, 79.632], ["M6", 13.072, 79.632], ["M6", 23.872, 79.632], ["M6", 34.672, 79.632], ["M6", 45.472, 79.632], ["M6", 56.272, 79.632], ["M6", 67.072, 79.632], ["M6", 77.872, 79.632], ["M6", 88.672, 79.632], ["M6", 99.472, 79.632],
  ["M6", 2.272, 96.912], ["M6", 13.072, 96.912], ["M6", 23.872, 96.912], ["M6", 34.672, 96.912], ["M6", 45.472, 96.912], ["M6", 56.272, 96.912], ["M6", 67.072, 96.912], ["M6", 77.872, 96.912], ["M6", 88.672, 96.912], ["M6", 99.472, 96.912],
  ["M6", 2.272, 114.192], ["M6", 13.072, 114.192], ["M6", 23.872, 114.192], ["M6", 34.672, 114.192], ["M6", 45.472, 114.192], ["M6", 56.272, 114.192], ["M6", 67.072, 114.192], ["M6", 77.872, 114.192], ["M6", 88.672, 114.192], ["M6", 99.472, 114.192],
  ["M6", 2.272, 131.472], ["M6", 13.072, 131.472], ["M6", 23.872, 131.472], ["M6", 34.672, 131.472], ["M6", 45.472, 131.472], ["M6", 56.272, 131.472], ["M6", 67.072, 131.472], ["M6", 77.872, 131.472], ["M6", 88.672, 131.472], ["M6", 99.472, 131.472],
  ["M6", 2.272, 148.752], ["M6", 13.072, 148.752], ["M6", 23.872, 148.752], ["M6", 34.672, 148.752], ["M6", 45.472, 148.752], ["M6", 56.272, 148.752], ["M6", 67.072, 148.752], ["M6", 77.872, 148.752], ["M6", 88.672, 148.752], ["M6", 99.472, 148.752],
  ["M6", 2.272, 166.032], ["M6", 13.072, 166.032], ["M6", 23.872, 166.032], ["M6", 34.672, 166.032], ["M6", 45.472, 166.032], ["M6", 56.272, 166.032], ["M6", 67.072, 166.032], ["M6", 77.872, 166.032], ["M6", 88.672, 166.032], ["M6", 99.472, 166.032],
]
sources.VSS = [
  ["M6", 3.296, 14.352], ["M6", 14.096, 14.352], ["M6", 24.896, 14.352], ["M6", 35.696, 14.352], ["M6", 46.496, 14.352], ["M6", 57.296, 14.352], ["M6", 68.096, 14.352], ["M6", 78.896, 14.352], ["M6", 89.696, 14.352], ["M6", 100.496, 14.352],
  ["M6", 3.296, 31.632], ["M6", 14.096, 31.632], ["M6", 24.896, 31.632], ["M6", 35.696, 31.632], ["M6", 46.496, 31.632], ["M6", 57.296, 31.632], ["M6", 68.096, 31.632], ["M6", 78.896, 31.632], ["M6", 89.696, 31.632], ["M6", 100.496, 31.632],
  ["M6", 3.296, 48.912], ["M6", 14.096, 48.912], ["M6", 24.896, 48.912], ["M6", 35.696, 48.912], ["M6", 46.496, 48.912], ["M6", 57.296, 48.912], ["M6", 68.096, 48.912], ["M6", 78.896, 48.912], ["M6", 89.696, 48.912], ["M6", 100.496, 48.912],
  ["M6", 3.296, 66.192], ["M6", 14.096, 66.192], ["M6", 24.896, 66.192], ["M6", 35.696, 66.192], ["M6", 46.496, 66.192], ["M6", 57.296, 66.192], ["M6", 68.096, 66.192], ["M6", 78.896, 66.192], ["M6", 89.696, 66.192], ["M6", 100.496, 66.192],
  ["M6", 3.296, 83.472], ["M6", 14.096, 83.472], ["M6", 24.896, 83.472], ["M6", 35.696, 83.472], ["M6", 46.496, 83.472], ["M6", 57.296, 83.472], ["M6", 68.096, 83.472], ["M6", 78.896, 83.472], ["M6", 89.696, 83.472], ["M6", 100.496, 83.472],
  ["M6", 3.296, 100.752], ["M6", 14.096, 100.752], ["M6", 24.896, 100.752], ["M6", 35.696, 100.752], ["M6", 46.496, 100.752], ["M6", 57.296, 100.752], ["M6", 68.096, 100.752], ["M6", 78.896, 100.752], ["M6", 89.696, 100.752], ["M6", 100.496, 100.752],
  ["M6", 3.296, 118.032], ["M6", 14.096, 118.032], ["M6", 24.896, 118.032], ["M6", 35.696, 118.032], ["M6", 46.496, 118.032], ["M6", 57.296, 118.032], ["M6", 68.096, 118.032], ["M6", 78.896, 118.032], ["M6", 89.696, 118.032], ["M6", 100.496, 118.032],
  ["M6", 3.296, 135.312], ["M6", 14.096, 135.312], ["M6", 24.896, 135.312], ["M6", 35.696, 135.312], ["M6", 46.496, 135.312], ["M6", 57.296, 135.312], ["M6", 68.096, 135.312], ["M6", 78.896, 135.312], ["M6", 89.696, 135.312], ["M6", 100.496, 135.312],
  ["M6", 3.296, 152.592], ["M6", 14.096, 152.592], ["M6", 24.896, 152.592], ["M6", 35.696, 152.592], ["M6", 46.496, 152.592], ["M6", 57.296, 152.592], ["M6", 68.096, 152.592], ["M6", 78.896, 152.592], ["M6", 89.696, 152.592], ["M6", 100.496, 152.592],
  ["M6", 3.296, 169.872], ["M6", 14.096, 169.872], ["M6", 24.896, 169.872], ["M6", 35.696, 169.872], ["M6", 46.496, 169.872], ["M6", 57.296, 169.872], ["M6", 68.096, 169.872], ["M6", 78.896, 169.872], ["M6", 89.696, 169.872], ["M6", 100.496, 169.872],
]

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

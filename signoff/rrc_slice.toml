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
# The top's M7 straps (10.8 um pitch, VDD and VSS 5.4 um apart) cross every M6
# supply strap of the slice at the same places in each of its four placements.
# The slice is fed only there (make power-sources-slice).
[power]
# written by scripts/power_sources.py from the routed slice, pitch 10.8 um
sources.VDD = [
  ["M6", 4.536, 10.512], ["M6", 15.336, 10.512], ["M6", 26.136, 10.512], ["M6", 36.936, 10.512], ["M6", 47.736, 10.512], ["M6", 58.536, 10.512], ["M6", 69.336, 10.512], ["M6", 80.136, 10.512], ["M6", 90.936, 10.512], ["M6", 101.736, 10.512],
  ["M6", 4.536, 27.792], ["M6", 15.336, 27.792], ["M6", 26.136, 27.792], ["M6", 36.936, 27.792], ["M6", 47.736, 27.792], ["M6", 58.536, 27.792], ["M6", 69.336, 27.792], ["M6", 80.136, 27.792], ["M6", 90.936, 27.792], ["M6", 101.736, 27.792],
  ["M6", 4.536, 45.072], ["M6", 15.336, 45.072], ["M6", 26.136, 45.072], ["M6", 36.936, 45.072], ["M6", 47.736, 45.072], ["M6", 58.536, 45.072], ["M6", 69.336, 45.072], ["M6", 80.136, 45.072], ["M6", 90.936, 45.072], ["M6", 101.736, 45.072],
  ["M6", 4.536, 62.352], ["M6", 15.336, 62.352], ["M6", 26.136, 62.352], ["M6", 36.936, 62.352], ["M6", 47.736, 62.352], ["M6", 58.536, 62.352], ["M6", 69.336, 62.352], ["M6", 80.136, 62.352], ["M6", 90.936, 62.352], ["M6", 101.736, 62.352],
  ["M6", 4.536, 79.632], ["M6", 15.336, 79.632], ["M6", 26.136, 79.632], ["M6", 36.936, 79.632], ["M6", 47.736, 79.632], ["M6", 58.536, 79.632], ["M6", 69.336, 79.632], ["M6", 80.136, 79.632], ["M6", 90.936, 79.632], ["M6", 101.736, 79.632],
  ["M6", 4.536, 96.912], ["M6", 15.336, 96.912], ["M6", 26.136, 96.912], ["M6", 36.936, 96.912], ["M6", 47.736, 96.912], ["M6", 58.536, 96.912], ["M6", 69.336, 96.912], ["M6", 80.136, 96.912], ["M6", 90.936, 96.912], ["M6", 101.736, 96.912],
  ["M6", 4.536, 114.192], ["M6", 15.336, 114.192], ["M6", 26.136, 114.192], ["M6", 36.936, 114.192], ["M6", 47.736, 114.192], ["M6", 58.536, 114.192], ["M6", 69.336, 114.192], ["M6", 80.136, 114.192], ["M6", 90.936, 114.192], ["M6", 101.736, 114.192],
  ["M6", 4.536, 131.472], ["M6", 15.336, 131.472], ["M6", 26.136, 131.472], ["M6", 36.936, 131.472], ["M6", 47.736, 131.472], ["M6", 58.536, 131.472], ["M6", 69.336, 131.472], ["M6", 80.136, 131.472], ["M6", 90.936, 131.472], ["M6", 101.736, 131.472],
  ["M6", 4.536, 148.752], ["M6", 15.336, 148.752], ["M6", 26.136, 148.752], ["M6", 36.936, 148.752], ["M6", 47.736, 148.752], ["M6", 58.536, 148.752], ["M6", 69.336, 148.752], ["M6", 80.136, 148.752], ["M6", 90.936, 148.752], ["M6", 101.736, 148.752],
  ["M6", 4.536, 166.032], ["M6", 15.336, 166.032], ["M6", 26.136, 166.032], ["M6", 36.936, 166.032], ["M6", 47.736, 166.032], ["M6", 58.536, 166.032], ["M6", 69.336, 166.032], ["M6", 80.136, 166.032], ["M6", 90.936, 166.032], ["M6", 101.736, 166.032],
]
sources.VSS = [
  ["M6", 9.936, 14.352], ["M6", 20.736, 14.352], ["M6", 31.536, 14.352], ["M6", 42.336, 14.352], ["M6", 53.136, 14.352], ["M6", 63.936, 14.352], ["M6", 74.736, 14.352], ["M6", 85.536, 14.352], ["M6", 96.336, 14.352],
  ["M6", 9.936, 31.632], ["M6", 20.736, 31.632], ["M6", 31.536, 31.632], ["M6", 42.336, 31.632], ["M6", 53.136, 31.632], ["M6", 63.936, 31.632], ["M6", 74.736, 31.632], ["M6", 85.536, 31.632], ["M6", 96.336, 31.632],
  ["M6", 9.936, 48.912], ["M6", 20.736, 48.912], ["M6", 31.536, 48.912], ["M6", 42.336, 48.912], ["M6", 53.136, 48.912], ["M6", 63.936, 48.912], ["M6", 74.736, 48.912], ["M6", 85.536, 48.912], ["M6", 96.336, 48.912],
  ["M6", 9.936, 66.192], ["M6", 20.736, 66.192], ["M6", 31.536, 66.192], ["M6", 42.336, 66.192], ["M6", 53.136, 66.192], ["M6", 63.936, 66.192], ["M6", 74.736, 66.192], ["M6", 85.536, 66.192], ["M6", 96.336, 66.192],
  ["M6", 9.936, 83.472], ["M6", 20.736, 83.472], ["M6", 31.536, 83.472], ["M6", 42.336, 83.472], ["M6", 53.136, 83.472], ["M6", 63.936, 83.472], ["M6", 74.736, 83.472], ["M6", 85.536, 83.472], ["M6", 96.336, 83.472],
  ["M6", 9.936, 100.752], ["M6", 20.736, 100.752], ["M6", 31.536, 100.752], ["M6", 42.336, 100.752], ["M6", 53.136, 100.752], ["M6", 63.936, 100.752], ["M6", 74.736, 100.752], ["M6", 85.536, 100.752], ["M6", 96.336, 100.752],
  ["M6", 9.936, 118.032], ["M6", 20.736, 118.032], ["M6", 31.536, 118.032], ["M6", 42.336, 118.032], ["M6", 53.136, 118.032], ["M6", 63.936, 118.032], ["M6", 74.736, 118.032], ["M6", 85.536, 118.032], ["M6", 96.336, 118.032],
  ["M6", 9.936, 135.312], ["M6", 20.736, 135.312], ["M6", 31.536, 135.312], ["M6", 42.336, 135.312], ["M6", 53.136, 135.312], ["M6", 63.936, 135.312], ["M6", 74.736, 135.312], ["M6", 85.536, 135.312], ["M6", 96.336, 135.312],
  ["M6", 9.936, 152.592], ["M6", 20.736, 152.592], ["M6", 31.536, 152.592], ["M6", 42.336, 152.592], ["M6", 53.136, 152.592], ["M6", 63.936, 152.592], ["M6", 74.736, 152.592], ["M6", 85.536, 152.592], ["M6", 96.336, 152.592],
  ["M6", 9.936, 169.872], ["M6", 20.736, 169.872], ["M6", 31.536, 169.872], ["M6", 42.336, 169.872], ["M6", 53.136, 169.872], ["M6", 63.936, 169.872], ["M6", 74.736, 169.872], ["M6", 85.536, 169.872], ["M6", 96.336, 169.872],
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
name = "cmb_*"
modes = ["func"]
output_ns = [-0.035, 0.580]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

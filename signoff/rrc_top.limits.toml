# rrc_top: the whole block, four rrc_slice copies around the spine
kind = "block"
kit = "asap7"

# planned size of the top's own logic about 14,000 cells; ceiling at twice that
cells = 28000

[limits]
# top share of the 3% static drop per rail
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# outline: four slice outlines at their goal, and the spine, strips, channel and
# margins of the floorplan (18,600 um2)
[[goal]]
figure = "die_area_um2"
max = 94000

# throughput: one position per lane per cycle, 768 beats a pass at 12 lanes
[[goal]]
figure = "combine_lane_cycles"
value = "bench_combine_cycles * bench_lanes"
max = 9216

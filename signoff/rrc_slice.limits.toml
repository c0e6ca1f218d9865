# rrc_slice: one hardened slice, placed four times in rrc_top
kind = "block"
kit = "asap7"

# planned size about 7,600 cells, from the first synthesis at 12 lanes (the
# largest lane count allowed); ceiling at twice that
cells = 15200

[limits]
# slice share of the 3% static drop per rail
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at 52% starting utilization: 1,086 um2 of cells at synthesis and
# 8,427 um2 of macros give a core of 18,300 um2, or about 18,850 um2 of die
[[goal]]
figure = "die_area_um2"
max = 18850

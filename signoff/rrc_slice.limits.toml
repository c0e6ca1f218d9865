# rrc_slice: one hardened slice, placed four times in rrc_top
kind = "block"
kit = "asap7"

# planned size about 24,000 cells; ceiling at twice that
cells = 48000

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

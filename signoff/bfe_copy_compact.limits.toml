# Limits of the copy builder in the compact part: those of release 1.0's copy builder
# without its outline. This part's outline is set by its own floorplan, as a goal
# in its configuration.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

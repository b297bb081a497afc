# Limits of the mask-loop slice in the compact part: those of release 1.0's mask-loop slice
# without its outline. This part's outline is set by its own floorplan, as a goal
# in its configuration.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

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

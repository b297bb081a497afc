# Limits of the mask-loop slice in the m256 part, whose forwarding mask table is one
# fakeram7_256x256 per slice in place of two fakeram_256x128: those of release 1.0's
# mask-loop slice without its outline. The 256x256 reads the 256 mask bits of the two
# 256x128 halves that it replaces in one access, so its power at full rate is taken as
# theirs, 2 x 2.5 mW. This part's outline is set by its own floorplan, as a goal in
# its configuration.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x64 = 1.5 }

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

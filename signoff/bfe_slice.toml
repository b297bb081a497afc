include = "signoff/bfe_slice.limits.toml"
design = "designs/bfe_slice.json"

[files]
synth = "build/bfe_slice/synth/bfe_slice.v"
def = "build/bfe_slice/pnr/final.def"
gds = "build/bfe_slice/pnr/final.gds"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_slice.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The minimum side of each bus is a share of its driver's launch: the driver holds its outputs
# that long after the mean clock arrival, and the receiver counts on it plus the hold uncertainty.
[[timing.port]]
name = "disp_in*"
input_ns = [0.053, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_in*"
input_ns = [0.048, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_in*"
input_ns = [0.048, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_in*"
input_ns = [0.043, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "credit_in*"
input_ns = [0.048, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "disp_out*"
output_ns = [-0.045, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_out*"
output_ns = [-0.040, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_out*"
output_ns = [-0.040, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drain_out*"
output_ns = [-0.035, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "credit_out*"
output_ns = [-0.040, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the core chains, open while core_clk is low, so the next chain segment on another clock tree takes each bit half a cycle late"

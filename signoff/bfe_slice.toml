include = "signoff/bfe_slice.limits.toml"
design = "build/bfe_top_entry/designs/bfe_slice.json"

# Release 1.0's slice layout, the release 1.2 part's, with that part's RTL and bench as release 1.7
# patches them (make entry-designs).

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

# VIEWS
# The committed abstract and timing views must equal those of the last layout. The committed
# copies leave out each view's first line, which names the tool that wrote it. Liberty comments
# are not compared, but the LEF is compared word for word, so it is held to the copy that make
# handoff-views writes without that line. The make targets signoff-bfe_slice and signoff-bfe_copy
# run it first.
[[rebuilt]]
committed = "views/bfe_slice.lef"
built = "build/handoff/views/bfe_slice.lef"

[[rebuilt]]
committed = "views/bfe_slice_*.lib"
built = "build/bfe_slice/views/bfe_slice_*.lib"

# FAULTS
# Each own check must fail on a copy with one planted fault. The copy holds only the built files
# that the checks read, so make is told to take the placed database as it stands (-o), where it
# would otherwise lay the slice out again.
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/reconnect.py build/scan/bfe_slice/bfe_slice.v SE \"1'b0\" --chain-flop build/bfe_slice/pnr/reports/scan_chains.tsv 3:300"
command = "make -o build/bfe_slice/pnr/place.odb scan-check-bfe_slice"
says = "scan_out never repeats scan_in"
needs = ["build/scan/cells.v", "build/scan/bfe_slice/bfe_slice.v"]

[[fault]]
name = "mask_halves_same_way"
build = "sed -i '/ u_mask_low[.]u_macro fakeram_256x128 /s/) FN ;/) N ;/' build/bfe_slice/pnr/place.def"
command = "make -o build/bfe_slice/pnr/place.odb floorplan-check-bfe_slice"
says = "the mask halves do not face each other"
needs = ["build/bfe_slice/pnr/floorplan.def", "build/bfe_slice/pnr/place.def"]

[[fault]]
name = "hold_cell_input_open"
build = "python3 tests/faults/reconnect.py build/checks/netlists/bfe_slice.v A hold_input_open --first-hold-cell"
command = "python3 scripts/hold_cells.py --netlist bfe_slice=build/checks/netlists/bfe_slice.v"
says = "has an undriven input"
needs = ["build/checks/netlists/bfe_slice.v"]

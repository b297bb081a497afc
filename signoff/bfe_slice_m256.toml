include = "signoff/bfe_slice_m256.limits.toml"
name = "bfe_slice-m256"
design = "build/grade_m256/designs/bfe_slice.json"

# The memory derivative: the low-power part with the slice's mask table in one fakeram7_256x256,
# built by make GRADE=m256 from the RTL with both patches, the RAM clock gates and the mask table
# patch, with release 1.2's port budgets and constraints that derate the table's typical view.

[files]
synth = "build/grade_m256/bfe_slice/synth/bfe_slice.v"
def = "build/grade_m256/bfe_slice/pnr/final.def"
gds = "build/grade_m256/bfe_slice/pnr/final.gds"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_slice_m256.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_slice_m256.shift.sdc"]

# AREA
# The part's own goal for the die, at release 1.4's slice outline, which the part keeps.
[[goal]]
figure = "die_area_um2"
max = 11713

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
# handoff-views writes without that line. The make targets signoff-bfe_slice_m256
# run it first.
[[rebuilt]]
committed = "views/grade_m256/bfe_slice.lef"
built = "build/grade_m256/handoff/views/bfe_slice.lef"

[[rebuilt]]
committed = "views/grade_m256/bfe_slice_*.lib"
built = "build/grade_m256/bfe_slice/views/bfe_slice_*.lib"

# FAULTS
# Each own check must fail on a copy with one planted fault. The copy holds only the built files
# that the checks read, so make is told to take the placed database as it stands (-o), where it
# would otherwise lay the slice out again.
# With its scan enable cut, flop 300 of chain 3 takes its functional input, which in this
# layout is still unknown when the pattern reaches scan_out, so the check reports scan_out unknown
# rather than a wrong pattern. Either report fails the chain.
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/reconnect.py build/grade_m256/scan/bfe_slice/bfe_slice.v SE \"1'b0\" --chain-flop build/grade_m256/bfe_slice/pnr/reports/scan_chains.tsv 3:300"
command = "make GRADE=m256 -o build/grade_m256/bfe_slice/pnr/place.odb scan-check-bfe_slice"
says = "FAIL: chain 3: scan_out"
needs = ["build/grade_m256/scan/cells.v", "build/grade_m256/scan/bfe_slice/bfe_slice.v"]

[[fault]]
name = "mask_table_turned"
build = "sed -i '/ u_mask[.]u_macro fakeram7_256x256 /s/) FN ;/) N ;/' build/grade_m256/bfe_slice/pnr/place.def"
command = "make GRADE=m256 -o build/grade_m256/bfe_slice/pnr/place.odb floorplan-check-bfe_slice"
says = "the mask table and the neighbor RAM do not face each other"
needs = ["build/grade_m256/bfe_slice/pnr/floorplan.def", "build/grade_m256/bfe_slice/pnr/place.def"]

[[fault]]
name = "hold_cell_input_open"
build = "python3 tests/faults/reconnect.py build/grade_m256/checks/netlists/bfe_slice.v A hold_input_open --first-hold-cell"
command = "python3 scripts/hold_cells.py --netlist bfe_slice=build/grade_m256/checks/netlists/bfe_slice.v"
says = "has an undriven input"
needs = ["build/grade_m256/checks/netlists/bfe_slice.v"]

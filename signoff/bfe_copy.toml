include = "signoff/bfe_copy.limits.toml"
design = "build/bfe_top_entry/designs/bfe_copy.json"

# Release 1.0's copy builder layout, the release 1.2 part's, with that part's RTL and bench as
# release 1.7 patches them (make entry-designs).

[files]
synth = "build/bfe_copy/synth/bfe_copy.v"
def = "build/bfe_copy/pnr/final.def"
gds = "build/bfe_copy/pnr/final.gds"

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_copy.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_copy.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "copy_*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
name = "lane_in*"
input_ns = [0.048, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "table_in*"
input_ns = [0.053, 0.445]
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
what = "unread_input"
names = ["table_in[4]", "table_in[5]", "table_in[6]"]
reason = "table_in carries slice 3's disp_out[14:0] whole, and bits 6:4 are its table partition field, which a table word leaves unused"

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
committed = "views/bfe_copy.lef"
built = "build/handoff/views/bfe_copy.lef"

[[rebuilt]]
committed = "views/bfe_copy_*.lib"
built = "build/bfe_copy/views/bfe_copy_*.lib"

# FAULTS
# Each own check must fail on a copy with one planted fault. The copy holds only the built files
# that the checks read, so make is told to take the placed database as it stands (-o), where it
# would otherwise lay the copy builder out again.
[[fault]]
name = "chain_report_short"
build = "python3 tests/faults/drop_chain_flop.py build/bfe_copy/pnr/reports/scan_chains.tsv 5:200"
command = "make -o build/bfe_copy/pnr/place.odb scan-check-bfe_copy"
says = "scan flops in the netlist"
needs = ["build/scan/cells.v", "build/scan/bfe_copy/bfe_copy.v"]

[[fault]]
name = "hold_cell_output_open"
build = "python3 tests/faults/reconnect.py build/checks/netlists/bfe_copy.v Y hold_output_open --first-hold-cell"
command = "python3 scripts/hold_cells.py --netlist bfe_copy=build/checks/netlists/bfe_copy.v"
says = "drives nothing"
needs = ["build/checks/netlists/bfe_copy.v"]

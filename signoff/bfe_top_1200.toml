include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.power.toml"]
name = "bfe_top-1200"
design = "build/grade_1200/designs/bfe_top.json"

# The part's top of release 1.6.1, which its release 1.7 ECO starts from. The part's design
# descriptions read the repaired sources now, so this configuration runs at commit 2b2af0d.

[vars]
slice_views = "build/grade_1200/bfe_slice/views"
copy_views = "build/grade_1200/bfe_copy/views"

# The 1.2 GHz grade of release 1.2, built by make GRADE=1200 from the RTL with both patches, with
# the grade's partitions as hardened blocks.

[files]
synth = "build/grade_1200/bfe_top/synth/bfe_top.v"
def = "build/grade_1200/bfe_top/pnr/final.def"
gds = "build/grade_1200/bfe_top/pnr/final.gds"

# MEMORIES
# The SRAMs sit inside the partitions, and a memory inside a hardened block is named at both levels.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# PARTITIONS
[[macro]]
name = "bfe_slice"
lef = "$slice_views/bfe_slice.lef"
gds = "build/grade_1200/bfe_slice/pnr/final.gds"
lib = { slow = "$slice_views/bfe_slice_ss.lib", typical = "$slice_views/bfe_slice_tt.lib", fast = "$slice_views/bfe_slice_ff.lib" }
report = "build/signoff/bfe_slice-1200/report.json"

[[macro]]
name = "bfe_copy"
lef = "$copy_views/bfe_copy.lef"
gds = "build/grade_1200/bfe_copy/pnr/final.gds"
lib = { slow = "$copy_views/bfe_copy_ss.lib", typical = "$copy_views/bfe_copy_tt.lib", fast = "$copy_views/bfe_copy_ff.lib" }
report = "build/signoff/bfe_copy-1200/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_top_1200.shift.sdc"]

# CORE CLOCK
# The grade's period, after the specification's entry, which binds the period figure alone.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "period_ns"
max = 0.833

# PORT BUDGETS
# The shift mode keeps the functional budgets, and the functional mode gives the scan ports half a period.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "copy_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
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
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "AHB-Lite fields that the slave does not need: registers are word-aligned 32-bit words, SEQ is served as NONSEQ, bursts as single transfers, and protection is not checked"

[[allow]]
what = "unread_input"
names = ["hdr_data[489]", "hdr_data[490]", "hdr_data[491]"]
reason = "the traffic class of the first label entry, which forwarding does not use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the core chains, open while core_clk is low, so the next chain segment on another clock tree takes each bit half a cycle late"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own 16-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the reset pins are held inactive while the chains shift, and the reset synchronizers are left out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "AHB request level into the core domain, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.offline"]
reason = "acknowledge level and core-in-reset flag into the fabric domain, two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_address", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
reason = "access fields held from before the request rises until the acknowledge is seen, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_rdata", "u_config.response_error"]
reason = "response held while the acknowledge is high, taken on the synchronized acknowledge"

# FAULTS
# Each own check must fail on a copy with one planted fault. The copy holds only the built files
# that the checks read, so make is told to take the layouts' SPEF files and placed databases as
# they stand (-o), where it would otherwise lay the levels out again.
[[fault]]
name = "top_capacitance_doubled"
build = "sed -i 's/^[*]C_UNIT 1 PF$/*C_UNIT 2 PF/' build/grade_1200/bfe_top/pnr/final.spef"
command = "make GRADE=1200 -o build/grade_1200/bfe_top/pnr/final.spef -o build/grade_1200/bfe_slice/pnr/final.spef -o build/grade_1200/bfe_copy/pnr/final.spef flat-timing"
says = "func_ss: setup: WNS -"
needs = ["build/grade_1200/checks/netlists/bfe_top.v", "build/grade_1200/checks/netlists/bfe_slice.v", "build/grade_1200/checks/netlists/bfe_copy.v",
         "build/grade_1200/bfe_top/pnr/final.spef", "build/grade_1200/bfe_slice/pnr/final.spef", "build/grade_1200/bfe_copy/pnr/final.spef"]

[[fault]]
name = "hdr_ready_data_open"
build = "python3 tests/faults/reconnect.py build/grade_1200/checks/netlists/bfe_top.v D hdr_ready_open --instance 'u_frontend.u_buffer.hdr_ready$_DFF_P_'"
command = "make GRADE=1200 -o build/grade_1200/bfe_top/pnr/final.spef -o build/grade_1200/bfe_slice/pnr/final.spef -o build/grade_1200/bfe_copy/pnr/final.spef xcheck"
says = "hdr_ready is unknown"
needs = ["build/grade_1200/checks/netlists/bfe_top.v", "build/grade_1200/checks/netlists/bfe_slice.v", "build/grade_1200/checks/netlists/bfe_copy.v",
         "build/grade_1200/bfe_top/synth/bfe_top.v", "build/grade_1200/bfe_slice/synth/bfe_slice.v", "build/grade_1200/bfe_copy/synth/bfe_copy.v"]

[[fault]]
name = "scan_hop_gate_shut"
build = "python3 tests/faults/reconnect.py build/grade_1200/scan/bfe_top/bfe_top.v B \"1'b0\" --instance scan_in_gate_3"
command = "make GRADE=1200 -o build/grade_1200/bfe_top/pnr/place.odb -o build/grade_1200/bfe_slice/pnr/place.odb -o build/grade_1200/bfe_copy/pnr/place.odb scan-check-bfe_top"
says = "scan_out never repeats scan_in"
needs = ["build/grade_1200/scan/cells.v", "build/grade_1200/scan/bfe_top/bfe_top.v", "build/grade_1200/scan/bfe_slice/bfe_slice.v", "build/grade_1200/scan/bfe_copy/bfe_copy.v"]

[[fault]]
name = "copy_builder_off_row"
build = '''awk '$2 == "u_copy" && $5 == "FIXED" {$8 += 2000} {print}' build/grade_1200/bfe_top/pnr/final.def > build/grade_1200/bfe_top/pnr/moved.def && mv build/grade_1200/bfe_top/pnr/moved.def build/grade_1200/bfe_top/pnr/final.def'''
command = "python3 scripts/check_targets.py --build build/grade_1200 --flat build/grade_1200/checks/flat --netlist bfe_top=build/grade_1200/checks/netlists/bfe_top.v --netlist bfe_slice=build/grade_1200/checks/netlists/bfe_slice.v --netlist bfe_copy=build/grade_1200/checks/netlists/bfe_copy.v"
says = "u_slice3 and u_copy are not in one row"
needs = ["build/grade_1200/checks/netlists/bfe_top.v", "build/grade_1200/checks/netlists/bfe_slice.v", "build/grade_1200/checks/netlists/bfe_copy.v",
         "build/grade_1200/bfe_slice/pnr/floorplan.def", "build/grade_1200/bfe_copy/pnr/floorplan.def"]

# The top keeps 5.5% hold cells against the 5% target, which make hold-cells judges. This fault
# runs with a 6% limit, so that it tests only that a cut net is found.
[[fault]]
name = "hold_cell_output_open"
build = "python3 tests/faults/reconnect.py build/grade_1200/checks/netlists/bfe_top.v Y hold_output_open --first-hold-cell"
command = "python3 scripts/hold_cells.py --netlist bfe_top=build/grade_1200/checks/netlists/bfe_top.v --modules build/grade_1200/checks/netlists/bfe_slice.v --modules build/grade_1200/checks/netlists/bfe_copy.v --limit 6"
says = "drives nothing"
needs = ["build/grade_1200/checks/netlists/bfe_top.v", "build/grade_1200/checks/netlists/bfe_slice.v", "build/grade_1200/checks/netlists/bfe_copy.v"]

[[fault]]
patch = "tests/faults/counter_carry_without_event.patch"
command = "make counter-test"
says = "counter-test: FAIL"

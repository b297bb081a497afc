include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.power.toml"]
name = "bfe_top-entry"
design = "build/bfe_top_entry/design.json"

[vars]
slice_views = "build/bfe_slice/views"
copy_views = "build/bfe_copy/views"

# The release 1.2 part's top is release 1.2's routed top, the metal-only ECO on release 1.1's,
# with the reset-entry repair of release 1.7 as a functional ECO: the RTL with the three patches
# as synthesized, and the routed 1.2 top as edited by the ECO stages.
[files]
synth = "build/bfe_top_entry/synth/bfe_top.v"
def = "build/bfe_top_entry/pnr/final.def"
gds = "build/bfe_top_entry/pnr/final.gds"

# FROZEN BASE
# The ECO adds gates in free sites and reroutes only the nets that it touches. The netlist, the
# logic and the base layers change by design: the new gates take sites that fillers held. The
# repair adds no register, so the clock tree keeps its cells, places and sinks. The start cells
# that the new logic leaves without a load are removed, so placement is not held.
[frozen]
start = "build/bfe_top_metal/pnr/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.7's top of the release 1.2 part is an ECO on the routed top of release 1.2, which adds no register and removes the start cells that it leaves without a load"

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
gds = "build/bfe_slice/pnr/final.gds"
lib = { slow = "$slice_views/bfe_slice_ss.lib", typical = "$slice_views/bfe_slice_tt.lib", fast = "$slice_views/bfe_slice_ff.lib" }

[[macro]]
name = "bfe_copy"
lef = "$copy_views/bfe_copy.lef"
gds = "build/bfe_copy/pnr/final.gds"
lib = { slow = "$copy_views/bfe_copy_ss.lib", typical = "$copy_views/bfe_copy_tt.lib", fast = "$copy_views/bfe_copy_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_top.shift.sdc"]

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
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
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
# Each own check of the ECO must fail on a copy with one planted fault.
[[fault]]
name = "entry_base_component_moved"
build = '''awk '$2 == "u_copy" && $5 == "PLACED" {$8 += 2000} {print}' build/bfe_top_metal/pnr/final.def > build/bfe_top_metal/pnr/moved.def && mv build/bfe_top_metal/pnr/moved.def build/bfe_top_metal/pnr/final.def'''
command = "make -o build/bfe_top_metal/pnr/final.odb entry-base-check"
says = "is not release 1.2's"
needs = ["build/bfe_top_metal/pnr/final.def"]

[[fault]]
name = "entry_register_scan_input_tied"
build = "python3 tests/faults/reconnect.py build/scan/bfe_top_entry/bfe_top.v SI \"1'b0\" --instance 'u_config.offline$_DFFE_PP_'"
command = "make -o build/bfe_top_entry/pnr/final.odb -o build/bfe_slice/pnr/place.odb -o build/bfe_copy/pnr/place.odb -o build/scan/bfe_top_entry/bfe_top.v scan-check-bfe_top_entry"
says = "scan_out never repeats scan_in"
needs = ["build/scan/cells.v", "build/scan/bfe_top_entry/bfe_top.v", "build/scan/bfe_slice/bfe_slice.v", "build/scan/bfe_copy/bfe_copy.v",
         "build/bfe_top_eco/pnr/reports/scan_chains.tsv", "build/bfe_top_entry/pnr/reports/scan_chains.tsv", "build/bfe_slice/pnr/reports/scan_chains.tsv", "build/bfe_copy/pnr/reports/scan_chains.tsv"]

[[fault]]
name = "entry_capacitance_doubled"
build = "sed -i 's/^[*]C_UNIT 1 PF$/*C_UNIT 2 PF/' build/bfe_top_entry/pnr/final.spef"
command = "make -o build/bfe_top_entry/pnr/final.spef -o build/bfe_slice/pnr/final.spef -o build/bfe_copy/pnr/final.spef TOP_PNR=build/bfe_top_entry/pnr CHECKS_DIR=build/checks-entry flat-timing"
says = "func_ss: setup: WNS -"
needs = ["build/checks-entry/netlists/bfe_top.v", "build/checks-entry/netlists/bfe_slice.v", "build/checks-entry/netlists/bfe_copy.v",
         "build/bfe_top_entry/pnr/final.spef", "build/bfe_slice/pnr/final.spef", "build/bfe_copy/pnr/final.spef"]

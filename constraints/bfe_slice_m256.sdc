# The memory derivative's slice, whose mask table is one fakeram7_256x256: release 1.2's slice
# constraints with that macro's typical-only view derated as the others. The flow reads this
# file alone, with functional timing and scan enable free.
if {![info exists mode]} {
  set mode func
}

# CORE CLOCK
create_clock -name core_clk -period [dict get {func 889 shift 10000} $mode] [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN ENABLE
# The mode files hold scan_en; the flow leaves it free so that shift paths get hold repair.
if {[info exists scan_enable]} {
  # Scan enable is 0 in functional operation and 1 while the chains shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

source [file join [file dirname [info script]] margins.sdc]

# SRAM VIEWS
# The fakeram Liberty is typical only, so the macros take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Each bus holds for a share of its driver's earliest launch at FF, which the driver guarantees
# with a negative minimum output delay. The driver's check counts the hold uncertainty on top of
# the share, so the receiver's minimum input delay is the share plus that uncertainty.
set dispatch_hold 45
set lane_hold 40
set done_hold 40
set drain_hold 35
set credit_hold 40
set hold_uncertainty 8

# DISPATCH BUS
set_input_delay {*}$core -max 445 [get_ports disp_in*]
set_input_delay {*}$core -min [expr {$dispatch_hold + $hold_uncertainty}] [get_ports disp_in*]
set_output_delay {*}$core -max 445 [get_ports disp_out*]
set_output_delay {*}$core -min -$dispatch_hold [get_ports disp_out*]

# COPY LANES
set_input_delay {*}$core -max 445 [get_ports lane_in*]
set_input_delay {*}$core -min [expr {$lane_hold + $hold_uncertainty}] [get_ports lane_in*]
set_output_delay {*}$core -max 445 [get_ports lane_out*]
set_output_delay {*}$core -min -$lane_hold [get_ports lane_out*]

# DONE, DRAIN AND CREDIT PULSES
set_input_delay {*}$core -max 445 [get_ports {done_in* drain_in* credit_in*}]
set_input_delay {*}$core -min [expr {$done_hold + $hold_uncertainty}] [get_ports done_in*]
set_input_delay {*}$core -min [expr {$drain_hold + $hold_uncertainty}] [get_ports drain_in*]
set_input_delay {*}$core -min [expr {$credit_hold + $hold_uncertainty}] [get_ports credit_in*]
set_output_delay {*}$core -max 445 [get_ports {done_out* drain_out* credit_out*}]
set_output_delay {*}$core -min -$done_hold [get_ports done_out*]
set_output_delay {*}$core -min -$drain_hold [get_ports drain_out*]
set_output_delay {*}$core -min -$credit_hold [get_ports credit_out*]

# SYNCHRONOUS RESET
set_input_delay {*}$core -max 445 [get_ports core_rst_sync]
set_input_delay {*}$core -min 0 [get_ports core_rst_sync]

# SCAN CHAINS
# A chain leaves through a lockup latch that opens on the falling edge, so the hop to the next
# partition's first flop has half a period, 417 ps after the uncertainty. The flop side gets
# 222 ps of it, because it also holds the hold delay cells that the zero minimum budget calls
# for. The channel gets 28 ps and the latch side 167 ps, so scan_in arrives at 640 ps and
# scan_out must leave 250 ps before the edge.
set_input_delay {*}$core -max [dict get {func 640 shift 4000} $mode] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set scan_out_budget [dict get {func 250 shift 4000} $mode]

# With scan_en held at 0 the gate before each scan_out holds the port at 0, so the functional
# mode keeps the port budget of 445 ps there, with nothing to time.
if {$mode eq "func" && [info exists scan_enable]} {
  set scan_out_budget 445
}
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

set_input_delay {*}$core -max [dict get {func 445 shift 4000} $mode] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The flow reads this file alone, with functional timing and scan enable free.
if {![info exists mode]} {
  set mode func
}

# CORE CLOCK
create_clock -name core_clk -period [dict get {func 833 shift 10000} $mode] [get_ports core_clk]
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
# The fakeram Liberty is typical only, so the macro takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Each bus holds for a share of its driver's earliest launch at FF, which the driver guarantees
# with a negative minimum output delay. The driver's check counts the hold uncertainty on top of
# the share, so the receiver's minimum input delay is the share plus that uncertainty.
set lane_hold 40
set table_hold 45
set credit_hold 40
set hold_uncertainty 8

# COPY LANES AND CREDITS
set_input_delay {*}$core -max 417 [get_ports lane_in*]
set_input_delay {*}$core -min [expr {$lane_hold + $hold_uncertainty}] [get_ports lane_in*]
set_output_delay {*}$core -max 417 [get_ports credit_out*]
set_output_delay {*}$core -min -$credit_hold [get_ports credit_out*]

# LABEL TABLE WRITES
set_input_delay {*}$core -max 417 [get_ports table_in*]
set_input_delay {*}$core -min [expr {$table_hold + $hold_uncertainty}] [get_ports table_in*]

# COPY EGRESS
# The egress registers drive the top's copy_* pins, so they get the top's 355 ps plus 20 ps of wire to the east edge.
set_output_delay {*}$core -max 375 [get_ports {copy_valid copy_desc*}]
set_output_delay {*}$core -min 0 [get_ports {copy_valid copy_desc*}]
set_input_delay {*}$core -max 375 [get_ports copy_ready]
set_input_delay {*}$core -min 0 [get_ports copy_ready]

# SYNCHRONOUS RESET
set_input_delay {*}$core -max 417 [get_ports core_rst_sync]
set_input_delay {*}$core -min 0 [get_ports core_rst_sync]

# SCAN CHAINS
# A chain leaves through a lockup latch that opens on the falling edge, so the hop to the next
# partition's first flop has half a period, 389 ps after the uncertainty. The flop side gets
# 206 ps of it, the channel 28 ps and the latch side 155 ps, so scan_in arrives at 600 ps and
# scan_out must leave 235 ps before the edge.
# The latch changes only while the clock is low, so it holds scan_out for half a period after
# the rising edge, less the channel's 28 ps, which the driver's lockup latch guarantees with a
# negative minimum output delay. The shift mode keeps its share below its 4000 ps budget.
set_input_delay {*}$core -max [dict get {func 600 shift 4000} $mode] [get_ports scan_in*]
set scan_hold [dict get {func 388 shift 3900} $mode]
set_input_delay {*}$core -min [expr {$scan_hold + $hold_uncertainty}] [get_ports scan_in*]
set scan_out_budget [dict get {func 235 shift 4000} $mode]

# With scan_en held at 0 the gate before each scan_out holds the port at 0, so the functional
# mode keeps the port budget of 417 ps there, with nothing to time.
if {$mode eq "func" && [info exists scan_enable]} {
  set scan_out_budget 417
}
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min -$scan_hold [get_ports scan_out*]

set_input_delay {*}$core -max [dict get {func 417 shift 4000} $mode] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

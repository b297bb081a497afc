# The flow reads this file alone, with functional timing and scan enable free.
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# DISPATCH BUS
set_input_delay {*}$core -max 445 [get_ports disp_in*]
set_input_delay {*}$core -min 0 [get_ports disp_in*]
set_output_delay {*}$core -max 445 [get_ports disp_out*]
set_output_delay {*}$core -min 0 [get_ports disp_out*]

# COPY LANES
set_input_delay {*}$core -max 445 [get_ports lane_in*]
set_input_delay {*}$core -min 0 [get_ports lane_in*]
set_output_delay {*}$core -max 445 [get_ports lane_out*]
set_output_delay {*}$core -min 0 [get_ports lane_out*]

# DONE, DRAIN AND CREDIT PULSES
set_input_delay {*}$core -max 445 [get_ports {done_in* drain_in* credit_in*}]
set_input_delay {*}$core -min 0 [get_ports {done_in* drain_in* credit_in*}]
set_output_delay {*}$core -max 445 [get_ports {done_out* drain_out* credit_out*}]
set_output_delay {*}$core -min 0 [get_ports {done_out* drain_out* credit_out*}]

# SYNCHRONOUS RESET
set_input_delay {*}$core -max 445 [get_ports core_rst_sync]
set_input_delay {*}$core -min 0 [get_ports core_rst_sync]

# SCAN CHAINS
set scan_budget [dict get {func 445 shift 4000} $mode]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The flow reads this file alone, with functional timing and scan enable free.
if {![info exists mode]} {
  set mode func
}

# CORE CLOCK
create_clock -name core_clk -period [dict get {func 889 shift 10000} $mode] [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period [dict get {func 1667 shift 10000} $mode] [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# SCAN ENABLE
# The mode files hold scan_en; the flow leaves it free so that shift paths get hold repair.
if {[info exists scan_enable]} {
  # Scan enable is 0 in functional operation and 1 while the chains shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

source [file join [file dirname [info script]] margins.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# HEADER INGRESS
set_input_delay {*}$core -max 400 [get_ports {hdr_valid hdr_data* hdr_handle*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data* hdr_handle*}]
set_output_delay {*}$core -max 400 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# COPY EGRESS
set_output_delay {*}$core -max 355 [get_ports {copy_valid copy_desc*}]
set_output_delay {*}$core -min 0 [get_ports {copy_valid copy_desc*}]
set_input_delay {*}$core -max 355 [get_ports copy_ready]
set_input_delay {*}$core -min 0 [get_ports copy_ready]

# AHB-LITE SLAVE
set_input_delay {*}$fabric -max 833 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 833 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# SCAN CHAINS
# Chains 0 to 7 run on the core clock and chain 8 on the fabric clock.
set core_scan [dict get {func 445 shift 4000} $mode]
set fabric_scan [dict get {func 833 shift 4000} $mode]
set_input_delay {*}$core -max $core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric -max $fabric_scan [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $fabric_scan [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# The core chains end in u_copy's lockup latches, which launch on the falling edge, and cross
# back to the pins at the west end. Outside the block scan_out is sampled only at the shift
# clock, so where the flow times it at the functional period it takes no outside delay.
# scan_en changes only between shift and capture, a shift period ahead of the next capture
# edge, so it takes no outside delay there either. The top's tree then has the partitions' own
# 445 ps to reach their scan_en pins.
set core_scan_out [dict get {func 0 shift 4000} $mode]
set scan_enable_budget [dict get {func 0 shift 4000} $mode]

# With scan_en held at 0 it has no path, and the gate before each core scan_out holds the port
# at 0, so the functional mode keeps the port budget of 445 ps on both, with nothing to time.
if {$mode eq "func" && [info exists scan_enable]} {
  set core_scan_out 445
  set scan_enable_budget 445
}
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RESETS
# core_rst_n and fabric_rst_n are asynchronous and reach only the set pins of their 16-stage synchronizers.
# Each synchronizer's output asserts with its pin and gates the port handshakes and the core-in-reset flag.
# The pin's wire and that path from it are bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold does not apply to them, because the synchronizers retime the release.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# The AHB handshake crosses between the asynchronous clocks through two-flop synchronizers, with held data.
# Each crossing is bounded to one core period, so that held data settles before the synchronized request is seen.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The acknowledge and the core-in-reset flag go back to the fabric side under the same bound.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks have no phase relation, so hold between them is left to the synchronizers.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Likewise from the core side to the fabric side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

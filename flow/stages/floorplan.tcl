set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)

source $flow_dir/$level/floorplan.tcl
set_routing_layers -signal $signal_layers
swap_scan_flops
source $power_grid

report_core_utilization
check_macros $macro_orientations
check_supplies
check_end floorplan

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Gcell edges over the reduced capacity are listed in congestion.rpt.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick from the timing as it stands, so they are read again once parasitics are estimated. Their
# port loads then need the parasitics estimated once more.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts "timing on global routes before repair:"
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
repair_design
repair_setup
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/grt_hold.rpt
puts "timing on global routes after repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_wire_length -summary -global_route
report_core_utilization
report_threshold_mix

check_placement
check_supplies
check_end "global route"

write_db $out_dir/grt.odb

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Clock wires are estimated as M5, where the trunks run, and not by the platform's mean of all layers.
set_wire_rc -clock -layer M5
source $flow_dir/$level/clock.tcl
global_connect

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again once the tree stands, so that each port delay counts from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick from the timing as it stands, so they are read again once parasitics are estimated. Their
# port loads then need the parasitics estimated once more.
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew > $report_dir/cts_skew.rpt

# REPAIR
repair_design
repair_setup
repair_hold $hold_margin
detailed_placement
global_connect
check_placement

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_core_utilization
report_threshold_mix

check_supplies
check_end "clock tree"

write_db $out_dir/cts.odb

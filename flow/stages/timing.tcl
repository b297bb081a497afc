set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set sdc_name [split [file tail $::env(SDC)] .]
set mode [expr {[llength $sdc_name] > 2 ? [lindex $sdc_name 1] : "flow"}]
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/$stage.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# SETUP AND HOLD
set prefix $report_dir/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end > ${prefix}_hold_ends.rpt
puts "timing of $level after $stage in $mode mode:"
report_worst_slack -max
report_tns
report_worst_slack -min

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/lib/power_sources.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# FILL
# Plain fillers hold only the supply rails, so they can join the routed rows without a new route.
filler_placement $platform_fill_cells
global_connect
check_placement -report_file_name $report_dir/final_placement.rpt

# CHECKS
drt::check_drc -output_file $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
set drc_count [regexp -all {violation type} [read $report]]
close $report
puts "design rules: $drc_count violations"
if {$drc_count > 0} {
  check_fail "$drc_count design rule violations (final_drc.rpt)"
}
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
if {$antenna_violations > 0} {
  check_fail "$antenna_violations nets break the antenna rules"
}
check_supplies
report_core_utilization
report_threshold_mix
report_design_area
report_wire_length -summary -detailed_route
check_end "finish"

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_sdc $out_dir/final.sdc
write_verilog -remove_cells $platform_fill_cells $out_dir/$level.v
if {[info exists bump_pitch]} {
  if {[info exists bump_offsets]} {
    write_power_sources $bump_pitch $bump_landing $report_dir/power_sources.toml $bump_offsets
  } else {
    write_power_sources $bump_pitch $bump_landing $report_dir/power_sources.toml
  }
}

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$level/setup.tcl

# The 1.1 DEF with the touched nets' new wiring.
read_def $out_dir/spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# CHECKS
check_placement -report_file_name $report_dir/final_placement.rpt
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
report_design_area
check_end "metal finish"

# OUTPUTS
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_sdc $out_dir/final.sdc
write_verilog -remove_cells $platform_fill_cells $out_dir/$level.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

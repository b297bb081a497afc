set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/floorplan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# INPUT CHECKS
check_constraints $asynchronous_inputs $report_dir
check_macros $macro_orientations
check_supplies
check_end "placement inputs"

# PORT BUFFERS AND TIE CELLS
# Every port that switches gets a buffer beside its pin. A tie cell is copied for each of its
# loads, so that constant inputs of a partition are tied beside the pin.
buffer_ports -inputs -outputs
place_port_buffers
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie
}

# GLOBAL PLACEMENT
# A level may add options of its own (place_options in its settings).
global_placement -timing_driven {*}[expr {[info exists place_options] ? $place_options : {}}] -density $place_density

# SCAN CHAINS
# The chains are stitched by location once the flops have their places.
if {[file exists $flow_dir/lib/scan_stitch.tcl]} {
  source $flow_dir/lib/scan_stitch.tcl
}

# SCAN INPUT BUFFERS
# The chains meet the scan inputs after the ports got their buffers. Where the settings ask for
# it, each scan input gets a buffer beside its pin, as every port that switches must. In the
# released layouts hold repair put a delay cell there instead.
if {[info exists buffer_scan_inputs]} {
  foreach port [get_ports scan_in*] {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name scan_input \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # Setup repair would take them out again, as it takes out buffers that it does not need.
  set_dont_touch [get_cells scan_input*]
}

# SPARE CELLS
# Where the level's settings ask for them, after the chains, so that the spare flops stay out.
if {[info exists spare_columns]} {
  source $flow_dir/lib/spares.tcl
  add_spare_clusters $spare_region_pattern $spare_columns $spare_rows $spare_flop_every core_clk
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $report_dir/place_hold_ends.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_core_utilization

check_supplies
check_end placement

write_db $out_dir/place.odb
write_def $out_dir/place.def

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
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# Placed stages are estimated from the cells' places, the global-routed one from its routes,
# and routed ones are extracted.
switch $stage {
  floorplan - place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }
}

# The port budgets' reference register is picked again on these parasitics, as sign-off does.
read_sdc $::env(SDC)
switch $stage {
  floorplan - place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  }
}

# SETUP AND HOLD
set prefix $report_dir/${stage}_${mode}_[string tolower $platform_corner]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end > ${prefix}_hold_ends.rpt
if {$stage ni {floorplan place}} {
  report_clock_latency > ${prefix}_latency.rpt
}

# PATHS THROUGH GIVEN CELLS
# An ECO's own cells, listed in THROUGH, get the worst paths through each of them.
if {[info exists ::env(THROUGH)]} {
  set file [open ${prefix}_through.rpt w]
  foreach name $::env(THROUGH) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -through [get_cells $name]] 0]
      if {$path eq ""} {
        puts $file [format "%-24s %s unconstrained" $name $delay]
        continue
      }
      puts $file [format "%-24s %s %8.1f %s -> %s" $name $delay [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $file
}

# PATH LIST
# With PATHS set, the worst setup path to each of that many endpoints, one line each, for the
# path classes.
if {[info exists ::env(PATHS)]} {
  set file [open ${prefix}_paths.tsv w]
  puts $file "slack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack] {
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $path $side]
      lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    puts $file [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] {*}$clocks \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $file
}

# SUMMARY
# One line a run: stage, mode, corner, then worst setup slack, setup TNS, worst hold slack and
# hold TNS in ps.
set summary [format "%-6s %-5s %-2s %9.1f %10.1f %9.1f %10.1f" $stage $mode $platform_corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
set file [open ${prefix}.summary w]
puts $file $summary
close $file
puts "timing: $summary"

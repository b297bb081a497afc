set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set view_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $out_dir}]
file mkdir $view_dir
set_thread_count $::env(THREADS)

# One corner a session, since a view written with several corners loaded takes the slow
# clock-to-output at every corner.
source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

read_db $out_dir/final.odb

# A driving cell on the clock port would enter every arc of the view.
set port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

write_timing_model -library_name ${level}_[string tolower $platform_corner] \
  $view_dir/${level}_[string tolower $platform_corner].lib
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

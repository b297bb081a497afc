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

set view $view_dir/${level}_[string tolower $platform_corner].lib
write_timing_model -library_name ${level}_[string tolower $platform_corner] $view

# CLOCK INSERTION
# The view carries the mean clock arrival at the registers as the clock pin's tree path. The
# top's flow balances each partition's clock pin by it.
set insertion [format %.2f [mean_clock_arrival core_clk]]
set file [open $view]
set text [read $file]
close $file
set tree_paths ""
foreach type {min_clock_tree_path max_clock_tree_path} {
  append tree_paths "      timing() \{\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
  append tree_paths "        cell_rise(scalar) \{ values(\"$insertion\"); \}\n"
  append tree_paths "        cell_fall(scalar) \{ values(\"$insertion\"); \}\n      \}\n"
}
if {![regsub {(pin\("core_clk"\) \{\n\s*direction : input;\n\s*clock : true;\n)} $text "\\1$tree_paths" text]} {
  error "abstract: no clock pin core_clk in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "abstract: clock insertion $insertion ps"
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

# SLACK OF EACH NET
# The worst setup slack at each net's driver in the functional mode at the slow corner, from
# the base's extracted wires, for the patch script to keep new gates off critical paths.
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)

set file [open $::env(SLACK_FILE) w]
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pin [get_pins -quiet [$driver getName]]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF"} {
    puts $file "[$net getName]\t[format %.1f $slack]"
  }
}
close $file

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

read_db $out_dir/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick from the timing as it stands, so they are read again once parasitics are extracted.
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "timing on routed wires before repair:"
report_worst_slack -max
report_worst_slack -min

# REPAIR ON EXTRACTED WIRES
# Routed wires come out a few ps slower than the global routes foretold, and hold at FF a few ps
# worse, so both are repaired once more. Nets of new, resized or moved cells lose their wires and
# are routed again. With SS and FF loaded together the port budgets count from another reference
# register than in a session of one corner, which reads port hold at FF up to 5 ps better, so
# this repair keeps 5 ps more in hand.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_setup
repair_hold [expr {$hold_margin + 5}]
if {[info exists scan_input_hold_trim]} {
  trim_scan_input_holds $scan_input_hold_trim
}
detailed_placement
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "repair: $rerouted nets routed again"
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  check_fail "$antenna_violations nets break the antenna rules"
}

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "timing on routed wires after repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_wire_length -summary -detailed_route
report_threshold_mix

check_placement
check_supplies
check_end "detailed route"

write_db $out_dir/route.odb

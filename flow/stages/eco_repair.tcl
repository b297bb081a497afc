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

read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "timing of the patched layout before repair:"
report_worst_slack -max
report_tns
report_worst_slack -min

# FILLERS
# With REPAIR_DESIGN=1 the fillers are lifted, so that buffers find sites. The finish stage fills
# the rows again.
set block [ord::get_db_block]
set repair_design [expr {[info exists ::env(REPAIR_DESIGN)] && $::env(REPAIR_DESIGN)}]
if {$repair_design} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $platform_fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
}

# SCOPE
# Only the ECO's own cells may be sized, and buffers may go only on the nets that they touch.
# Every start cell is held as it is, and the spares stay whole.
set block [ord::get_db_block]
set file [open $report_dir/eco.rpt]
set eco_cells [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^added (\S+) } $line -> name] && ![string match spare_* $name]} {
    dict set eco_cells $name 1
  }
}
close $file
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![dict exists $eco_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
report_checks -path_delay max -through [get_cells [dict keys $eco_cells]] -group_path_count 10 \
  -format end > $report_dir/eco_paths_setup.rpt
report_checks -path_delay min -through [get_cells [dict keys $eco_cells]] -group_path_count 10 \
  -format end > $report_dir/eco_paths_hold.rpt

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# SLEW AND CAPACITANCE
# With REPAIR_DESIGN=1 the touched nets are buffered for slew and capacitance first, in the
# sites of the fillers lifted above. A start cell that gains loads across the die, as a reset
# synchronizer does, gets its tree here.
if {$repair_design} {
  repair_design
}

set eco_setup_margin 30
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $hold_margin

# The start cells stay locked while the repaired cells are legalized.
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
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
puts "eco repair: $rerouted nets routed again"
global_connect
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_violations > 0} {
  check_fail "$antenna_violations nets break the antenna rules"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "timing of the patched layout after repair:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
check_placement
check_supplies
check_end "eco repair"
write_db $out_dir/route.odb

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/eco/lib.tcl
source $flow_dir/eco/metal.tcl

# BASE
# The routed DEF of release 1.1. The router's scratch session starts from the DEF, since the held
# nets' conversion below is not safe on a database read back from disk.
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# PATCH ON THE SPARES
set patch [read_patch $::env(PATCH)]
set bound [bind_spares $patch]
rewire_patch $patch $bound

# ROUTING OF THE TOUCHED NETS
# The touched nets are routed again from scratch below M5, and every other net is held as it is.
set touched [dict values $::eco_touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [llength $touched] nets to route, [hold_nets $::eco_touched] nets held"
set metal_layers M2-M4
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M5-M7 1.0
global_route -allow_congestion -congestion_report_file $report_dir/metal_congestion.rpt
lassign [split $metal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/metal_drc.rpt -verbose 1

write_eco_report $start_cells $touched $report_dir/metal.rpt
set file [open $report_dir/metal.rpt a]
dict for {name inst} $bound {
  puts $file "spare [$inst getName] [[$inst getMaster] getName] $name"
}
close $file
write_def $out_dir/metal_route.def
check_end "metal"

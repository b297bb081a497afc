set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/scan.tcl
source $flow_dir/eco/lib.tcl
source $flow_dir/eco/$level.tcl

# BASE
# The released database, as its own flow rebuilt it, with its routes.
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# PATCH
# The netlist edits that the patch script found against the resynthesized RTL.
set patch [read_patch $::env(PATCH)]
lassign [apply_patch $patch] new_cells new_registers
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers from the patch"

# DEAD LOGIC
# With PRUNE_DEAD=1 the start cells that the patch leaves without a load are removed, again until
# none is left, since a new cone now drives what they drove. Spare cells, which have no load by
# design, stay.
if {[info exists ::env(PRUNE_DEAD)] && $::env(PRUNE_DEAD)} {
  set pruned 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      set outputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          incr loads
        }
      }
      if {$outputs > 0 && $loads == 0} {
        set nets {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
          }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched [$net getName]
            odb::dbNet_destroy $net
          } else {
            touch $net
          }
        }
        incr pruned
        set found 1
      }
    }
  }
  puts "eco: $pruned start cells without a load removed"
}

# SPARE CELLS
# Spread over the front end, each cluster with its own tie cell. The flops take the free-running
# clock, so that they stay timed, and stay out of the chains. A base that has its spares already
# gets no more (SPARES=0).
set spare_cells {}
if {![info exists ::env(SPARES)] || $::env(SPARES)} {
  set spare_cells [add_spares $spare_region_pattern $spare_columns $spare_rows $spare_cluster $spare_flop_every]
}
puts "eco: [llength $spare_cells] spare cells"

# PLACEMENT
# Every start cell is locked while the new ones find free sites near the logic that they join.
# Fillers give way where a new cell lands and stay everywhere else.
set fillers [remove_fill $platform_fill_cells]
place_new_cells [concat $new_cells $new_registers] $spare_cells
take_nearest_copies
set kept_fill [restore_fill $fillers]
puts "eco: [llength $fillers] fillers lifted, $kept_fill put back"

# CLOCK AND SCAN OF THE NEW REGISTERS
foreach register $new_registers {
  connect_branch_leaf $register [dict get $patch gates [plain [$register getName]]]
}
foreach flop [spare_flops $spare_cells] {
  $flop setDoNotTouch 0
  connect_branch_leaf $flop core_clk
  $flop setDoNotTouch 1
}
stitch_new_registers $new_registers $out_dir/reports/scan_chains.tsv $::env(BASE_CHAINS)

# ROUTING OF THE TOUCHED NETS
set touched [dict values $::eco_touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
# A base that was read back from DEF, as the metal-only ECO's is, holds no connection rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt -verbose 1

write_eco_report $start_cells $touched $report_dir/eco.rpt
check_placement
check_supplies
check_end "eco"
write_db $out_dir/eco.odb

# HOLD WHAT-IF AT THE TOP'S HEADER PORTS
# Reads the top's database after the clock tree stage, takes out every hold cell, changes the
# header entries' clock branch as VARIANT says, and prints, on placement parasitics at the one
# corner of the session (CORNER): the mean register clock arrival, the port register furthest
# from it, and how many header ports would miss hold without delay cells, by 5 ps bins of the
# shortfall. Run it by the place-and-route tool as the flow's stages run, from the project's root,
# with LEVEL=bfe_top, OUT_DIR (the pnr folder), SDC (the func constraints), CORNER, VARIANT and,
# for the grade, GRADE_SETTINGS. It writes nothing.
#   VARIANT base     the tree as built
#   VARIANT L2       the entries' gates one more buffer up the tree
#   VARIANT ICGxN    the entries' gates as ICGxN_ASAP7_75t_SL
#   VARIANT L2B1CELL L2, and the tree buffers after the gates as CELL
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set_thread_count 2
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$level/setup.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set entries {u_frontend.u_buffer.g_entry*.u_gate.u_icg}

set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
if {[llength $holds] == 0} {
  error "whatif: no hold cells in $out_dir/cts.odb"
}
puts "whatif: [llength $holds] hold cells taken out"
remove_buffers {*}$holds

set variant $::env(VARIANT)
if {[string match L2* $variant]} {
  clock_gates_early $entries 1
}
if {[regexp {^ICG(x\w+)$} $variant -> size]} {
  foreach gate [get_cells $entries] {
    replace_cell $gate ICG${size}_ASAP7_75t_SL
  }
}
if {[regexp {B1(\w+)$} $variant -> cell]} {
  foreach gate [$block getInsts] {
    if {![string match $entries [$gate getName]]} continue
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $gate && [regexp ^BUF [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $cell
        puts "whatif: [$inst getName] -> $cell"
      }
    }
  }
}

# The reference register is picked again on the changed tree, as the flow does.
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement

# PORT REGISTERS
# Registers that capture from the core clock's input ports or launch to its output ports.
set mean [mean_clock_arrival core_clk]
set found [::clock_arrival::sinks core_clk]
set pins [dict get $found [lindex [dict keys $found] 0]]
set registers {}
foreach path [find_timing_paths -path_delay min -from [get_ports {hdr_valid hdr_data* hdr_handle* copy_ready}] \
    -group_path_count 5000 -endpoint_path_count 1] {
  dict set registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -path_delay max -to [get_ports {copy_* hdr_ready}] -group_path_count 5000 \
    -endpoint_path_count 1] {
  catch {dict set registers [get_full_name [[get_property $path startpoint] instance]] 1}
}
set worst 0.0
set worst_name ""
set count 0
dict for {pin arrival} $pins {
  set name [get_full_name [$pin instance]]
  if {![dict exists $registers $name]} continue
  incr count
  if {abs($arrival - $mean) > abs($worst)} {
    set worst [expr {$arrival - $mean}]
    set worst_name $name
  }
}
puts [format "whatif: %s %s: mean arrival %.1f ps, %d port registers, furthest %+.1f ps at %s" \
  $variant $::env(CORNER) $mean $count $worst $worst_name]

# HEADER PORTS SHORT OF HOLD
set slacks {}
foreach path [find_timing_paths -path_delay min -from [get_ports {hdr_data* hdr_handle* hdr_valid}] \
    -group_path_count 3000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
    dict set slacks $port $slack
  }
}
set bins {}
set short 0
dict for {port slack} $slacks {
  if {$slack < 0} {
    incr short
    dict incr bins [expr {int(-$slack / 5) * 5}]
  }
}
puts "whatif: $variant $::env(CORNER): [dict size $slacks] header ports, $short short of hold;\
  by shortfall from N to N+5 ps: [lsort -stride 2 -integer -index 0 $bins]"

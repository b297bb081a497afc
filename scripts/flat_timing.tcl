set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set top $::env(TOP)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 0}]
file delete -force $out_dir
file mkdir $out_dir/segments
set_thread_count $::env(THREADS)

# FAILURES
# Every failure is written to problems.txt, which the tables script reads with the exit status.
set problems {}

proc problem {message} {
  lappend ::problems $message
  puts "flat timing: $message"
}

proc finish {} {
  set file [open $::out_dir/problems.txt w]
  foreach message $::problems {
    puts $file $message
  }
  close $file
  exit [expr {[llength $::problems] > 0}]
}

source $flow_dir/lib/platform.tcl

# NETLISTS
# The partitions' own netlists stand in for their blocks, so the top links flat with every leaf
# cell timed by its Liberty. link_design -hier keeps the instances that read_spef -path needs.
if {[catch {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $top
} message]} {
  problem "netlists: $message"
  finish
}

set partitions {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    dict set partitions [get_full_name $cell] [get_property $cell ref_name]
  } elseif {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked] > 0} {
  problem "netlists: [llength $unlinked] cells have no timing view, such as [lindex $unlinked 0]"
}
if {[dict size $partitions] == 0} {
  problem "netlists: $top holds no partition instance"
}
foreach instance [dict keys $partitions] {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    problem "netlists: $instance holds no cells"
  }
}

# PARASITICS
# Each level's extracted SPEF goes onto its own instances, named in SPEFS as INSTANCE=FILE with
# the top under its module's name. The top's SDC sets port loads, and a load set after the SPEF
# is timed wrongly until the SPEF is read again, so it is read twice.
set spefs {}
foreach item $::env(SPEFS) {
  lassign [split $item =] instance path
  dict set spefs $instance $path
}

proc read_parasitics {} {
  read_spef [dict get $::spefs $::top]
  foreach instance [dict keys $::partitions] {
    read_spef -path $instance [dict get $::spefs $instance]
  }
}

foreach instance [dict keys $partitions] {
  if {![dict exists $spefs $instance]} {
    problem "parasitics: no SPEF given for $instance"
  }
}
if {![dict exists $spefs $top]} {
  problem "parasitics: no SPEF given for $top"
}
if {[llength $problems] > 0} {
  finish
}
if {[catch read_parasitics message]} {
  problem "parasitics: $message"
  finish
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # The RAMs have a typical view only. The partitions' constraints derate them by 10%, and the
  # top's do not, because the top holds no RAM of its own, so the derate is set here.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]
  read_parasitics
} message]} {
  problem "constraints: $message"
  finish
}

# ANNOTATION
# Drivers whose nets have no load (unused RAM outputs, open adder outputs) need no parasitics
# and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    problem "parasitics: unannotated driver $name is not a pin of the design"
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
    lappend unannotated $name
  }
}
set file [open $out_dir/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
puts "flat timing: [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated] > $unannotated_limit} {
  problem "parasitics: [llength $unannotated] loaded nets have no parasitics, such as the one driven by [lindex $unannotated 0] (at most $unannotated_limit)"
}

# WHOLE DESIGN
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set file [open $out_dir/summary.tsv w]
puts $file "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\tunannotated"
puts $file [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $mode $platform_corner $setup_wns $setup_tns \
  $hold_wns $hold_tns [llength $unannotated]]
close $file
puts [format "flat timing: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $mode $platform_corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  problem [format "setup: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  problem [format "hold: WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out_dir/hold.rpt

# BUS SEGMENTS
# Each segment is named by the pins where it enters its receiver, so that every bit is one pin.
# Tied inputs (slice 0's lanes, slice 3's done and drain, credit_in[3]) are no segment of their
# own, nor is scan_en, which both modes hold by case analysis.
set segments {
  ingress                {ports {hdr_valid hdr_ready hdr_data* hdr_handle*}}
  dispatch_top_slice0    {pins u_slice0/disp_in*}
  dispatch_slice0_slice1 {pins u_slice1/disp_in*}
  dispatch_slice1_slice2 {pins u_slice2/disp_in*}
  dispatch_slice2_slice3 {pins u_slice3/disp_in*}
  table_slice3_copy      {pins u_copy/table_in*}
  lanes_slice0_slice1    {pins u_slice1/lane_in*}
  lanes_slice1_slice2    {pins u_slice2/lane_in*}
  lanes_slice2_slice3    {pins u_slice3/lane_in*}
  lanes_slice3_copy      {pins u_copy/lane_in*}
  done_slice1_slice0     {pins u_slice0/done_in*}
  done_slice2_slice1     {pins u_slice1/done_in*}
  done_slice3_slice2     {pins u_slice2/done_in*}
  done_slice0_top        {pins u_slice0/done_out*}
  drain_slice1_slice0    {pins u_slice0/drain_in*}
  drain_slice2_slice1    {pins u_slice1/drain_in*}
  drain_slice3_slice2    {pins u_slice2/drain_in*}
  drain_slice0_top       {pins u_slice0/drain_out*}
  credit_slice1_slice0   {pins {u_slice0/credit_in[0] u_slice0/credit_in[1] u_slice0/credit_in[2]}}
  credit_slice2_slice1   {pins {u_slice1/credit_in[0] u_slice1/credit_in[1] u_slice1/credit_in[2]}}
  credit_slice3_slice2   {pins {u_slice2/credit_in[0] u_slice2/credit_in[1] u_slice2/credit_in[2]}}
  credit_copy_slice3     {pins u_slice3/credit_in*}
  egress                 {ports {copy_valid copy_ready copy_desc*}}
  reset_top_partitions   {pins {u_slice*/core_rst_sync u_copy/core_rst_sync}}
  scan_chains            {pins {u_slice*/scan_in* u_copy/scan_in*}}
}

# One path each way through a bit. A bit that no path crosses (a constant, or a register whose
# clock gate a tied input holds off) is written as untimed.
proc worst_path {object side} {
  set path [lindex [find_timing_paths -through $object -path_delay $side] 0]
  if {$path eq ""} {
    return {untimed {} {} {}}
  }
  set cells {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $end is_port]} {
      lappend cells [get_cells -of_objects $end]
    }
  }
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $cells
}

set port_registers {}
set file [open $out_dir/segments.tsv w]
puts $file "segment\tbits\ttimed_setup\ttimed_hold\tsetup_ps\thold_ps"
foreach {segment pattern} $segments {
  lassign $pattern kind names
  set objects [get_$kind -quiet $names]
  if {[llength $objects] == 0} {
    problem "segments: $segment matches no $kind ($names)"
    continue
  }
  set table [open $out_dir/segments/$segment.tsv w]
  puts $table "bit\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
  set timed_setup 0
  set timed_hold 0
  set worst_setup {}
  set worst_hold {}
  foreach object $objects {
    lassign [worst_path $object max] setup setup_from setup_to cells
    lassign [worst_path $object min] hold hold_from hold_to
    puts $table [join [list [get_full_name $object] $setup $setup_from $setup_to $hold $hold_from $hold_to] \t]
    if {$setup ne "untimed"} {
      incr timed_setup
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
      }
      foreach cell $cells {
        dict set port_registers [get_full_name $cell] $cell
      }
    }
    if {$hold ne "untimed"} {
      incr timed_hold
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
  }
  close $table
  puts $file [join [list $segment [llength $objects] $timed_setup $timed_hold $worst_setup $worst_hold] \t]
  if {$timed_setup > 0} {
    report_checks -through $objects -path_delay max -format full_clock_expanded -fields {capacitance slew} \
      -digits 1 > $out_dir/segments/${segment}_setup.rpt
  }
  if {$timed_hold > 0} {
    report_checks -through $objects -path_delay min -format full_clock_expanded -fields {capacitance slew} \
      -digits 1 > $out_dir/segments/${segment}_hold.rpt
  }
}
close $file

# CLOCK ARRIVALS
# Arrival is midway between the early and the late edge, counted from the core_clk pin. Port
# registers are the start and end registers of the bits' worst setup paths, by level. A register
# that a constant clock gate holds off has no arrival and is left out.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  expr {[dict exists $::partitions $first] ? $first : $::top}
}

set insertion {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    dict lappend insertion [level_of [get_full_name $pin]] $time
  }
}

# GATED BRANCHES
# Each register belongs to the clock gate that buffers and inverters alone lead back to, or to its
# level's free-running tree.
set branch_of_net {}
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  set walked {}
  set branch free
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[dict exists $::branch_of_net $name]} {
      set branch [dict get $::branch_of_net $name]
      break
    }
    lappend walked $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set branch [get_full_name $cell]
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  foreach name $walked {
    dict set ::branch_of_net $name $branch
  }
  return $branch
}

set branches {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    dict lappend branches [list [level_of [get_full_name $pin]] [branch_of $pin]] $time
  }
}

set file [open $out_dir/branches.tsv w]
puts $file "instance\tbranch\tregisters\tmean_ps\tmin_ps\tmax_ps"
set branch_means {}
dict for {key times} $branches {
  lassign $key instance branch
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict lappend branch_means $instance $mean
  puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $instance $branch [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $file

set port_arrivals {}
dict for {name cell} $port_registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] && [arrival $pin] ne ""} {
      dict lappend port_arrivals [level_of $name] [arrival $pin]
    }
  }
}

set file [open $out_dir/clocks.tsv w]
puts $file "instance\tregisters\tinsertion_ps\tclock_pin_ps\tport_registers\tport_mean_ps\tport_min_ps\tport_max_ps\tbranches\tbranch_spread_ps"
foreach instance [concat [list $top] [dict keys $partitions]] {
  set clock_pin [expr {$instance eq $top ? 0.0 : [arrival [get_pins $instance/core_clk]]}]
  set times [expr {[dict exists $insertion $instance] ? [dict get $insertion $instance] : {}}]
  set ports [expr {[dict exists $port_arrivals $instance] ? [dict get $port_arrivals $instance] : {}}]
  if {[llength $times] == 0 || [llength $ports] == 0} {
    problem "clocks: $instance has no clocked registers or no port registers"
    continue
  }
  set means [dict get $branch_means $instance]
  puts $file [format "%s\t%d\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%d\t%.1f" $instance [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $clock_pin [llength $ports] \
    [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] [tcl::mathfunc::min {*}$ports] \
    [tcl::mathfunc::max {*}$ports] [llength $means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
close $file

# PATH KINDS
# The worst path of each kind, from queries on the cells at its ends, so that ports are left out
# of every kind but their own. get_cells * returns the partitions' cells too, so the top's own
# cells are those that level_of gives to the top.
set level_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    dict lappend level_cells [level_of [get_full_name $cell]] $cell
  }
}
set top_cells [expr {[dict exists $level_cells $top] ? [dict get $level_cells $top] : {}}]
set partition_cells {}
foreach instance [dict keys $partitions] {
  if {[dict exists $level_cells $instance]} {
    set partition_cells [concat $partition_cells [dict get $level_cells $instance]]
  }
}

set kind_queries {}
dict set kind_queries partition_internal {}
dict set kind_queries top_internal [list [list -from $top_cells -to $top_cells]]
dict set kind_queries partition_to_partition [list [list -from $top_cells -to $partition_cells] \
  [list -from $partition_cells -to $top_cells]]
foreach instance [dict keys $partitions] {
  if {![dict exists $level_cells $instance]} {
    continue
  }
  set cells [dict get $level_cells $instance]
  dict lappend kind_queries partition_internal [list -from $cells -to $cells]
  set others {}
  dict for {other other_cells} $level_cells {
    if {$other ne $instance && $other ne $top} {
      set others [concat $others $other_cells]
    }
  }
  dict lappend kind_queries partition_to_partition [list -from $cells -to $others]
}
dict set kind_queries port [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]

proc end_level {point} {
  if {[get_property $point is_port]} {
    return port
  }
  level_of [get_full_name $point]
}

proc path_kind {path} {
  set from [end_level [get_property $path startpoint]]
  set to [end_level [get_property $path endpoint]]
  if {$from eq "port" || $to eq "port"} {
    return port
  }
  if {$from ne $to} {
    return partition_to_partition
  }
  expr {$from eq $::top ? "top_internal" : "partition_internal"}
}

# A path whose ends do not match its kind would mean that a query missed its cells, so it fails.
proc worst_of_kind {kind queries side} {
  set worst {untimed {} {}}
  set worst_slack {}
  foreach query $queries {
    set path [lindex [find_timing_paths {*}$query -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    if {[path_kind $path] ne $kind} {
      problem "kinds: the $kind query found a [path_kind $path] path, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set file [open $out_dir/kinds.tsv w]
puts $file "kind\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
dict for {kind queries} $kind_queries {
  set row [concat [list $kind] [worst_of_kind $kind $queries max] [worst_of_kind $kind $queries min]]
  puts $file [join $row \t]
  puts "flat timing: $kind setup [lindex $row 1], hold [lindex $row 4] ps"
}
close $file

finish

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set threads [expr {min(4, [info exists ::env(THREADS)] ? $::env(THREADS) : 4)}]
set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# RVT comes first and sets the units. All three flavors are offered, and vt.rpt counts the SLVT share.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $cell_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# A part that places macros beyond release 1.2's three names them in PART_MACROS.
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(PART_MACROS)]} {
  lappend macros {*}$::env(PART_MACROS)
}
foreach macro $macros {
  read_liberty $cell_dir/$macro.lib
}

# CELL CHOICE
# Plain flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_thread_count $threads

# DESIGN
set sources $::env(RTL)
set boxes {}
if {$level eq "bfe_top"} {
  set boxes {bfe_slice bfe_copy}
}
set options [list -top $level]
foreach box $boxes {
  lappend options -blackbox $box
}
if {[info exists ::env(QUEUE_DEPTH)] && $level eq "bfe_slice"} {
  lappend options -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_rtl {*}$options {*}$sources

# REGISTERS
# Registers keep their names, their polarity and their equal or constant twins, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# SYNTHESIS
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/$level.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 40 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv

# THRESHOLD MIX
set counts {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out_dir/vt.rpt w]
puts $report "flavor cells share"
foreach {name flavor} {RVT R LVT L SLVT SL} {
  puts $report [format "%-6s %6d %5.1f%%" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max(1, $standard)}]]
}
puts $report [format "%-6s %6d" macros+boxes [dict get $counts other]]
close $report

set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $standard)}]
if {$slvt_share > 32.0} {
  flow_warning [format "SLVT cells are %.1f%% of the standard cells, above the 32%% allowed" $slvt_share]
}

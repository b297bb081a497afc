# FLOORPLAN OF THE SLICE WITH ONE MASK TABLE
# The memory derivative's slice (runs note Memory derivative: slice floorplan). The mask table is
# one fakeram7_256x256, 33.25 x 84 um, with its 523 signal pins on one 84 um edge: the 256 read
# pins in the lowest 37 um, the 256 write pins above them, then the address, enables and clock.
# The outline, the pin slots and the feedthroughs are release 1.4's, so that the top keeps its
# floorplan and bus plan.
set block [ord::get_db_block]
set die_height [expr {$partition_rows * 0.27}]
set core_top [expr {$die_height - $row_margin}]
set core_height [expr {$core_top - $row_margin}]

# MACROS BY KIND
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set neighbor_ram $inst
    }
    fakeram7_256x256 {
      set mask_table $inst
    }
  }
}
if {![info exists mask_table] || ![info exists neighbor_ram]} {
  error "floorplan: the slice needs one fakeram7_256x256 and one fakeram_256x64"
}

# OUTLINE
# Release 1.4's core, 76.464 um wide, is kept while the netlist fills it to the starting
# utilization within half a point. Otherwise the core takes the width for that utilization.
# Rows beside the table break into two pieces, and rows beside both RAMs into three.
set release_core_width 76.464
set table_rows [expr {int(ceil(86.0 / 0.27))}]
set neighbor_rows [expr {int(ceil(44.0 / 0.27))}]
set row_pieces [expr {$partition_rows + $table_rows + $neighbor_rows}]
set width_at_start [core_width $core_height $start_utilization $row_pieces]
set start_at_release [expr {$start_utilization * $width_at_start / $release_core_width}]
puts [format "outline: the netlist fills release 1.4's core to %.1f%% (about, with the row-end taps)" \
  [expr {100.0 * $start_at_release}]]
if {abs($start_at_release - $start_utilization) <= 0.005} {
  set core_width $release_core_width
} else {
  set core_width $width_at_start
  puts [format "outline: outside %.0f%% +/- 0.5 point, so the core takes %.3f um" \
    [expr {100.0 * $start_utilization}] $core_width]
}
set die_width [expr {$core_width + 2 * $pin_band}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_band $row_margin [expr {$pin_band + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACRO PLACEMENT
# Along the north edge, west to east: the mask table, mirrored so that its pins face east, the
# table channel, and the neighbor RAM with its pins to the west. Both RAMs' pin edges face the
# channel, and the table's read pins, in its lowest 37 um, face the open rows below the neighbor
# RAM, where the loop, the find-first-set over the 256 read pins and the mask fanout stand, on
# the side of the lane output stage and the east edge's lane pins. The neighbor RAM stands at the
# core's top, so that the channel beside it faces the table's write pins and holds the write
# register.
# Macro bottoms sit on the M4 track grid so that every RAM pin is on a track.
set west_margin 6.048
set east_margin 6.048
set table_width 33.25
set neighbor_width 16.72
set table_channel [expr {$core_width - $west_margin - $east_margin - $table_width - $neighbor_width}]
if {$table_channel < 8.0} {
  error "floorplan: table channel of [format %.2f $table_channel] um is under 8 um"
}
set table_y [expr {floor(($core_top - 84.0) / 0.048) * 0.048}]
set neighbor_y [expr {floor(($core_top - 42.0) / 0.048) * 0.048}]
set table_x [expr {$pin_band + $west_margin}]
set neighbor_x [expr {$pin_band + $core_width - $east_margin - $neighbor_width}]
place_macro -macro_name [$mask_table getName] -location [list $table_x $table_y] -orientation MY
place_macro -macro_name [$neighbor_ram getName] -location [list $neighbor_x $neighbor_y] -orientation R0
set channel_west [expr {$table_x + $table_width}]
puts [format "macros: table pin edge %.3f um, table channel %.3f um, neighbor RAM pin edge %.3f um, table at y %.3f um" \
  $channel_west $table_channel $neighbor_x $table_y]

# EDGE PINS
# Release 1.4's slots and order.
set lane_width [expr {[llength [get_ports lane_out*]] / 4}]
set disp_width [llength [get_ports disp_in*]]
set slots [pin_slots]
set rows [slice_pin_rows $lane_width $disp_width]
puts "pins: [llength $rows] rows in [llength $slots] slots"
if {[llength $rows] > [llength $slots]} {
  error "floorplan: [llength $rows] pin rows do not fit [llength $slots] slots"
}
for {set i 0} {$i < [llength $rows]} {incr i} {
  lassign [lindex $rows $i] west east
  lassign [lindex $slots $i] layer y
  if {$west ne ""} {
    place_edge_pin $west west $layer $y
  }
  if {$east ne ""} {
    place_edge_pin $east east $layer $y
  }
}

# NORTH PINS
# Clock, reset and scan enter over the table channel, between two pairs of M5 straps.
set channel_middle [expr {$channel_west + $table_channel / 2}]
set strap_index [expr {floor(($channel_middle - $pin_band - $m5_strap_offset) / $strap_pitch)}]
set gap_middle [expr {$pin_band + $m5_strap_offset + ($strap_index + 0.5) * $strap_pitch + 0.156}]
set scan_inputs [lsort -dictionary -decreasing [lmap port [get_ports scan_in*] {get_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]]
set north_ports [concat $scan_inputs scan_en core_clk core_rst_sync $scan_outputs]
set x [expr {round(($gap_middle - 0.012) / 0.048) * 0.048 + 0.012 - [llength $north_ports] * 0.048}]
foreach port $north_ports {
  place_north_pin $port $x
  set x [expr {$x + 0.096}]
}

# TAPS
# Rows within 2 um of a macro are cut away, which keeps cells off the RAM pins' access.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# FUNNEL BELOW THE TABLE'S PIN EDGE
# The table's read and write nets run down the rows beside its pin edge and turn into the logic
# below the macro band. The rows where they turn, east of the pin edge and up to 20 um below the
# table, take cells to at most 40% of their area, so that the turns find tracks (runs note
# Memory derivative: slice floorplan). The area starts clear of the end caps of the rows that
# stop 2 um from the pin edge.
create_blockage -region [list [expr {$channel_west + 2.5}] [expr {$table_y - 20.0}] [expr {$channel_west + 8.0}] $table_y] -max_density 40

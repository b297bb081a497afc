# A part with a floorplan of its own names it in its settings (slice_floorplan).
if {[info exists slice_floorplan]} {
  source $slice_floorplan
  return
}

set block [ord::get_db_block]
set die_height [expr {$partition_rows * 0.27}]
set core_top [expr {$die_height - $row_margin}]
set core_height [expr {$core_top - $row_margin}]

# MACROS BY KIND
# The mask half that holds bit positions 129 to 256 has "high" in its name.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set neighbor_ram $inst
    }
    fakeram_256x128 {
      if {[string match *high* [$inst getName]]} {
        set mask_high $inst
      } else {
        set mask_low $inst
      }
    }
  }
}

# OUTLINE
# The core width follows from the netlist at the starting utilization. Rows in the macro band
# break into three pieces, the others stay whole.
set macro_band_rows 311
set row_pieces [expr {$partition_rows + 2 * $macro_band_rows}]
set core_width [core_width $core_height $start_utilization $row_pieces]
set die_width [expr {$core_width + 2 * $pin_band}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_band $row_margin [expr {$pin_band + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACRO PLACEMENT
# West to east along the north edge: the neighbor RAM with its pins to the west margin, the low
# mask half mirrored so that its pins face east, the loop channel, and the high mask half facing
# west. The backs of the neighbor RAM and the low half touch but for a gap.
# Macro bottoms sit on the M4 track grid so that every RAM pin is on a track.
set west_margin 6.048
set east_margin 6.048
set back_gap 0.864
set ram_width 16.72
set loop_channel [expr {$core_width - $west_margin - $east_margin - $back_gap - 3 * $ram_width}]
if {$loop_channel < 8.0} {
  error "floorplan: loop channel of [format %.2f $loop_channel] um is under 8 um"
}
set mask_y [expr {floor(($core_top - 84.0) / 0.048) * 0.048}]
set neighbor_y [expr {floor(($core_top - 42.0) / 0.048) * 0.048}]
set neighbor_x [expr {$pin_band + $west_margin}]
set mask_low_x [expr {$neighbor_x + $ram_width + $back_gap}]
set mask_high_x [expr {$mask_low_x + $ram_width + $loop_channel}]
place_macro -macro_name [$neighbor_ram getName] -location [list $neighbor_x $neighbor_y] -orientation R0
place_macro -macro_name [$mask_low getName] -location [list $mask_low_x $mask_y] -orientation MY
place_macro -macro_name [$mask_high getName] -location [list $mask_high_x $mask_y] -orientation R0
puts [format "macros: loop channel %.3f um, mask halves at y %.3f um" $loop_channel $mask_y]

# EDGE PINS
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
# Clock, reset and scan enter over the loop channel, between two pairs of M5 straps.
set channel_middle [expr {$mask_low_x + $ram_width + $loop_channel / 2}]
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

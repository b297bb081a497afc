set block [ord::get_db_block]
set die_height [expr {$partition_rows * 0.27}]
set core_top [expr {$die_height - $row_margin}]
set core_height [expr {$core_top - $row_margin}]

# OUTLINE
# Rows beside the label RAM break into two pieces.
set label_rows 156
set row_pieces [expr {$partition_rows + $label_rows}]
set core_width [core_width $core_height $start_utilization $row_pieces]
set die_width [expr {$core_width + 2 * $pin_band}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_band $row_margin [expr {$pin_band + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACRO PLACEMENT
# The label RAM sits in the middle of the north edge with its pins to the west, where the
# arbiter's choice arrives.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set label_ram $inst
  }
}
set ram_x [expr {round(($pin_band + ($core_width - 8.36) / 2) / 0.432) * 0.432}]

# The RAM's west pins end 24 nm inside its edge. An M5 strap whose west edge falls just inside
# that edge puts its M4 via pads within 40 nm of them, so the RAM steps west while a strap edge
# lies within 0.1 um west or 0.3 um east of its own.
while {1} {
  set phase [expr {fmod($ram_x - ($pin_band + $m5_strap_offset - 0.06), $strap_pitch)}]
  if {$phase >= 0.1 && $phase <= $strap_pitch - 0.3} {
    break
  }
  set ram_x [expr {$ram_x - 0.432}]
}
set ram_y [expr {floor(($core_top - 42.0) / 0.048) * 0.048}]
place_macro -macro_name [$label_ram getName] -location [list $ram_x $ram_y] -orientation R0

# WEST PINS
# Each lane, credit and table bit takes the slot of the slice's east pin that drives it.
set lane_width [expr {[llength [get_ports lane_in*]] / 4}]
set slots [pin_slots]
set rows [slice_pin_rows $lane_width 104]
set table_bits {}
for {set bit 0} {$bit < 104} {incr bit} {
  if {$bit < 15 || $bit >= 72} {
    lappend table_bits $bit
  }
}
for {set i 0} {$i < [llength $rows]} {incr i} {
  set east [lindex $rows $i 1]
  lassign [lindex $slots $i] layer y
  if {[regexp {^lane_out\[(\d+)\]$} $east -> bit]} {
    place_edge_pin "lane_in\[$bit\]" west $layer $y
  } elseif {[regexp {^credit_in\[(\d+)\]$} $east -> bit]} {
    place_edge_pin "credit_out\[$bit\]" west $layer $y
  } elseif {[regexp {^disp_out\[(\d+)\]$} $east -> bit] && [lsearch $table_bits $bit] >= 0} {
    place_edge_pin "table_in\[[lsearch $table_bits $bit]\]" west $layer $y
  }
}

# EAST PINS
# A copy_desc field leaves at the height of the lane field that it comes from, so the egress
# path runs straight across. Label, port and the handshake come from the label RAM and take the
# free slots beside the first lane bits.
set copy_sources {0 0 1 1 2 2 3 21 4 22 5 23 34 11 35 12 36 13 37 14 38 15 39 16 40 17 41 18
  42 19 43 20 44 3 45 4 46 5 47 6 48 7 49 8 50 9 51 10}
for {set bit 52} {$bit < [llength [get_ports copy_desc*]]} {incr bit} {
  lappend copy_sources $bit [expr {$bit - 28}]
}
dict for {bit lane_bit} $copy_sources {
  lassign [lindex $slots [expr {4 * $lane_bit + 1}]] layer y
  place_edge_pin "copy_desc\[$bit\]" east $layer $y
}
set ram_ports {}
for {set bit 6} {$bit < 34} {incr bit} {
  lappend ram_ports "copy_desc\[$bit\]"
}
set free_slot 2
foreach port [concat $ram_ports copy_valid copy_ready] {
  lassign [lindex $slots $free_slot] layer y
  place_edge_pin $port east $layer $y
  incr free_slot 4
}

# NORTH PINS
# Clock, reset and scan enter west of the label RAM, between two pairs of M5 straps.
set strap_index [expr {floor(($ram_x - 4.0 - $pin_band - $m5_strap_offset) / $strap_pitch)}]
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
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The partitions stand in a row west to east behind the front-end region, with plain channels
# between them. The strip north of them carries the clock trunk, the resets and scan enable.
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_copy}
set east_margin 4.32
set partition_y 3.84
set die_height [expr {$top_rows * 0.27}]
set x $front_end_width
foreach name $partitions {
  dict set partition_x $name $x
  set x [expr {$x + [[[$block findInst $name] getMaster] getWidth] / double($dbu) + $channel_width}]
}
set die_width [expr {$x - $channel_width + $east_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, north strip %.3f um" $die_width $die_height \
  [expr {$die_height - $partition_y - $partition_rows * 0.27}]]

# PARTITION PLACEMENT
# Partition origins are multiples of 0.432 um in x and 0.192 um in y, so their pins fall on
# the top's tracks.
foreach name $partitions {
  place_macro -macro_name $name -location [list [dict get $partition_x $name] $partition_y] -orientation R0
}

# HEADER PINS
# The header window spreads over the whole west edge, on every second track of M4 and M6.
set tech [[ord::get_db] getTech]
set slots {}
foreach layer {M4 M6} {
  set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  for {set i 1} {$i < [llength $tracks]} {incr i 2} {
    set y [expr {[lindex $tracks $i] / double($dbu)}]
    if {$y >= 1.0 && $y <= $die_height - 1.0} {
      lappend slots [list $layer $y]
    }
  }
}
set slots [lsort -real -decreasing -index 1 $slots]
set header_ports [list hdr_valid hdr_ready]
foreach bus {hdr_handle hdr_data} {
  lappend header_ports {*}[lsort -dictionary -decreasing [lmap port [get_ports $bus*] {get_name $port}]]
}
set step [expr {[llength $slots] / double([llength $header_ports])}]
for {set i 0} {$i < [llength $header_ports]} {incr i} {
  lassign [lindex $slots [expr {int($i * $step)}]] layer y
  place_edge_pin [lindex $header_ports $i] west $layer $y
}

# COPY PINS
# Each copy port sits at the height and on the layer of u_copy's own pin.
set copy [$block findInst u_copy]
foreach port [lmap port [get_ports copy_*] {get_name $port}] {
  set pin [[$copy getMaster] findMTerm $port]
  set shape [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
  set y [expr {$partition_y + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  place_edge_pin $port east [[$shape getTechLayer] getName] $y
}

# NORTH PINS
# The AHB slave's pins stand over the front-end region, with the fabric clock and the resets
# beside them. Scan follows to the east, and core_clk is at the middle of the edge.
set north_ports {}
foreach bus {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
  ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp} {
  lappend north_ports {*}[lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
}
lappend north_ports fabric_clk fabric_rst_n core_rst_n scan_en
foreach bus {scan_in scan_out} {
  lappend north_ports {*}[lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
}

# A pin keeps 0.3 um from the M7 strap pairs, whose via stacks to the rails stand at the edge.
# Over the front end the pairs stand at half the pitch.
proc clear_of_straps {x} {
  set pitch [expr {$x < $::front_end_width ? $::m7_strap_pitch / 2 : $::m7_strap_pitch}]
  set phase [expr {fmod($x - $::m7_strap_offset, $pitch)}]
  set phase [expr {$phase < 0 ? $phase + $pitch : $phase}]
  return [expr {$phase > $::m7_pair_reach + 0.3 && $phase < $pitch - 0.272 - 0.3}]
}
set x 1.02
foreach port $north_ports {
  while {![clear_of_straps $x]} {
    set x [expr {$x + 0.192}]
  }
  place_north_pin $port $x
  set x [expr {$x + 0.192}]
}
set x [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
while {![clear_of_straps $x]} {
  set x [expr {$x + 0.048}]
}
place_north_pin core_clk $x

# KEEP-OUTS
# The channels carry wires only, so their rows go. The strips north and south of the
# partitions and the east margin keep the front end's logic out, but take the copy pins'
# buffers and repair buffers.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set row_west [[[$block findInst [lindex $partitions 0]] getBBox] xMax]
set row_east [[[$block findInst [lindex $partitions end]] getBBox] xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $row_west && [$box xMax] < $row_east} {
    odb::dbRow_destroy $row
  }
}
create_blockage -soft -region [list $front_end_width 0 $die_width $die_height]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

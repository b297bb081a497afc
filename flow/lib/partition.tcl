# PARTITION OUTLINE
# The slices and the copy builder share their height and pin tracks, so a bus bit leaves one
# partition and enters the next at the same height. The rows keep one row from the south and
# north edges, so that the rails and their via stacks stay inside the die and a block's abstract
# leaves the approach to its north pins free.
set partition_rows 537         ;# die height in rows
set row_margin 0.27           ;# rows stop a row short of the south and north edges
set pin_band 2.16             ;# rows and straps stop this far from the west and east edges
set m4_pin_top 58.0           ;# M4 pins stay below the slice's macro band
set pin_length 0.2
set start_utilization 0.56    ;# cells (scan flops counted), taps and macros over the core
set partition_max_skew 20     ;# ps, the clock tree's skew bound

proc netlist_area {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] * 1e-6}]
      continue
    }
    set scan_name [scan_master [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
  return [list $cell_area $macro_area]
}

# Width of a partition core for the target utilization, with a tap cell at both ends of each row
# piece. The few taps inside the rows are left out.
proc core_width {height utilization row_pieces} {
  lassign [netlist_area] cell_area macro_area
  set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
  set tap_area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  set fixed_area [expr {$cell_area + $macro_area + 2 * $row_pieces * $tap_area}]
  set width [expr {$fixed_area / ($height * $utilization)}]
  puts [format "outline: cells %.1f um2, macros %.1f um2, core width %.3f um" $cell_area $macro_area $width]
  return [expr {ceil($width / 0.432) * 0.432}]
}

# PINS
# Slots are every second track of M6 over the whole edge and of M4 below m4_pin_top. They come in
# groups of four on one layer, north first, so that a bit of the four lanes stays on one layer
# and its channel jog of one slot needs no via.
proc pin_slots {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set groups {}
  foreach {layer top} [list M6 [expr {$height - 0.5}] M4 $::m4_pin_top] {
    set slots {}
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    for {set i 1} {$i < [llength $tracks]} {incr i 2} {
      set y [expr {[lindex $tracks $i] / double($dbu)}]
      if {$y >= 0.5 && $y <= $top} {
        lappend slots [list $layer $y]
      }
    }
    set slots [lsort -real -decreasing -index 1 $slots]
    for {set i 0} {$i + 3 < [llength $slots]} {incr i 4} {
      lappend groups [lrange $slots $i [expr {$i + 3}]]
    }
  }
  set ordered {}
  foreach group [lsort -real -decreasing -index {0 1} $groups] {
    lappend ordered {*}$group
  }
  return $ordered
}

# West and east ports of the slice by slot, north first. Lanes go bit by bit, lane_out lane 0 first,
# so lane_in lane j sits beside lane_out lane j, one slot further south, and a channel wire jogs
# by one slot. The pulses follow, then the dispatch bus.
proc slice_pin_rows {lane_width disp_width} {
  set rows {}
  for {set i 0} {$i < $lane_width} {incr i} {
    lappend rows [list "" "lane_out\[$i\]"]
    for {set j 0} {$j < 3} {incr j} {
      lappend rows [list "lane_in\[[expr {$j * $lane_width + $i}]\]" "lane_out\[[expr {($j + 1) * $lane_width + $i}]\]"]
    }
  }
  foreach pulse {done drain} {
    lappend rows [list "${pulse}_out\[0\]" ""]
    for {set j 0} {$j < 3} {incr j} {
      lappend rows [list "${pulse}_out\[[expr {$j + 1}]\]" "${pulse}_in\[$j\]"]
    }
  }
  lappend rows [list "" "credit_in\[0\]"]
  for {set j 0} {$j < 3} {incr j} {
    lappend rows [list "credit_out\[$j\]" "credit_in\[[expr {$j + 1}]\]"]
  }
  for {set i 0} {$i < $disp_width} {incr i} {
    lappend rows [list "disp_in\[$i\]" "disp_out\[$i\]"]
  }
  return $rows
}

proc place_edge_pin {port side layer y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set thickness [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  switch $side {
    west { set location [list [expr {$::pin_length / 2}] $y] }
    east { set location [list [expr {$width - $::pin_length / 2}] $y] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size [list $::pin_length $thickness]
}

proc place_north_pin {port x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$height - $::pin_length / 2}]] -pin_size [list 0.024 $::pin_length]
}

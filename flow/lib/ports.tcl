# PORT BUFFERS AT THEIR PINS
# Each port's buffer is placed in the row beside its pin and held there, so that a partition's
# pins see one buffer input or output across the channel however far the placer moves the
# station register behind it.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Row pieces with the spans that taps already take.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![$inst isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]

    # The row beside the pin: the nearest row piece at the edge that the pin is on.
    set best ""
    set best_distance ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set dx [expr {max($x0 - $pin_x, $pin_x - $x1, 0)}]
      set dy [expr {max($y0 - $pin_y, $pin_y - $y1, 0)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    lassign $best x0 y0 x1 y1 orient

    # The free sites nearest the pin, walking away from it.
    set target [expr {min(max($pin_x - $width / 2, $x0), $x1 - $width)}]
    set target [expr {$x0 + (($target - $x0) / $site_width) * $site_width}]
    set spans [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
    for {set step 0} {$step < ($x1 - $x0) / $site_width} {incr step} {
      foreach x [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      puts "ports: no room beside [$bterm getName]"
      continue
    }
    dict lappend taken $y0 [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "ports: $placed port buffers placed beside their pins"
}

# BUMP SOURCES
# VDD and VSS bumps each stand on a square grid of the given pitch, by default the VSS grid
# shifted by half a pitch in both directions. The offsets give each rail's first bump in x and y
# as shares of the pitch. A bump lands on the M9 straps of its net within a square of the
# landing width, and each landing is fed at points 2 um apart along those straps. The list is
# written in the form of the sign-off settings.
proc write_power_sources {pitch landing file {offsets {VDD {0.5 0.5} VSS {1.0 1.0}}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set half [expr {$landing / 2.0}]

  set out [open $file w]
  puts $out "\[power\]"
  foreach net_name {VDD VSS} {
    lassign [dict get $offsets $net_name] share_x share_y
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
    set points {}
    for {set x [expr {$share_x * $pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $pitch}]} {
      for {set y [expr {$share_y * $pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $pitch}]} {
        foreach strap $straps {
          lassign $strap strap_x strap_bottom strap_top
          if {abs($strap_x - $x) > $half} {
            continue
          }
          for {set point_y [expr {$y - $half}]} {$point_y <= $y + $half} {set point_y [expr {$point_y + 2.0}]} {
            if {$point_y >= $strap_bottom && $point_y <= $strap_top} {
              lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
          }
        }
      }
    }
    puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
    puts "power sources: [llength $points] points on $net_name"
  }
  close $out
}

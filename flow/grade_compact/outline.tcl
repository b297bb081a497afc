# OUTLINE
# The low-power part in smaller outlines (runs note Compact part: floorplan). The partitions
# start at 66% utilization, against 56%, and stand 475 rows high, against 537, so that the top
# keeps its long side east-west at about 3:1. The mask RAMs' bottom edge stands 84 um below the
# core's top, at 43.968 um, and M4 pins keep 2.7 um below it, as in release 1.0.
set start_utilization 0.66
set partition_rows 475
set m4_pin_top 41.2

# PIN SLOTS
# The lower edge holds too few slots on every second track for the 1,668 pin rows. Slots take
# 80% of the M6 tracks clear of the M6 strap pairs and 70% of the M4 tracks clear of the rails,
# spread evenly, so that no bus wire meets a strap pair on its own track or the M4 pads of the
# straps' via stacks. With every M4 track below the macro band, bus wires detoured around those
# pads at each M5 strap and global routing overflowed there.
set m6_pin_share 0.8
set m4_pin_share 0.7

proc even_share {candidates share} {
  set taken {}
  set count 0
  foreach candidate $candidates {
    set before [expr {int(floor($count * $share))}]
    incr count
    if {int(floor($count * $share)) > $before} {
      lappend taken $candidate
    }
  }
  return $taken
}

# Each M6 pair spans 0.672 um from 0.369 um above the core's bottom, every strap_pitch, and a
# wire keeps 0.048 um from it. Rails lie on every row edge, and a wire within 0.048 um of one
# meets the 24 nm M4 pad of a via stack.
proc pin_slots {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set groups {}
  foreach {layer top share} [list M6 [expr {$height - 0.5}] $::m6_pin_share M4 $::m4_pin_top $::m4_pin_share] {
    set free {}
    foreach track [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
      set y [expr {$track / double($dbu)}]
      if {$y < 0.5 || $y > $top} {
        continue
      }
      if {$layer eq "M6"} {
        set phase [expr {fmod($y - $::row_margin - 0.321, $::strap_pitch)}]
        if {$phase >= 0 && $phase <= 0.768} {
          continue
        }
      } elseif {abs($y - round($y / 0.27) * 0.27) < 0.0479} {
        continue
      }
      lappend free [list $layer $y]
    }
    set slots [lsort -real -decreasing -index 1 [even_share $free $share]]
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

# SPARE CELLS
# Clusters on a grid over the middle 90% of a region's cells, each with one tie cell for its
# inputs. A cluster holds the gates of a typical one-gate-deep fix, and an AO22 with an inverter
# stands in for a multiplexer. Every other cluster, by flop_every, also holds a scan flop, which
# takes the level's clock before the tree is built and stays out of the chains. The gates are kept
# from repair, and the flops are left free, since the tree builder stops at a kept clock pin.
set spare_cluster {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
}

proc add_spare_clusters {pattern columns rows flop_every clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_low [lindex $xs [expr {$count / 20}]]
  set x_high [lindex $xs [expr {$count * 19 / 20}]]
  set y_low [lindex $ys [expr {$count / 20}]]
  set y_high [lindex $ys [expr {$count * 19 / 20}]]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set index 0
  set cells 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns)}]
      set y [expr {round($y_low + ($row + 0.5) * ($y_high - $y_low) / $rows)}]
      set masters $::spare_cluster
      if {$index % $flop_every == 0} {
        lappend masters SDFHx1_ASAP7_75t_R
      }
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
      set tie_net [odb::dbNet_create $block spare_${index}_low]
      [$tie findITerm L] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      set number 0
      foreach master_name $masters {
        set master [$db findMaster $master_name]
        regexp {^([A-Z0-9]+?)(x|xp)} $master_name -> kind
        set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_$number]
        incr number
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        if {![string match SDFH* $master_name]} {
          $inst setDoNotTouch 1
        }
      }
      incr cells [expr {$number + 1}]
      incr index
    }
  }
  puts [format "spares: %d cells in %d clusters over %.1f %.1f %.1f %.1f um, from %d cells of %s" $cells $index \
    [expr {$x_low / 1000.0}] [expr {$y_low / 1000.0}] [expr {$x_high / 1000.0}] [expr {$y_high / 1000.0}] $count $pattern]
}

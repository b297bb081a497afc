# NAMES
# Instance and net names in the database keep the escaped brackets of the netlist's names.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# With narrow placement (NARROW_PLACE=1) a block's pin counts where it lies, and a net that joins
# more than two new cells counts only for a cell that has nothing else to go by. A reset or
# enable that fans out to many new gates then leaves each gate beside the logic that it joins. A
# cell that joins a partition pin or a fixed port buffer goes by those alone, so that a gate on
# a port's path stands at the port's end of it.
set ::eco_narrow_place [expr {[info exists ::env(NARROW_PLACE)] && $::env(NARROW_PLACE)}]

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center_of $inst]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# TOUCHED NETS
set ::eco_touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# PATCH
proc read_patch {path} {
  set file [open $path]
  set edits {}
  set gates [dict create]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    lappend edits $fields
    if {[lindex $fields 0] eq "register"} {
      dict set gates [lindex $fields 1] [lindex $fields 3]
    }
  }
  close $file
  return [dict create edits $edits gates $gates]
}

proc apply_patch {patch} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set registers {}
  foreach edit [dict get $patch edits] {
    set arguments [lassign $edit kind]
    switch $kind {
      cell - register {
        lassign $arguments name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          check_fail "eco: no master $master_name"
          continue
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$kind eq "cell"} {
          lappend cells $inst
        } else {
          lappend registers $inst
        }
      }
      net {
        odb::dbNet_create $block [lindex $arguments 0]
      }
      connect {
        lassign $arguments inst_name pin net_names
        set net_name [lindex [split $net_names |] 0]
        if {[llength [split $net_names |]] > 1} {
          lappend ::eco_alternatives [list $inst_name $pin [split $net_names |]]
        }
        if {[string match "1'b*" $net_name]} {
          check_fail "eco: $inst_name/$pin would need a tie cell"
          continue
        }
        set inst [find_inst $inst_name]
        set net [find_net $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          check_fail "eco: connect $inst_name/$pin to $net_name: not found"
          continue
        }
        connect_pin [$inst findITerm $pin] $net
      }
      move_pins {
        set pins [lassign $arguments from_name to_name]
        set from [find_net $from_name]
        set to [find_net $to_name]
        foreach pin $pins {
          regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
          set iterm [[find_inst $inst_name] findITerm $pin_name]
          if {$iterm eq "NULL" || [$iterm getNet] ne $from} {
            check_fail "eco: $pin is not a load of $from_name"
            continue
          }
          connect_pin $iterm $to
        }
        touch $from
        puts "eco: [llength $pins] loads of $from_name moved to $to_name"
      }
      default {
        check_fail "eco: unknown edit $kind"
      }
    }
  }
  return [list $cells $registers]
}

# Where several nets carry the function that a new cell's input needs, such as the copies of a
# buffered net, the input takes the one whose driver stands nearest the placed cell.
set ::eco_alternatives {}

proc take_nearest_copies {} {
  set block [ord::get_db_block]
  set changed 0
  foreach entry $::eco_alternatives {
    lassign $entry inst_name pin net_names
    set inst [find_inst $inst_name]
    set where [center_of $inst]
    set best ""
    foreach name $net_names {
      set net [find_net $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set distance [manhattan [center_of [$driver getInst]] $where]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$best ne "" && [lindex $best 0] ne [$iterm getNet]} {
      connect_pin $iterm [lindex $best 0]
      incr changed
    }
  }
  puts "eco: $changed inputs moved to a nearer copy of their net"
}

# SPARE CELLS
# Clusters on a grid over the bounding box of the region's cells (the middle 90% of them), each
# with one tie cell for every input of its cells.
proc add_spares {pattern columns rows cluster flop_every} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [center_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set x_low [lindex $xs [expr {$count / 20}]]
  set x_high [lindex $xs [expr {$count * 19 / 20}]]
  set y_low [lindex $ys [expr {$count / 20}]]
  set y_high [lindex $ys [expr {$count * 19 / 20}]]
  puts [format "eco: spare region %.1f %.1f %.1f %.1f um, from %d cells" \
    [expr {$x_low / 1000.0}] [expr {$y_low / 1000.0}] [expr {$x_high / 1000.0}] [expr {$y_high / 1000.0}] $count]
  set spares {}
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns)}]
      set y [expr {round($y_low + ($row + 0.5) * ($y_high - $y_low) / $rows)}]
      set masters $cluster
      if {$index % $flop_every == 0} {
        lappend masters SDFHx1_ASAP7_75t_R
      }
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
      set tie_net [odb::dbNet_create $block spare_${index}_low]
      [$tie findITerm L] connect $tie_net
      lappend spares [list $tie $x $y]
      set number 0
      foreach master_name $masters {
        set master [$db findMaster $master_name]
        regexp {^([A-Z0-9]+?)(x|xp)} $master_name -> kind
        set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_$number]
        incr number
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
        lappend spares [list $inst $x $y]
      }
      $tie setDoNotTouch 1
      incr index
    }
  }
  return $spares
}

proc spare_flops {spares} {
  set flops {}
  foreach spare $spares {
    set inst [lindex $spare 0]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# FILL
proc remove_fill {masters} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $masters} {
      lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fillers
}

# Fillers that overlap no new cell go back under their own names and places.
proc restore_fill {fillers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken [dict create]
  foreach inst $::eco_new_insts {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend ::eco_lifted_fill $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr kept
  }
  return $kept
}

# PLACEMENT
# A new cell starts at the mean of the start cells that it joins (a wide net's driver only),
# and then at that of its new neighbours too. Spares start at their cluster's point.
proc place_new_cells {cells spares} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::eco_new_insts {}
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
    lappend ::eco_new_insts $inst
  }
  foreach spare $spares {
    lassign $spare inst x y
    lappend ::eco_new_insts $inst
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  set targets [dict create]
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $cells {
      set points {}
      set narrow {}
      set anchors {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        set joins 0
        foreach other $others {
          if {[dict exists $new [[$other getInst] getName]]} {
            incr joins
          }
        }
        set wide_net [expr {$joins > 2}]
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set name [$other_inst getName]
          if {[dict exists $new $name]} {
            if {[dict exists $targets $name]} {
              set point [dict get $targets $name]
            } else {
              continue
            }
          } elseif {[llength $others] <= 10 || [$other isOutputSignal]} {
            set point [expr {$::eco_narrow_place ? [pin_point $other] : [center_of $other_inst]}]
          } else {
            continue
          }
          lappend points $point
          if {!$wide_net} {
            lappend narrow $point
          }
          if {![dict exists $new $name] && ([[$other_inst getMaster] isBlock] || [$other_inst getPlacementStatus] eq "FIXED")} {
            lappend anchors $point
          }
        }
      }
      if {$::eco_narrow_place && [llength $anchors] > 0} {
        set points $anchors
      } elseif {$::eco_narrow_place && [llength $narrow] > 0} {
        set points $narrow
      }
      if {[llength $points] > 0} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $targets [$inst getName]]} {
      check_fail "eco: [$inst getName] joins no placed cell"
      continue
    }
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new_insts $inst] >= 0} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::eco_new_insts {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# CLOCK
# A new register takes the leaf net of its clock gate's branch (or of the free-running tree)
# whose driver stands nearest to it.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] == 0 && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

proc branch_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[register_clock_pin $iterm]} {
        set has_register 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc connect_branch_leaf {register gate} {
  set block [ord::get_db_block]
  set port [$block findBTerm $gate]
  if {$port ne "NULL"} {
    set root [$port getNet]
  } else {
    set icg [find_inst $gate]
    if {$icg eq "NULL"} {
      check_fail "eco: clock gate $gate not found"
      return
    }
    set root [[$icg findITerm GCLK] getNet]
  }
  set best ""
  set where [center_of $register]
  foreach net [branch_leaves $root] {
    set driver [$net getFirstOutput]
    set point [expr {$driver eq "NULL" ? $where : [center_of [$driver getInst]]}]
    set distance [manhattan $point $where]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    check_fail "eco: no leaf under $gate for [$register getName]"
    return
  }
  connect_pin [$register findITerm CLK] [lindex $best 0]
  puts [format "eco: %s clocked from %s, %.1f um from its driver" [plain [$register getName]] \
    [plain [[lindex $best 0] getName]] [expr {[lindex $best 1] / 1000.0}]]
}

# SCAN
# A new register joins the chain behind the nearest flop of its own clock gate whose successor
# is a flop, and the chain report gains its row.
proc clock_gate_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [plain [$driver_inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master_name]} {
      return ""
    }
    set net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc stitch_new_registers {registers report base_report} {
  set file [open $base_report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [lindex $lines 0]
  set rows [lrange $lines 1 end]
  foreach register $registers {
    set gate [clock_gate_name $register]
    set where [center_of $register]
    set best ""
    for {set i 0} {$i < [llength $rows] - 1} {incr i} {
      set row [split [lindex $rows $i] \t]
      set next [split [lindex $rows [expr {$i + 1}]] \t]
      if {[lindex $row 2] ne "flop" || [lindex $next 2] ne "flop" || [lindex $row 0] ne [lindex $next 0]} {
        continue
      }
      set inst [find_inst [lindex $row 3]]
      if {$inst eq "NULL" || [clock_gate_name $inst] ne $gate} {
        continue
      }
      set distance [manhattan [center_of $inst] $where]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $i $distance]
      }
    }
    if {$best eq ""} {
      check_fail "eco: no chain flop behind $gate for [$register getName]"
      continue
    }
    set i [lindex $best 0]
    set row [split [lindex $rows $i] \t]
    set next [split [lindex $rows [expr {$i + 1}]] \t]
    set before [find_inst [lindex $row 3]]
    set after [find_inst [lindex $next 3]]
    connect_pin [$register findITerm SI] [[$before findITerm QN] getNet]
    connect_pin [$register findITerm SE] [[$before findITerm SE] getNet]
    connect_pin [$after findITerm SI] [[$register findITerm QN] getNet]
    set name [plain [$register getName]]
    set rows [linsert $rows [expr {$i + 1}] [join [list [lindex $row 0] 0 flop $name [[$register getMaster] getName] "eco"] \t]]
    puts [format "eco: %s stitched into chain %s between %s and %s, %.1f um away" $name [lindex $row 0] \
      [lindex $row 3] [lindex $next 3] [expr {[lindex $best 1] / 1000.0}]]
  }
  set positions [dict create]
  set file [open $report w]
  puts $file $header
  foreach line $rows {
    set row [split $line \t]
    if {[lindex $row 0] ne "-"} {
      dict incr positions [lindex $row 0]
      lset row 1 [dict get $positions [lindex $row 0]]
    }
    puts $file [join $row \t]
  }
  close $file
}

# FIGURES
proc write_eco_report {start_cells touched path} {
  set block [ord::get_db_block]
  set added {}
  set moved {}
  set resized {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      lappend added "[plain $name] [[$inst getMaster] getName]"
      continue
    }
    lassign [dict get $start_cells $name] location master_name
    if {$location ne [$inst getLocation]} {
      lappend moved [plain $name]
    }
    if {$master_name ne [[$inst getMaster] getName]} {
      lappend resized [plain $name]
    }
  }
  set removed {}
  dict for {name value} $start_cells {
    if {![dict exists $present $name]} {
      lappend removed "[plain $name] [lindex $value 1]"
    }
  }
  set file [open $path w]
  puts $file "cells_added [llength $added]"
  puts $file "cells_removed [llength $removed]"
  puts $file "cells_moved [llength $moved]"
  puts $file "cells_resized [llength $resized]"
  puts $file "nets_rerouted [llength $touched]"
  foreach line $added {
    puts $file "added $line"
  }
  foreach line $removed {
    puts $file "removed $line"
  }
  foreach name $moved {
    puts $file "moved $name"
  }
  foreach net $touched {
    puts $file "rerouted [plain [$net getName]]"
  }
  close $file
  puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $touched] nets rerouted"
  if {[llength $moved] > 0} {
    check_fail "eco: [llength $moved] start cells moved"
  }
}

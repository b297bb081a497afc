# SPARE BINDING
# Each cell of the patch takes the free spare of its master with the least wire to the pins that
# it joins: the pins of the nets that it reads and drives, and the loads that move onto its output.
# Spares keep their names, places and masters.
proc patch_anchors {patch} {
  set anchors [dict create]
  set outputs [dict create]
  set users [dict create]
  foreach edit [dict get $patch edits] {
    set arguments [lassign $edit kind]
    if {$kind eq "connect"} {
      lassign $arguments name pin net_name
      set net_name [lindex [split $net_name |] 0]
      dict lappend anchors $name $net_name
      dict lappend users $net_name $name
      if {$pin eq "Y"} {
        dict set outputs $net_name $name
      }
    } elseif {$kind eq "move_pins"} {
      set pins [lassign $arguments from_name to_name]
      if {[dict exists $outputs $to_name]} {
        dict lappend anchors [dict get $outputs $to_name] {*}$pins
      }
    }
  }
  # A new net joins the cells of the patch on it, as cell:NAME.
  dict for {name nets} $anchors {
    foreach net_name $nets {
      if {[dict exists $users $net_name]} {
        foreach other [dict get $users $net_name] {
          if {$other ne $name} {
            dict lappend anchors $name cell:$other
          }
        }
      }
    }
  }
  return $anchors
}

proc anchor_points {names bound} {
  set points {}
  foreach name $names {
    if {[regexp {^cell:(.*)$} $name -> other]} {
      if {[dict exists $bound $other]} {
        lappend points [center_of [dict get $bound $other]]
      }
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [find_inst $inst_name] ne "NULL"} {
      lappend points [center_of [find_inst $inst_name]]
      continue
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend points [center_of [$iterm getInst]]
    }
  }
  return $points
}

proc bind_spares {patch} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        lappend free $inst
      }
    }
  }
  set anchors [patch_anchors $patch]
  set bound [dict create]
  foreach edit [dict get $patch edits] {
    set arguments [lassign $edit kind]
    if {$kind eq "register"} {
      check_fail "metal: a new register needs a spare flop and its clock, which this stage does not wire"
      continue
    }
    if {$kind ne "cell"} {
      continue
    }
    lassign $arguments name master_name
    set points [anchor_points [dict get $anchors $name] $bound]
    set best ""
    foreach inst $free {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set where [center_of $inst]
      set length 0
      foreach point $points {
        incr length [manhattan $point $where]
      }
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $inst $length]
      }
    }
    if {$best eq ""} {
      check_fail "metal: no free spare $master_name for $name"
      continue
    }
    set inst [lindex $best 0]
    set free [lsearch -all -inline -not -exact $free $inst]
    dict set bound $name $inst
    puts [format "metal: %s (%s) is %s, %.1f um of wire to its pins" $name $master_name [$inst getName] \
      [expr {[lindex $best 1] / 1000.0}]]
  }
  return $bound
}

# REWIRING
# The patch's edits with its cells bound to spares. A spare input leaves its cluster's tie net.
proc rewire_patch {patch bound} {
  set block [ord::get_db_block]
  foreach edit [dict get $patch edits] {
    set arguments [lassign $edit kind]
    switch $kind {
      cell - register {}
      net {
        odb::dbNet_create $block [lindex $arguments 0]
      }
      connect {
        lassign $arguments name pin net_names
        set net_name [lindex [split $net_names |] 0]
        set inst [dict get $bound $name]
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          check_fail "metal: connect $name/$pin to $net_name: no such net"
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
          if {[dict exists $bound $inst_name]} {
            set inst [dict get $bound $inst_name]
          } else {
            set inst [find_inst $inst_name]
          }
          set iterm [$inst findITerm $pin_name]
          if {$iterm eq "NULL" || [$iterm getNet] ne $from} {
            check_fail "metal: $pin is not a load of $from_name"
            continue
          }
          connect_pin $iterm $to
        }
        puts "metal: [llength $pins] loads of $from_name moved to $to_name"
      }
      default {
        check_fail "metal: unknown edit $kind"
      }
    }
  }
}

# HELD NETS
# Every untouched net becomes special, with its wires and vias as special shapes, so that the
# router sees them as fixed and routes only the touched nets.
proc hold_nets {touched} {
  set block [ord::get_db_block]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

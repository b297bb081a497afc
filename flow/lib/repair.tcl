# HOLD REPAIR
# Hold repair may use the HB delay cells, which the cell choice bars elsewhere. They take half
# as many cells as buffers for the same delay.
proc repair_hold {margin} {
  unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
}

# SETUP REPAIR
# A level's settings may ask for setup slack to spare (setup_margin, ps), which the sign-off of
# a part for metal ECOs wants.
proc repair_setup {} {
  if {[info exists ::setup_margin]} {
    repair_timing -setup -setup_margin $::setup_margin
  } else {
    repair_timing -setup
  }
}

# SCAN INPUT HOLD CELLS
# A scan input's hold cells make up the skew to the flop that starts its chain, and the last one
# can overshoot by most of its own delay, which the input's setup budget then lacks. A part whose
# settings name scan_input_hold_trim takes out the last hold cell of each scan input where the
# worst hold slack through it, less its own delay, keeps that many ps, and else steps it down
# through the smaller HB cells while the slack keeps them. A cell taken out leaves the net before
# it driving the flop, without its wire, for the repair's routing.
proc trim_scan_input_holds {margin} {
  set block [ord::get_db_block]
  set removed 0
  foreach port [get_ports scan_in*] {
    set last ""
    set net [[$block findBTerm [get_name $port]] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match hold* [[lindex $loads 0] getName]]} {
        break
      }
      set last [lindex $loads 0]
      set net [[$last findITerm Y] getNet]
    }
    if {$last eq ""} {
      continue
    }
    set name [$last getName]
    set slack [get_property [get_pins $name/A] slack_min]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    if {$slack - $delay < $margin} {
      set master [[$last getMaster] getName]
      while {[regexp {^HB([2-4])(xp67_ASAP7_75t_\w+)$} $master -> size rest]} {
        set smaller HB[expr {$size - 1}]$rest
        replace_cell $name $smaller
        if {[get_property [get_pins $name/A] slack_min] < $margin} {
          replace_cell $name $master
          break
        }
        puts [format "scan input hold trim: %s from %s to %s, %.1f ps of hold slack" $name $master $smaller \
          [get_property [get_pins $name/A] slack_min]]
        set master $smaller
      }
      continue
    }
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set flop_pins {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        lappend flop_pins $iterm
      }
    }
    foreach iterm [concat [$last getITerms] $flop_pins] {
      $iterm disconnect
    }
    foreach iterm $flop_pins {
      $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    puts [format "scan input hold trim: %s out, %.1f ps of hold slack less %.1f ps" $name $slack $delay]
    incr removed
  }
  puts "scan input hold trim: $removed cells out"
}

# A hook named in HOLD_REPAIR_HOOK may give the repair options of the place-and-route tool in use.
if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
  source $::env(HOLD_REPAIR_HOOK)
}

# THRESHOLD MIX
# The specification allows SLVT on at most 32% of the standard cells, fillers and taps aside.
proc report_threshold_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  foreach {name flavor} {RVT R LVT L SLVT SL} {
    puts [format "threshold mix: %-4s %6d %5.1f%%" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max(1, $total)}]]
  }
  if {[dict get $counts SL] > 0.32 * $total} {
    check_fail "SLVT takes over 32% of the cells"
  }
}

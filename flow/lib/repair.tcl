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

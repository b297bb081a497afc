# FAILURES
set check_failures {}

proc check_fail {message} {
  lappend ::check_failures $message
  puts "CHECK FAILED: $message"
}

proc check_end {stage} {
  if {[llength $::check_failures] > 0} {
    puts "$stage: [llength $::check_failures] check(s) failed"
    exit 1
  }
  puts "$stage: checks passed"
}

# CONSTRAINTS
# Each name lookup of the constraints is repeated pattern by pattern, so a pattern that matches
# nothing fails the stage even where others in the same list match.
set constraint_lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc lookup_checked {command args} {
  set options {}
  set patterns {}
  set quiet 0
  set related 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -glob -- $word {
      -quiet { set quiet 1 }
      -of_objects {
        set related 1
        incr i
      }
      -filter - -hsc { lappend options $word [lindex $args [incr i]] }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  if {!$quiet && !$related} {
    foreach pattern $patterns {
      if {[regexp {^_[0-9a-f]+_p_} $pattern]} {
        continue
      }
      if {[llength [unchecked_$command -quiet {*}$options $pattern]] == 0} {
        check_fail "constraint names nothing: $command $pattern"
      }
    }
  }
  return [unchecked_$command {*}$args]
}

proc read_constraints {file} {
  foreach command $::constraint_lookups {
    rename $command unchecked_$command
    proc $command {args} "lookup_checked $command {*}\$args"
  }
  set status [catch {read_sdc $file} message]
  foreach command $::constraint_lookups {
    rename $command {}
    rename unchecked_$command $command
  }
  if {$status} {
    check_fail "constraints not read: $message"
  }
}

# Asynchronous inputs are bounded by set_max_delay and may go without an input delay.
proc check_constraints {asynchronous_inputs report_dir} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
    check_fail "check_setup: constraints leave gaps (listed above)"
  }
  check_setup -verbose -no_input_delay > $report_dir/input_delays.rpt
  set report [open $report_dir/input_delays.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} {
      check_fail "input $port has no input delay"
    }
  }
  close $report
}

# MACROS
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      check_fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      check_fail "macro $name has orientation [$inst getOrient], allowed: $orientations"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      check_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 20} {
          check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {$open > 20} {
    check_fail "[expr {$open - 20}] more supply pins are not on a supply net"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      check_fail "supply $name has no pin"
    }
  }
}

# UTILIZATION
# Cells with scan flops and taps, plus macros, over the core.
proc report_core_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%%" \
    $cell_area $macro_area $core_area $utilization]
  return $utilization
}

# RAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the RAMs well ahead of the
# registers around them. Their clock pins leave the clock net before the tree is built, and each
# then gets a copy of the nearest leaf buffer that no clock gate feeds, driven from that leaf's own
# input, so that it is clocked with the registers. A RAM behind a clock gate of its own keeps it:
# the gate leaves the clock net instead, and takes the place of the leaf's copy.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      [$iterm getNet] setSigType CLOCK
      lappend detached [list $gate_clock [[$gate_clock getNet] getName] $iterm]
      $gate_clock disconnect
      continue
    }
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
}

# Whether a tree cell is reached from a clock port through buffers and inverters alone, and not
# through a clock gate.
proc ungated {inst} {
  while {1} {
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Leaf buffers are the tree's buffers and inverters that drive register clock pins. Only those
# of the free-running tree can take a RAM.
proc leaf_buffers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [ungated $inst]} {
      dict set leaves [$inst getName] $inst
    }
  }
  return [dict values $leaves]
}

proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]
  set leaves [leaf_buffers]
  foreach entry $detached {
    lassign $entry iterm net_name macro_pin
    if {$macro_pin eq ""} {
      set macro_pin $iterm
    }
    set inst [$macro_pin getInst]
    lassign [$macro_pin getAvgXY] found pin_x pin_y

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    set macro_box [$inst getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set dbu [$block getDbUnitsPerMicron]
    # A RAM behind its own gate takes the strongest gate, since its clock pin loads 25 fF, which
    # the RTL's ICGx1 took 197 ps to drive at SS. The gate stands one buffer above the leaf, where
    # the RAM is clocked a few ps ahead of its registers: at the leaf's own input the RAMs came
    # 30 ps after the registers' mean, and the slice took 300 more hold cells on their inputs.
    if {$iterm ne $macro_pin} {
      set gate [$iterm getInst]
      $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
      set source [input_net $best]
      set driver [$source getFirstOutput]
      if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set source [input_net [$driver getInst]]
      }
      $iterm connect $source
      $gate setLocation [expr {$pin_x + $side * 3 * $dbu}] [expr {$pin_y - 3 * $dbu}]
      $gate setPlacementStatus PLACED
      puts [format "clock: %s gated by %s on %s, above the leaf %s (%.1f um away)" [$inst getName] \
        [$gate getName] [$source getName] [$best getName] [expr {double($best_distance) / $dbu}]]
      continue
    }

    # The buffer and its net take different names: a netlist can't hold a cell and a wire of one
    # name.
    set buffer [odb::dbInst_create $block [$best getMaster] "[$inst getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    foreach term [$best getITerms] {
      set copy_term [$buffer findITerm [[$term getMTerm] getName]]
      if {[$term isInputSignal]} {
        $copy_term connect [$term getNet]
      } elseif {[$term isOutputSignal]} {
        $copy_term connect $net
      }
    }
    $iterm connect $net

    # The copy stands in the rows beside the pin, and legalization moves it to a free site.
    $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] [expr {$pin_y - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s hung on the leaf %s (%.1f um away)" [$inst getName] [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}

# PARTITION CLOCK BALANCE
# The tree builder clocks a partition's pin early by about the partition's clock-to-output delay,
# which left the partitions' registers 12 to 35 ps ahead of the top's own. Buffers before each
# partition's clock pin make up the gap between the top's mean register arrival and the
# partition's, which is its pin's arrival plus the insertion that its timing view gives, at the
# slow corner. A buffer that would bring the partition past the top is left out, because routing
# later moves the partitions' pins a few ps later against the top's registers. A margin keeps
# each partition at least that far ahead at this stage.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[scan [string range $text [string first "(core_clk ^) r " $text]+15 end] %f:%f early late] != 2} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Nets of the free-running tree whose loads lead to a partition's clock pin, through buffers.
proc partition_clock_nets {partitions} {
  set nets {}
  foreach inst $partitions {
    set net [[$inst findITerm core_clk] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net NULL
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

proc top_register_mean {corner} {
  ::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] $corner]
}

proc remove_delay_buffer {buffer} {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc balance_partition_clocks {insertion cell corners {margin 0.0}} {
  set block [ord::get_db_block]
  set ::balance_partition_names {}
  estimate_parasitics -placement
  set slow [lindex $corners 0]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[dict exists $insertion [[$inst getMaster] getName]]} {
      lappend partitions $inst
      dict set ::balance_partition_names [$inst getName] 1
    }
  }

  # Where the tree clocks the partitions later than the top's own registers, every branch that
  # leaves a partition's clock path towards the top's registers takes a delay buffer, one layer
  # at a time, until no partition comes later than the top.
  for {set layer 0} {$layer < 4} {incr layer} {
    set target [top_register_mean $slow]
    set late 0.0
    foreach inst $partitions {
      set gap [expr {$target - [pin_arrival [get_pins [$inst getName]/core_clk] $slow] \
        - [dict get $insertion [[$inst getMaster] getName] $slow]}]
      set late [expr {min($late, $gap)}]
    }
    if {$late >= 0} {
      break
    }
    set count 0
    foreach net [partition_clock_nets $partitions] {
      set paths [dict create]
      foreach net_on_path [partition_clock_nets $partitions] {
        dict set paths [$net_on_path getName] 1
      }
      set branch_pins {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[dict exists $::balance_partition_names [$load getName]]} {
          continue
        }
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $paths [[$output getNet] getName]]} {
          continue
        }
        lappend branch_pins [get_pins [$load getName]/[[$term getMTerm] getName]]
      }
      if {[llength $branch_pins] > 0} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $branch_pins -buffer_name top_clock_delay \
          -net_name top_clock_delay]
        set_dont_touch $buffer
        incr count
      }
    }
    estimate_parasitics -placement
    puts [format "clock: the partitions came up to %.1f ps after the top's registers, %d branches delayed" \
      [expr {-$late}] $count]
  }

  set targets {}
  foreach corner $corners {
    dict set targets $corner [top_register_mean $corner]
  }
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set pin [get_pins $name/core_clk]
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set step 10.0
    while {1} {
      set gap [expr {[dict get $targets $slow] - [pin_arrival $pin $slow] - [dict get $insertion $master $slow]}]
      if {$gap < $step + $margin || $added >= 6} {
        break
      }
      set before [pin_arrival $pin $slow]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_clock_delay \
        -net_name ${name}_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.5}]]]
      estimate_parasitics -placement
      set step [expr {[pin_arrival $pin $slow] - $before}]
      # With a margin, a buffer that leaves the partition less than the margin ahead of the top
      # comes out again.
      if {$margin > 0 && $gap - $step < $margin} {
        remove_delay_buffer $buffer
        estimate_parasitics -placement
        break
      }
      set_dont_touch $buffer
      incr added
    }
    set gaps {}
    foreach corner $corners {
      lappend gaps $corner [format %.1f [expr {[dict get $targets $corner] - [pin_arrival $pin $corner] - [dict get $insertion $master $corner]}]]
    }
    puts "clock: $name takes $added delay buffers, left from the top's mean arrival: $gaps ps"
  }
}

# EARLY CLOCK GATES
# Registers that capture from the chip's input ports meet data that may change right at the mean
# clock arrival, which the ports' zero minimum delay counts from, so a branch clocked after it
# needs delay cells on every input bit. Such clock gates move up the tree by the given number of
# buffers, so that their registers are clocked that much earlier. A buffer left without loads is
# taken out.
proc clock_gates_early {patterns levels} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] == 0} {
    error "clock: no clock gate matches $patterns"
  }

  for {set level 0} {$level < $levels} {incr level} {
    foreach gate $gates {
      set pin [$gate findITerm CLK]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "clock: [$gate getName] has no buffer before it"
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      $pin disconnect
      $pin connect $input
      puts "clock: [$gate getName] moved from [$buffer getName] to [$input getName]"

      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1} {
        set name [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts "clock: $name left without loads and taken out"
      }
    }
  }
}

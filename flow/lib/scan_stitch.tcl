source $flow_dir/$level/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST WALKS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The one signal input of a buffer or inverter, or the clock input of a clock gate.
proc pass_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength [$master getMTerms]] <= 4} {
    return [lindex $inputs 0]
  }
  return ""
}

# Input port at the root of a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm [pass_input [$driver getInst]]
    if {$iterm eq ""} {
      return ""
    }
  }
}

# Register that drives a pin through buffers and inverters only, if there is one.
proc source_register {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [pass_input $inst]
    if {$iterm eq ""} {
      return ""
    }
  }
}

# Register whose D pin is the only load of an output, through buffers and inverters. Scan inputs
# are not counted, since every one still loops back to its own flop.
proc sole_register_load {iterm} {
  while {1} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {[pass_input $inst] eq "" || [string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set iterm $output
      }
    }
  }
}

# Whether a pin is reached from a net through buffers and inverters, as placement repair may
# have put them on the links between partitions.
proc reaches {net target} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {$load eq $target} {
        return 1
      }
      set inst [$load getInst]
      if {![$load isInputSignal] || [pass_input $inst] eq "" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return 0
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# SCAN FLOPS BY CLOCK
set scan_flops [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [list [plain_name $inst] $master_name "asynchronous reset"]
    continue
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    check_fail "scan: [$inst getName] is clocked from '$clock', which has no chains"
    continue
  }
  dict lappend scan_flops $clock $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop that takes its data straight from a register of the other clock and feeds only the
# next flop of its own clock is a synchronizer's first stage. It goes back to a plain flop and
# stays out of the chains, so that it samples the crossing signal in every mode and never ends
# a chain. Held data taken on a synchronized request feeds logic, and stays in the chains.
foreach clock [dict keys $scan_flops] {
  set kept {}
  foreach inst [dict get $scan_flops $clock] {
    set source [source_register [$inst findITerm D]]
    set next ""
    if {$source ne "" && [clock_port [$source findITerm CLK]] ne $clock} {
      set next [sole_register_load [$inst findITerm QN]]
    }
    if {$next eq "" || [clock_port [$next findITerm CLK]] ne $clock} {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    regexp {^SDFHx([1-4])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set drive [expr {min($drive, 3)}]
    set location [$inst getLocation]
    set data [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect $output
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend unscanned [list [plain_name $flop] [[$flop getMaster] getName] "synchronizer first stage"]
  }
  dict set scan_flops $clock $kept
}

# CHAIN ORDER
# Each chain takes a stripe of the flops, west to east, with equal counts. It runs south
# through the western half of its stripe and back north through the eastern half, since
# the scan pins are on the north edge. Inside a half the flops are visited in bands of
# eight rows, alternating west and east.
#
# Inside a window of four bands the flops behind one clock gate follow each other. A hop between two clock
# gates' branches has the skew between them: in the first layouts 2,088 of the slice's 2,923
# such hops needed hold cells, against 2 of its 2,354 hops within one branch.
set band_height [expr {round(8 * 0.27 * $dbu)}]

# The clock gate that drives a flop's clock pin, or "" for a flop on the free-running tree.
proc clock_gate_of {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc serpentine {flops band_height direction} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer -$direction [dict keys $bands]] {
    set sort [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $sort -index 1 [dict get $bands $band]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Each gate's flops in a window of bands go together, in the order of the gates' first flops.
# The sort is stable, so each gate's flops keep the serpentine's order. Gates that the settings
# clock early (early_clock_gates) come last in a window, so that the hops into their flops, which
# are clocked ahead of the others, need no hold delay, and only the hop out of the window does.
proc group_by_gate {order window direction} {
  set windows [dict create]
  foreach flop $order {
    dict lappend windows [expr {[lindex $flop 2] / $window}] $flop
  }
  set early_patterns {}
  if {[info exists ::early_clock_gates]} {
    set early_patterns [lindex $::early_clock_gates 0]
  }
  set grouped {}
  foreach key [lsort -integer -$direction [dict keys $windows]] {
    set rank [dict create]
    set ranked {}
    foreach flop [dict get $windows $key] {
      set gate [lindex $flop 3]
      if {![dict exists $rank $gate]} {
        set offset 0
        foreach pattern $early_patterns {
          if {[string match $pattern $gate]} {
            set offset 1000000
          }
        }
        dict set rank $gate [expr {[dict size $rank] + $offset}]
      }
      lappend ranked [linsert $flop end [dict get $rank $gate]]
    }
    lappend grouped {*}[lsort -integer -index 4 $ranked]
  }
  return $grouped
}

proc chain_orders {insts count band_height} {
  set flops {}
  foreach inst $insts {
    lappend flops [list $inst {*}[center $inst] [clock_gate_of $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set orders {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * [llength $flops] / $count}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {([llength $stripe] + 1) / 2}]
    set down [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height decreasing]
    set down [group_by_gate $down [expr {4 * $band_height}] decreasing]
    set up [serpentine [lrange $stripe $half end] $band_height increasing]
    set up [group_by_gate $up [expr {4 * $band_height}] increasing]
    lappend orders [lmap flop [concat $down $up] {lindex $flop 0}]
  }
  return $orders
}

# CHAIN ENDS
# A scan output that the netlist ties low loses its tie cell, and the buffers behind the tie
# stay. What is returned takes the chain: the input of the first of those buffers, or the
# port's own net.
proc free_output {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set load ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list net $net]
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    set load [pass_input $inst]
    if {$load eq ""} {
      check_fail "scan: $port is driven by [$inst getName], not by a tie cell"
      return [list net $net]
    }
    set net [$load getNet]
  }
  if {$load eq ""} {
    $driver disconnect
    set sink [list net $net]
  } else {
    $load disconnect
    set sink [list iterm $load]
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $sink
}

proc move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# The chain's last net drives the output. A net with loads of its own keeps them, and a buffer
# carries the chain to a port net that has no other driver.
proc finish_chain {net chain} {
  set port [bus_bit scan_out $chain]
  lassign [free_output $port] kind sink
  if {$kind eq "iterm"} {
    move_iterm $sink $net
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    move_iterm [lindex $iterms 0] $sink
    return
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink
  $buffer setLocation {*}[place_near [center [$block findBTerm $port]] [$buffer getMaster]]
  $buffer setPlacementStatus PLACED
}

# Lower left corner for a new cell beside a pin, inside the core. Detailed placement then finds
# it a legal site.
proc place_near {point master} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      check_fail "scan: [[$iterm getInst] getName] [[$iterm getMTerm] getName] was driven by [$inst getName], not by a tie cell"
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc bus_bit {name index} {
  return "$name\[$index\]"
}

# STITCHING
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Scan enable as the SE pins see it, behind the buffer at its port.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  foreach iterm [[[lindex $enable_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_net [$iterm getNet]
    }
  }
}

set rows {}
set summary {}
dict for {clock chains} $scan_chains {
  set partitions [expr {[dict exists $scan_partitions $clock] ? [dict get $scan_partitions $clock] : {}}]
  set flops [dict get $scan_flops $clock]
  if {[llength $flops] < [llength $chains]} {
    check_fail "scan: [llength $flops] flops on $clock for [llength $chains] chains"
    continue
  }
  set orders [chain_orders $flops [llength $chains] $band_height]
  set clock_net [[$block findBTerm $clock] getNet]

  foreach chain $chains order $orders {
    set scan_in [bus_bit scan_in $chain]
    set scan_out [bus_bit scan_out $chain]
    set position 0
    lappend rows [list $chain [incr position] port $scan_in - ""]
    set points [list [center [$block findBTerm $scan_in]]]

    # Chain entry: the scan input port. The first partition's scan input, which the netlist ties
    # low, is taken off its tie and joins the chain after the top's own flops.
    set net [port_net $scan_in]
    if {[llength $partitions] > 0} {
      untie [[$block findInst [lindex $partitions 0]] findITerm $scan_in]
    }

    foreach flop $order {
      move_iterm [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
      lappend points [center $flop]
      lappend rows [list $chain [incr position] flop [plain_name $flop] [[$flop getMaster] getName] ""]
    }

    # Lockup latch: closed while the clock is high, so the next segment, on another clock
    # tree, takes the last flop's value half a cycle late whatever the skew between the trees.
    # It stands beside the pin that it drives, because it opens only on the falling edge.
    set lockup "-"
    if {$clock in $scan_lockup} {
      if {[llength $partitions] > 0} {
        set target [center [[$block findInst [lindex $partitions 0]] findITerm $scan_in]]
      } else {
        set target [center [$block findBTerm $scan_out]]
      }
      set lockup scan_lockup_$chain
      set latch [odb::dbInst_create $block $lockup_master $lockup]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock_net
      $latch setLocation {*}[place_near $target $lockup_master]
      $latch setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${lockup}_q]
      [$latch findITerm Q] connect $net
      lappend rows [list $chain [incr position] lockup $lockup [$lockup_master getName] ""]
    }

    # Entry gate: the first partition's scan input follows the chain only while scan_en is high,
    # as the gated scan outputs of the partitions after it do. With scan_en held low every
    # partition's scan input is then 0, as the RTL ties it.
    if {[llength $partitions] > 0 && $clock in $scan_lockup} {
      set gate scan_in_gate_$chain
      set instance [odb::dbInst_create $block $gate_master $gate]
      [$instance findITerm A] connect $net
      [$instance findITerm B] connect $enable_net
      set net [odb::dbNet_create $block ${gate}_y]
      [$instance findITerm Y] connect $net
      $instance setLocation {*}[place_near [center [[$block findInst [lindex $partitions 0]] findITerm $scan_in]] $gate_master]
      $instance setPlacementStatus PLACED
      lappend rows [list $chain [incr position] gate $gate [$gate_master getName] ""]
    }

    # Partitions in order, whose scan outputs and inputs the netlist already joins.
    if {[llength $partitions] > 0} {
      set entry [[$block findInst [lindex $partitions 0]] findITerm $scan_in]
      move_iterm $entry $net
      lappend points [center $entry]
      foreach partition $partitions next [lrange $partitions 1 end] {
        set inst [$block findInst $partition]
        lappend rows [list $chain [incr position] partition $partition [[$inst getMaster] getName] ""]
        set net [[$inst findITerm $scan_out] getNet]
        if {$next ne "" && ![reaches $net [[$block findInst $next] findITerm $scan_in]]} {
          check_fail "scan: $partition/$scan_out does not reach $next/$scan_in"
        }
      }
      lappend points [center [[$block findInst [lindex $partitions end]] findITerm $scan_out]]
    }

    # Output gate: scan_out follows the chain only while scan_en is high. With scan_en held low in
    # the functional mode the port is a constant, as the RTL ties it, and the path that a lockup
    # latch launches on the falling edge ends at the gate. Chains without a latch get one too, so
    # that no scan output shows a register's unknown state after power-up.
    set gate scan_out_gate_$chain
    set instance [odb::dbInst_create $block $gate_master $gate]
    [$instance findITerm A] connect $net
    [$instance findITerm B] connect $enable_net
    set net [odb::dbNet_create $block ${gate}_y]
    [$instance findITerm Y] connect $net
    $instance setLocation {*}[place_near [center [$block findBTerm $scan_out]] $gate_master]
    $instance setPlacementStatus PLACED
    lappend rows [list $chain [incr position] gate $gate [$gate_master getName] ""]
    finish_chain $net $chain
    lappend points [center [$block findBTerm $scan_out]]
    lappend rows [list $chain [incr position] port $scan_out - ""]

    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set wire [expr {$wire + [distance $from $to]}]
    }
    lappend summary [format "%-5s  %-10s  %5d  %-14s  %8.1f  %s" $chain $clock [llength $order] \
      $lockup [expr {$wire / double($dbu)}] $partitions]
  }
}

# REPORT
set report [open $report_dir/scan_chains.tsv w]
puts $report "chain\tposition\tkind\tname\tcell\tnote"
foreach row $rows {
  puts $report [join $row \t]
}
foreach row $unscanned {
  puts $report [join [list - - unscanned {*}$row] \t]
}
close $report

puts "scan: chain  clock       flops  lockup          wire um  partitions"
foreach line $summary {
  puts "scan: $line"
}
set reasons [dict create]
foreach row $unscanned {
  dict lappend reasons [lindex $row 2] [lindex $row 0]
}
dict for {reason names} $reasons {
  puts "scan: [llength $names] flops stay out of the chains ($reason)"
  if {[llength $names] <= 4} {
    puts "scan:   [join $names {, }]"
  }
}

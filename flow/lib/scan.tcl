# SCAN FLOPS
# SDFH has only QN. A DFFHQN keeps its polarity, and a DFFHQx4 gets an inverter behind QN.
proc scan_master {master_name} {
  if {[regexp {^DFFHQN?(x[1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name [scan_master $master_name]
    if {$scan_name eq ""} {
      continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set inverted [string match DFFHQN* $master_name]
    set output [[$inst findITerm [expr {$inverted ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$inverted} {
      set flop_output $output
    } else {
      set flop_output [odb::dbNet_create $block ${name}_qn]
      regexp {_ASAP7_75t_(R|L|SL)$} $scan_name -> vt
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $flop_output
      [$inverter findITerm Y] connect $output
    }
    # SI stays on the flop's own output until the chains are stitched after placement
    [$flop findITerm QN] connect $flop_output
    [$flop findITerm SI] connect $flop_output
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# TREE CELLS
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# CORE AND FABRIC CLOCK TREES
if {![info exists clock_max_skew]} {
  set clock_max_skew 30
}
clock_tree_synthesis -buf_list $tree_buffers -max_skew $clock_max_skew
if {[info exists early_clock_gates]} {
  clock_gates_early {*}$early_clock_gates
}

# PARTITION CLOCK PINS
set ::clock_tree_built 1
if {![info exists partition_clock_margin]} {
  set partition_clock_margin 0.0
}
if {![info exists partition_delay_cell]} {
  set partition_delay_cell BUFx4f_ASAP7_75t_SL
}
balance_partition_clocks $partition_insertion $partition_delay_cell $platform_corners $partition_clock_margin

# TREE CELLS
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# CORE AND FABRIC CLOCK TREES
clock_tree_synthesis -buf_list $tree_buffers -max_skew 30

# PARTITION CLOCK PINS
set ::clock_tree_built 1
balance_partition_clocks $partition_insertion BUFx4f_ASAP7_75t_SL $platform_corners

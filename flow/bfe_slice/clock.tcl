# TREE CELLS
# SLVT buffers keep the insertion delay near 220 ps at SS, against 320 ps with RVT, so the 5%
# derates take less from the port paths.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# CORE CLOCK TREE
set ram_clocks [detach_macro_clocks {fakeram_256x64 fakeram_256x128 fakeram7_256x256} clk]
# With a skew limit of 30 ps the tree builder left the clock gates' branches up to 16 ps apart at
# FF, and a scan hop between two branches then needed hold cells. At 20 ps they lie closer.
clock_tree_synthesis -buf_list $tree_buffers -max_skew $partition_max_skew
hang_macro_clocks $ram_clocks

# TREE CELLS
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# CORE AND FABRIC CLOCK TREES
# The partitions' clock pins are sinks whose timing views give their insertion delay. The tree
# clocks each pin early by that delay, so the copy builder's egress registers and every other
# partition register arrive with the front end's own registers.
clock_tree_synthesis -buf_list $tree_buffers -max_skew 30

# CHAINS
# Eight core chains, each ending in a lockup latch at its scan output.
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}
set scan_lockup {core_clk}
set scan_partitions {}

# CHAINS
# The core chains run through the top's own flops first and then through the partitions west
# to east. The fabric chain stays in the top.
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
  fabric_clk {8}
}
set scan_lockup {core_clk}
set scan_partitions {
  core_clk {u_slice0 u_slice1 u_slice2 u_slice3 u_copy}
}

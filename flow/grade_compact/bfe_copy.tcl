# COMPACT PART
# The low-power part's settings, then the outline.
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_copy.tcl
source [file dirname [file normalize [info script]]]/outline.tcl

# SCAN INPUT HOLD CELLS
# As in the slice.
set scan_input_hold_trim 5

# CLOCK TREE
# As in the slice: the tree falls from 391 to 197 buffers (75.3 to 45.9 um2) and hold cells from
# 374 to 280.
set partition_max_skew 30

# COMPACT PART
# The low-power part's settings, then the outline.
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_slice.tcl
source [file dirname [file normalize [info script]]]/outline.tcl

# POWER GRID
# At 66% the core is 73.44 um wide and the loop channel between the mask halves 10.32 um, so
# its rows run 6.32 um between the RAMs' halos, from x = 44.512 um. This offset sets one M5
# strap pair 0.30 um in from each end of them, where release 1.4's offset would leave a single
# pair in them, 4.2 um from their east end.
set m5_strap_offset 4.85

# SCAN INPUT HOLD CELLS
# The worst setup paths ran from the scan inputs, whose hold cells the route stage sizes to
# hold_margin + 5 ps in whole HB cells. The last one left up to 20 ps of hold slack at FF against
# 21 ps of setup at SS, and the scan hops into the slices were the top's worst paths too. The
# last cell goes, or steps down to a smaller one, where 5 ps of hold slack stay.
set scan_input_hold_trim 5

# CLOCK TREE
# A skew bound of 30 ps takes the tree from 360 to 186 buffers (65.4 to 40.6 um2), and in this
# outline hold repair needs fewer cells too (640 to 539), while flat hold at FF stays at +8.2 ps.
set partition_max_skew 30

# MEMORY DERIVATIVE
# The low-power part's settings, then the floorplan of the slice with one mask table.
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_slice.tcl
set slice_floorplan [file dirname [file normalize [info script]]]/slice_floorplan.tcl

# POWER GRID
# The table channel's rows run from 2 um east of the table's pin edge to 2 um west of the
# neighbor RAM, x = 43.458 to 53.856 um. This offset sets its two M5 strap pairs 2.5 um in from
# either end, at x = 45.958 and 51.358 um, where the low-power part's offset would leave one pair
# 0.6 um from the channel's west end and the other 4.8 um from its east end.
set m5_strap_offset 0.598

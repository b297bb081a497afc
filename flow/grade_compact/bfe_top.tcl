# COMPACT PART
# The low-power part's settings, then the outline.
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_top.tcl
source [file dirname [file normalize [info script]]]/outline.tcl

# TOP OUTLINE
# 37 rows more than the partitions, as in release 1.0: 3.84 um south and 6.15 um north of them.
# The front-end region keeps release 1.0's area (25.056 x 154.98 um) at the lower height.
set top_rows [expr {$partition_rows + 37}]
set front_end_width 28.08

# HOLD MARGIN
# With 5 ps the top took 824 hold cells, 5.2% of its placed cells, 676 of them behind the header
# inputs, and 786 (5.0%) with 3 ps, before the partitions' scan input trim. With that trim and
# 3 ps it takes 670 (4.3%), and flat hold at FF keeps +8.1 ps in both modes.
set hold_margin 3

# PARTITION CLOCK PINS
# With 7 ps routing left u_slice0 and u_slice1 11.0 and 12.5 ps behind the top's registers at
# SS, against the 10 ps target. With 12 ps the partitions come 8.9 ps ahead to 1.7 ps behind.
set partition_clock_margin 12

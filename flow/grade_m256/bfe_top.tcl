# MEMORY DERIVATIVE
# The low-power part's settings.
source [file dirname [file normalize [info script]]]/../grade_lp/bfe_top.tcl

# SUPPLY BUMPS
# Both rails' bumps stand in the same columns, 40 um apart, VDD at y = 20 + 40j and VSS at
# y = 40 + 40j. The model of releases 1.0 to 1.5 set the VSS columns 20 um east of the VDD ones, so the
# front-end strip, which draws most of the top's own current, had no VSS landing, and the
# compact top's worst VSS node stood 43 um from one (runs note Compact part: top supply drop
# and global-route overflow).
set bump_offsets {VDD {0.5 0.5} VSS {0.5 1.0}}

# PLACEMENT
# Global placement weighs routing demand as well as timing. With timing alone, global routing
# overflowed by one track in six gcells of the front end, each beside an M7 strap pair whose
# via stacks to the rails take M2 and M3 tracks, as in the low-power top (runs note Memory
# derivative: top).
set place_options {-routability_driven -routability_target_rc_metric 0.9}

# PARTITION CLOCK PINS
# The tree left u_slice1 and u_slice2 20.5 and 21.1 ps ahead of the top's registers at SS. A
# BUFx4f at a slice's clock pin moves it 19.8 ps at SS and 10.8 ps at FF, too far for the 7 ps
# margin, so it came out again, and routing brought the two slices to 10.6 and 11.0 ps ahead at
# FF, past the 10 ps target. A BUFx12f moves it 11.2 and 7.4 ps (steps measured on the tree
# stage's database), which the margin keeps.
set partition_delay_cell BUFx12f_ASAP7_75t_SL

# HOLD MARGIN
# With the placement above the top took 976 hold cells (6.3% of its placed cells), 765 of them
# on input ports and 161 on scan inputs, against 645 and 80 in the low-power top. Repair works
# to 3 ps of hold slack, as in the compact part, where flat timing kept +7 ps at FF.
set hold_margin 3

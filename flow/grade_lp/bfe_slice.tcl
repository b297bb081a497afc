# SPARE CELLS
# Two clusters over the lane output stage, one with a scan flop, as in the 1.2 GHz grade.
set spare_region_pattern {u_output.*}
set spare_columns 1
set spare_rows 2
set spare_flop_every 2

# SETUP MARGIN
# The part keeps setup slack at sign-off for metal ECOs, so repair works to 25 ps.
set setup_margin 25

# POWER GRID
# The channel between the mask RAMs holds its rows' rails up to the first M5 strap, since the
# straps in the RAMs' halos stop there. With release 1.2's offset one strap pair stood 3.7 um in
# from the west end, and a clock buffer at that end read 0.90% of static drop against the 0.8%
# bar. This offset sets the channel's two pairs about 1.9 um in from either end.
set m5_strap_offset 0.95

# HOLD MARGIN
# The scan inputs' minimum budget of 0 takes hold cells between each pin and its first flop,
# which the route stage sized to 10 ps of margin, and the worst of them left 18 ps of setup at
# sign-off against the part's 20 ps. A margin of 3 ps gave 25 ps of setup and 6 ps of hold.
set hold_margin 3

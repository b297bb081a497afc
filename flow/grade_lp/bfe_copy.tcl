# SPARE CELLS
# Two clusters over the label stage, one with a scan flop, as in the 1.2 GHz grade.
set spare_region_pattern {u_label_stage.*}
set spare_columns 1
set spare_rows 2
set spare_flop_every 2

# SETUP MARGIN
# The part keeps setup slack at sign-off for metal ECOs, so repair works to 25 ps.
set setup_margin 25

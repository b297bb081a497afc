# SPARE CELLS
# Eight clusters over the front end, two columns by four rows, with a scan flop in every other
# one, as release 1.1 added them by ECO.
set spare_region_pattern {u_frontend.*}
set spare_columns 2
set spare_rows 4
set spare_flop_every 2

# SETUP MARGIN
# The part keeps setup slack at sign-off for metal ECOs, so repair works to 25 ps.
set setup_margin 25

# CLOCK TREE
# As in the 1.2 GHz grade: the header entries capture from the input ports, whose minimum delay
# counts from the mean clock arrival, so their gates move up the tree by one buffer, and the
# skew limit keeps the gated branches close. With release 1.2's tree the top took 1,699 hold
# cells on its input ports.
set early_clock_gates {{u_frontend.u_buffer.g_entry*.u_gate.u_icg} 1}
set clock_max_skew 10

# PARTITION CLOCK PINS
# Routing clocked the partitions 16 to 20 ps later against the top's registers at SS than the
# tree stage estimated, which put two of them past the 10 ps target. Each partition is left at
# least 7 ps ahead at the tree stage.
set partition_clock_margin 7

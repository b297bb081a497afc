# CLOCK TREE
# The header entries capture from the input ports, whose minimum delay of 0 counts from the mean
# clock arrival, and the tree clocked their gates 24 ps after the reference register at FF. Their
# gates move up the tree by one buffer. Two buffers moved the top's mean arrival with them, since
# the entries hold a quarter of its registers, and left the partitions out of balance.
set early_clock_gates {{u_frontend.u_buffer.g_entry*.u_gate.u_icg} 1}

# The tree builder spends the skew that -max_skew allows on setup. With 30 ps the gated branches
# lay 21 ps apart at FF, and scan hops between them took 156 hold cells; 10 ps left 143.
set clock_max_skew 10

# SPARE CELLS
# Eight clusters over the front end, two columns by four rows, with a scan flop in every other
# one, as release 1.1 added them by ECO.
set spare_region_pattern {u_frontend.*}
set spare_columns 2
set spare_rows 4
set spare_flop_every 2


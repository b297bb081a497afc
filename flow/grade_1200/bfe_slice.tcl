# SPARE CELLS
# Two clusters over the lane output stage, one with a scan flop. Over the mask loop they took
# sites from its critical cone, and the slice lost 40 ps.
set spare_region_pattern {u_output.*}
set spare_columns 1
set spare_rows 2
set spare_flop_every 2

# SCAN INPUTS
# The lockup latch before each chain holds scan_in for half a period, so no hold delay stands
# between the pin and the first flop, and the pin takes a buffer of its own.
set buffer_scan_inputs 1

source $flow_dir/lib/partition.tcl

# LAYERS
set signal_layers M2-M6

# MACROS
set macro_orientations {R0}

# CONSTRAINTS
set asynchronous_inputs {}

# POWER GRID
set power_grid $flow_dir/lib/partition_grid.tcl
set strap_pitch 5.4
set m5_strap_offset 2.7

# PLACEMENT
set place_density 0.60

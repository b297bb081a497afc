source $flow_dir/lib/partition.tcl

# PARTITION VIEWS
# The partitions stand in as blocks, by the abstracts of their placed layouts. Each partition's
# views are in VIEWS if it is given, else beside the top's own build folder.
foreach partition {bfe_slice bfe_copy} {
  if {[info exists ::env(VIEWS)]} {
    set view_dir $::env(VIEWS)
  } else {
    set view_dir [file dirname [file dirname $::env(OUT_DIR)]]/$partition/views
  }
  read_lef $view_dir/$partition.lef
  read_liberty $view_dir/${partition}_[string tolower $platform_corner].lib
}

# LAYERS
set signal_layers M2-M7

# MACROS
set macro_orientations {R0}

# CONSTRAINTS
# The reset pins are asynchronous and bounded by set_max_delay alone.
set asynchronous_inputs {core_rst_n fabric_rst_n}

# POWER GRID
set power_grid $flow_dir/bfe_top/grid.tcl

# PLACEMENT
set place_density 0.60

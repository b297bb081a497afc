source $flow_dir/lib/partition.tcl

# PARTITION VIEWS
# The partitions stand in as blocks, by the abstracts and timing views of their routed layouts.
# Each partition's views are in VIEWS if it is given, else beside the top's own build folder.
foreach partition {bfe_slice bfe_copy} {
  if {[info exists ::env(VIEWS)]} {
    set view_dir $::env(VIEWS)
  } else {
    set view_dir [file dirname [file dirname $::env(OUT_DIR)]]/$partition/views
  }
  read_lef $view_dir/$partition.lef
  foreach corner $platform_corners {
    set view $view_dir/${partition}_[string tolower $corner].lib
    read_corner_liberty $corner $view
    set file [open $view]
    if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} [read $file] -> insertion]} {
      error "setup: $view gives no clock insertion"
    }
    close $file
    dict set partition_insertion $partition $corner $insertion
  }
}

# OUTLINE
# The front-end region west of the partitions, the plain channels between them, and the die
# height in rows, which leaves a strip north of the partitions for the clock trunk.
set front_end_width 25.056
set channel_width 8.208
set top_rows 574

# LAYERS
set signal_layers M2-M7

# MACROS
set macro_orientations {R0}

# CONSTRAINTS
# The reset pins are asynchronous and bounded by set_max_delay alone.
set asynchronous_inputs {core_rst_n fabric_rst_n}

# POWER GRID
set power_grid $flow_dir/bfe_top/grid.tcl
set m7_strap_offset 2.0         ;# middle of the first M7 strap
set m7_strap_pitch 10.8
set m7_pair_reach 1.296         ;# from the first strap's middle to the far edge of the second

# SUPPLY BUMPS
# The chip's bumps for the sign-off IR drop: each rail's on a 40 um grid, landing on M9 within 12 um.
set bump_pitch 40.0
set bump_landing 12.0

# PLACEMENT
set place_density 0.60

# CLOCK TREE AND REPAIR
set clock_layers M4-M7
set hold_margin 5            ;# flat timing reads hold inside a level up to 5 ps worse

# ROUTING
# Global routing keeps a fifth of the lower layers' tracks for pin access and M5 to M7 nearly whole.
set route_adjustments {M2-M4 0.20 M5-M7 0.10}

# SPEED GRADE
# A speed grade's build names a folder of settings, which follow the level's own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)/$level.tcl
}

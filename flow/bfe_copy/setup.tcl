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

# CLOCK TREE AND REPAIR
set clock_layers M4-M6
set hold_margin 5            ;# flat timing reads hold inside a level up to 5 ps worse

# ROUTING
# Global routing keeps a fifth of the lower layers' tracks for pin access. Over the RAMs only
# M5 and M6 pass, so these keep nearly all their tracks.
set route_adjustments {M2-M4 0.20 M5-M6 0.10}

# SPEED GRADE
# A speed grade's build names a folder of settings, which follow the level's own.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)/$level.tcl
}

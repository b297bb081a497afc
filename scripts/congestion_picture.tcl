set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [concat {fakeram_256x128 fakeram_256x64 fakeram7_256x32} [expr {[info exists ::env(PART_MACROS)] ? $::env(PART_MACROS) : ""}]] {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)
set def_sha [string range [lindex [exec sha256sum $::env(DEF)] 0] 0 11]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion picture: $::env(DEF) has no gcell grid"
}
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

# GCELL USAGE
# The router's own capacity and usage of each gcell fill the grid that the DEF gives, so that the
# map is that of the global-route stage and not of a new route. A gcell at 100% has no track left.
set table [open $::env(GCELLS)]
if {[gets $table] ne "layer\tdirection\tcolumn\trow\tcapacity\tusage"} {
  error "congestion picture: $::env(GCELLS) lacks its header"
}
set layers {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  lassign $fields name direction column row capacity usage
  set layer [$tech findLayer $name]
  if {[llength $fields] != 6 || $layer eq "NULL" || $direction ne [$layer getDirection]
      || ![string is integer -strict $column] || $column < 0 || $column >= $columns
      || ![string is integer -strict $row] || $row < 0 || $row >= $rows
      || ![string is double -strict $capacity] || ![string is double -strict $usage]} {
    error "congestion picture: unparsed line in $::env(GCELLS): $line"
  }
  if {$name ni $layers} {
    lappend layers $name
    set layer_direction($name) $direction
  }
  set capacity_of($name,$column,$row) $capacity
  set usage_of($name,$column,$row) $usage
  $grid setCapacity $layer $column $row $capacity
  $grid setUsage $layer $column $row $usage
}
close $table
foreach name $layers {
  if {[llength [array names capacity_of $name,*]] != $columns * $rows} {
    error "congestion picture: $::env(GCELLS) does not cover the $columns x $rows gcells on $name"
  }
}

# MACROS
# Under a macro's obstruction the router counts the layer as full. Such gcells leave the layer
# out, so that over a RAM the map shows the layers that pass over it. A gcell over its capacity
# there stays in.
proc gcell_span {lines low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[lindex $lines $index] >= $low && [lindex $lines [expr {$index + 1}]] <= $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  return [list $first $last]
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} {
      continue
    }
    set name [$layer getName]
    set x0 [$obstruction xMin]
    set x1 [$obstruction xMax]
    set y0 [$obstruction yMin]
    set y1 [$obstruction yMax]
    if {$orient ni {R0 MY MX R180}} {
      error "congestion picture: [$inst getName] stands in $orient"
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lassign [gcell_span $grid_x [expr {$x + $x0}] [expr {$x + $x1}]] first_column last_column
    lassign [gcell_span $grid_y [expr {$y + $y0}] [expr {$y + $y1}]] first_row last_row
    for {set column $first_column} {$column >= 0 && $column <= $last_column} {incr column} {
      for {set row $first_row} {$row >= 0 && $row <= $last_row} {incr row} {
        if {$usage_of($name,$column,$row) <= $capacity_of($name,$column,$row)} {
          set capacity_of($name,$column,$row) 0
          set usage_of($name,$column,$row) 0
          $grid setCapacity $layer $column $row 0
          $grid setUsage $layer $column $row 0
        }
      }
    }
  }
}

# PANELS
# One panel for each direction over all its layers, and one for each of the three top layers.
set horizontal {}
set vertical {}
foreach name $layers {
  lappend [string tolower $layer_direction($name)] $name
}
set panels [list horizontal All Horizontal $horizontal "horizontal [join $horizontal { }]" \
  vertical All Vertical $vertical "vertical [join $vertical { }]"]
foreach name [lrange $layers end-2 end] {
  lappend panels [string tolower $name] $name All [list $name] $name
}

# DISPLAY
# Gcells under half their capacity are not drawn, so that the placed cells show through.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowMin 0
gui::set_heatmap Routing ShowMax 1
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 170

# The longer side of the die takes 900 pixels, with 170 pixels above it for the captions and the
# colour scale.
set pixel [expr {max([$die dx], [$die dy]) / 900.0 / $dbu}]
set left [expr {[$die xMin] / double($dbu) - 10 * $pixel}]
set right [expr {[$die xMax] / double($dbu) + 10 * $pixel}]
set bottom [expr {[$die yMin] / double($dbu) - 10 * $pixel}]
set top [expr {[$die yMax] / double($dbu)}]

proc caption {line text} {
  gui::add_label [expr {$::left + 10 * $::pixel}] [expr {$::top + (160 - 24 * $line) * $::pixel}] $text "left center" white 13
}

# OUTLINES
# The die and the macros are outlined on each panel afterwards, since the heat map covers the
# layout's own outlines. The table also gives the panels in their order. Each macro is named by its
# wrapper.
file mkdir $::env(PANEL_DIR)
set panel_table [open $::env(PANEL_DIR)/panels.tsv w]
puts $panel_table [format "area\t%.4f\t%.4f\t%.4f\t%.4f" $left $bottom $right [expr {$top + 170 * $pixel}]]
puts $panel_table [format "die\t%.4f\t%.4f\t%.4f\t%.4f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set macro_labels {}
foreach inst $macros {
  set box [$inst getBBox]
  puts $panel_table [format "macro\t%.4f\t%.4f\t%.4f\t%.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend macro_labels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [regsub {\.[^.]*$} [$inst getName] {}]
}
foreach {panel layer direction panel_layers title} $panels {
  puts $panel_table "panel\t$panel.png"
}
close $panel_table

set first 1
foreach {panel layer direction panel_layers title} $panels {
  gui::clear_labels
  if {$first} {
    caption 1 "$::env(CAPTION), global route"
    caption 2 "DEF sha256 $def_sha"
    caption 3 "+N: a gcell N tracks over its capacity"
    set first 0
  }
  caption 5 "$title, usage over capacity"
  foreach {x y name} $macro_labels {
    gui::add_label $x $y $name center white 11
  }

  # Each gcell over its capacity carries the tracks it lacks.
  set peak 0.0
  set peak_at {0 0}
  set hot 0
  set over 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set capacity 0.0
      set usage 0.0
      set excess 0.0
      foreach name $panel_layers {
        set capacity [expr {$capacity + $capacity_of($name,$column,$row)}]
        set usage [expr {$usage + $usage_of($name,$column,$row)}]
        set excess [expr {$excess + max(0.0, $usage_of($name,$column,$row) - $capacity_of($name,$column,$row))}]
      }
      if {$capacity == 0} {
        continue
      }
      set ratio [expr {$usage / $capacity}]
      if {$ratio > $peak} {
        set peak $ratio
        set peak_at [list $column $row]
      }
      if {$ratio >= 0.9} {
        incr hot
      }
      if {$excess > 0} {
        incr over
        set x [expr {([lindex $grid_x $column] + [lindex $grid_x $column+1]) / 2.0 / $dbu}]
        set y [expr {([lindex $grid_y $row] + [lindex $grid_y $row+1]) / 2.0 / $dbu}]
        gui::add_label $x $y [format "+%g" $excess] center white 10
      }
    }
  }
  lassign $peak_at column row
  puts [format "congestion %s: peak %.0f%% in the gcell at (%.2f, %.2f) um, %d gcells at 90%% or more, %d over capacity" \
    $title [expr {100 * $peak}] [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}] $hot $over]

  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing rebuild
  save_image -resolution $pixel -area [list $left $bottom $right [expr {$top + 170 * $pixel}]] $::env(PANEL_DIR)/$panel.png
}

# OVERFLOW
foreach name $layers {
  foreach key [lsort -dictionary [array names usage_of $name,*]] {
    lassign [split $key ,] name column row
    if {$usage_of($key) > $capacity_of($key)} {
      puts [format "overflow %s in the gcell at (%.2f, %.2f) um: usage %g of %g" $name \
        [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}] $usage_of($key) $capacity_of($key)]
    }
  }
}
puts "congestion picture: $::env(CAPTION), global route, DEF sha256 $def_sha, panels [join [lmap {panel layer direction panel_layers title} $panels {set panel}] { }]"

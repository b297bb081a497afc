set out_dir $::env(OUT_DIR)

read_db $out_dir/grt.odb

# GCELL USAGE
# Capacity and usage of every gcell on every routing layer, as the last global route left them.
# The usage counts the tracks that blockages and the layer adjustments take.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "grt_export: grt.odb holds no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set lines [list "layer\tdirection\tcolumn\trow\tcapacity\tusage"]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set layer_lines {}
  set total 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      set total [expr {$total + $capacity}]
      lappend layer_lines [format "%s\t%s\t%d\t%d\t%g\t%g" [$layer getName] [$layer getDirection] $column $row $capacity $usage]
    }
  }
  if {$total > 0} {
    lappend lines {*}$layer_lines
  }
}
if {[llength $lines] == 1} {
  error "grt_export: the gcell grid of grt.odb has no capacity on any layer"
}

set table [open $out_dir/grt_gcells.tsv w]
puts $table [join $lines \n]
close $table
write_def $out_dir/grt.def
puts "grt_export: $columns x $rows gcells"

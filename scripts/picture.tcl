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

# At the top the supply nets would hide the cells. A partition's picture shows its RAMs, pins and
# straps, and leaves out the signal wires.
if {[info exists ::env(BLOCK_LEFS)] && $::env(BLOCK_LEFS) ne ""} {
  save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
} else {
  save_image -width 700 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
}

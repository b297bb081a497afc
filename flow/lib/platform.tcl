set platform_dir $::env(FLOW_HOME)/platforms/asap7
# CORNER names the one corner of a session, and CORNERS the corners of a repair session.
if {[info exists ::env(CORNER)]} {
  set platform_corners $::env(CORNER)
} elseif {[info exists ::env(CORNERS)]} {
  set platform_corners $::env(CORNERS)
} else {
  set platform_corners SS
}
set platform_corner [lindex $platform_corners 0]
set platform_vts {R L SL}

# TECHNOLOGY AND CELLS
# A part that places macros beyond release 1.2's three names them in PART_MACROS.
set platform_macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
if {[info exists ::env(PART_MACROS)]} {
  lappend platform_macros {*}$::env(PART_MACROS)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $platform_macros {
  read_lef $platform_dir/lef/$macro.lef
}

# TIMING VIEWS
# A session with several corners, as the repair stages have, names each library's corner.
# The standard cells go first, because the first library sets the units of the constraints.
if {[llength $platform_corners] > 1} {
  define_corners {*}$platform_corners
}
proc read_corner_liberty {corner file} {
  if {[llength $::platform_corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}
foreach corner $platform_corners {
  foreach vt $platform_vts {
    set lib $platform_dir/lib/NLDM/asap7sc7p5t
    read_corner_liberty $corner ${lib}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_corner_liberty $corner ${lib}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_corner_liberty $corner ${lib}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_corner_liberty $corner ${lib}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_corner_liberty $corner ${lib}_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  # The macros have a typical view only, which stands in at every corner.
  foreach macro $platform_macros {
    read_corner_liberty $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# CELL CHOICE
# Repair picks from what synthesis may use, and SDFH stays free to be sized.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

# FILL CELLS
# A gap takes fillers of the threshold flavor of the cells beside it.
set platform_fill_cells {}
foreach vt $platform_vts {
  lappend platform_fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

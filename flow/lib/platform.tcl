set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform_vts {R L SL}

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}

# TIMING VIEWS
# The standard cells go first, because the first library sets the units of the constraints.
foreach vt $platform_vts {
  set lib $platform_dir/lib/NLDM/asap7sc7p5t
  read_liberty ${lib}_INVBUF_${vt}VT_${platform_corner}_nldm_220122.lib.gz
  read_liberty ${lib}_AO_${vt}VT_${platform_corner}_nldm_211120.lib.gz
  read_liberty ${lib}_OA_${vt}VT_${platform_corner}_nldm_211120.lib.gz
  read_liberty ${lib}_SIMPLE_${vt}VT_${platform_corner}_nldm_211120.lib.gz
  read_liberty ${lib}_SEQ_${vt}VT_${platform_corner}_nldm_220123.lib
}
# The macros have a typical view only, which stands in at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# CELL CHOICE
# Repair picks from what synthesis may use, and SDFH stays free to be sized.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails join the M7 straps directly, so the top has no M5 or M6 straps to block
# the channels and pin bands. M8 and M9 form the mesh under the bumps. The cut pitches keep
# V6 and V8 cuts as far apart as the DRC deck asks, which pdngen's defaults do not.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M7 pairs keep 1 um from the east edge, where the copy pins stand, since their via stacks
# to the rails would crowd the pins' line ends. One more pair feeds the rows of the east margin.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set m7_pairs [expr {int(floor(($die_width - 1.0 - $m7_strap_offset - $m7_pair_reach) / $m7_strap_pitch)) + 1}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_strap_pitch -offset $m7_strap_offset \
  -number_of_straps $m7_pairs
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_strap_pitch \
  -offset [expr {$die_width - 1.0 - $m7_pair_reach}] -number_of_straps 1
# The front end's rows draw most of the top's own current, and with pairs 10.8 um apart its
# rails dropped 1.4% between them. A second set of pairs stands halfway between the first over
# the front-end region.
set front_end_pairs [expr {int(floor(($front_end_width - 1.0 - $m7_strap_offset - $m7_strap_pitch / 2 - $m7_pair_reach) / $m7_strap_pitch)) + 1}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_offset + $m7_strap_pitch / 2}] -number_of_straps $front_end_pairs
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' M6 straps are their supply pins.
define_pdn_grid -name partitions -macro -cells {bfe_slice bfe_copy} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

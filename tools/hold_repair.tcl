# HOLD REPAIR HOOK
# laypnr's repair_timing pads ends that already meet the hold margin unless -hold_missed_only is
# given. On the top's global routes it reported "Found 17 endpoints with hold violations" and then
# "Inserted 1421 hold buffers". With the option only the ends under the margin are padded.
proc repair_hold {margin} {
  unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
}

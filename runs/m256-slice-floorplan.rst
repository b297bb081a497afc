Memory derivative: slice floorplan
==================================

The memory derivative (``make GRADE=m256``) is the low-power part of
release 1.4 with each slice's forwarding mask table in one fakeram7_256x256
(33.25 x 84 um) in place of the two fakeram_256x128 halves (16.72 x 84 um
each). The new macro has all 523 signal pins on one 84 um edge, on M4: the
256 read pins in its lowest 37 um (y 0.05 to 36.8 um in the macro), the 256
write pins from 39.7 to 76.5 um, then the address, the enables and the
clock. The halves had 128 read pins each, one on each side of the loop
channel between them.

Outline
-------

The part keeps release 1.4's slice outline (80.784 x 144.990 um, core
76.464 x 144.450 um), pin slots and feedthroughs, so the top keeps its
floorplan and bus plan. With the part's netlist the floorplan reads:

::

   outline: cells 2579.7 um2, macros 3495.2 um2, core width 75.833 um
   outline: the netlist fills release 1.4's core to 55.7% (about, with the row-end taps)
   utilization: cells 2650.8 um2, macros 3495.2 um2, core 11045.2 um2, 55.6%

The starting utilization is 55.6% (1.4: 56.0%), inside 56% +/- 0.5 point,
so the outline stays. The floorplan script computes the figure and would
widen the core to 56% if it fell outside.

Trials
------

Each trial was judged at global route (``make GRADE=m256 grt-bfe_slice``,
4 threads) on the same netlist. Overflow is the router's final congestion
report after repair, in tracks.

.. table:: Slice floorplan trials at global route

   =====  ==========================================  ========  ==========  =========  ===============
   trial  macros and placement                        overflow  tightest    die over   setup / hold SS
                                                                area        100%       (ps)
   =====  ==========================================  ========  ==========  =========  ===============
   1.4    two halves facing across the loop channel   2 (M4,    119%        6.2%       -
          (low-power part, for comparison)            M6)
   1      neighbor RAM west (MY, pins east), table    1 (M6)    119%        3.1%       +28.0 / +14.0
          east (R0, pins west)
   2      table west (MY, pins east), neighbor RAM    1 (M2)    113%        1.1%       +37.1 / +5.5
          east (R0, pins west)
   3      2, with regions for the loop's mask         449       135%        13.1%      -34.2 / +4.5
          registers and the write register
   4      2, with a 40% partial blockage below the    0         110%        1.2%       +34.0 / +12.3
          table's pin edge
   =====  ==========================================  ========  ==========  =========  ===============

- Trial 1 faced the table's pins west, across the table channel from the
  neighbor RAM. The placer kept the loop below the table (its registers at
  x 27 to 59 um, y 28 to 69 um), so the 256 read nets ran from the pin edge
  over the table's south-west corner on M5 and M6 (the tightest area at
  x 41 to 43 um, y 76 to 79 um).
- Trial 2 mirrors it. The table's read pins face east, over the open rows
  below the neighbor RAM and toward the lane output stage and the east
  edge's lane pins. Demand fell by about 5,000 tracks and the share of the die over 100% from
  3.1% to 1.1%. One M2 edge stayed over at (43.9, 51.3) um, 2.4 um east of
  the pin edge and 9 um below the table, where the read and write nets that
  run down beside the pin edge turn into the logic below the macro band.
- Trial 3 grouped the loop's remaining and copy_bits registers (544) in the
  rows that face the read pins, and the 256 write-data registers in the
  table channel beside the write pins. Both groups were honoured, but the
  loop then stood away from the queue and output logic it feeds: 449 tracks
  over and -34 ps. We dropped the regions.
- Trial 4 keeps trial 2 and limits the rows where the nets turn (x 43.958 to
  49.458 um, y 40.72 to 60.72 um) to 40% cells. The blockage starts 0.5 um
  clear of the end caps of the rows that stop 2 um from the pin edge, since
  a first try from the pin edge itself put fixed end caps under it and
  legalization stopped. No edge is over, and detailed routing started from
  this database.

The neighbor RAM stands at the core's top, against the east margin, with its
pins west. Its 64 read pins then face the same channel as the table's write
pins, where the compact part's neighbor RAM faced the west margin and 65 nets
crossed the mask half to reach it. The table channel is 14.398 um wide. Its
rows run from x = 43.458 to 53.856 um, and an M5 strap offset of 0.598 um
puts its two pairs 2.5 um in from either end. The M6 pairs keep release
1.4's pitch and offset over the whole slice. The north pins (clock, reset,
scan) enter over the table channel between two M5 pairs, as they entered over
the loop channel before.

Result
------

``make GRADE=m256 layout-bfe_slice`` then routed the slice with 0 design-rule
violations. The sign-off run of bfe_slice-m256 (local, before the part's own
checks had been built, so its faults and record checks were not yet able to
pass) gave:

.. table:: Slice, memory derivative against the low-power part

   ========================  ==============  ==============
   figure                    1.4 lp          m256
   ========================  ==============  ==============
   SRAM macros per slice     3               2
   setup slack, SS           +24.6 ps        +37.1 ps
   hold slack, FF            +5.9 ps         +5.9 ps
   static IR, VDD / VSS      -               0.39% / 0.38%
   SLVT share                21.2%           21.8%
   power at TT (bench)       10.54 mW        9.80 mW
   wire length               255,727 um      237,226 um
   ========================  ==============  ==============

The worst IR node of both rails is a clock buffer at (75.06, 110.2) um,
beside the neighbor RAM's east end.

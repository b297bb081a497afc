Compact part: top supply drop and global-route overflow
=======================================================

Two weaknesses of release 1.5's compact part, traced on its released layouts. Neither
changes a layout here; each ends with what the next compact layout would try.

What was read: the sign-off folders bfe_top-compact and bfe_top-lp of the fresh-clone
release run of release 1.5 (commit b5bc604, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release``), whose DEFs are byte for byte those of release 1.5 (top
d3b20eaecef9) and release 1.4 (low-power top); the global-route databases of the compact
build at commit 27fdb02, whose final DEFs equal release 1.5's (slice 87315f103b1d, top
d3b20eaecef9). The figures come from ``make ir-trace`` (scripts/ir_trace.py),
``make GRADE=compact picture-congestion-bfe_slice`` and ``picture-congestion-bfe_top``
(the gcell table of flow/stages/grt_export.tcl) and ``make GRADE=compact
slice-m6-crossings`` (scripts/wire_crossings.py). Each script fails on a bad input
(``make ir-trace-bad``, ``make GRADE=compact slice-m6-crossings-bad``), and both were
seen to fail there. No what-if drop analysis was run: the proposals below are not
measured.

The top's VSS drop
------------------

The sign-off drop analysis reads 1.00% on VSS in release 1.5 against 0.89% in
release 1.4 (bar 1.2%), and 0.58% against 0.62% on VDD.

.. table:: worst nodes (make ir-trace on the two release runs)

   =====================================  ==========================  ==========================
   figure                                 1.4 (bfe_top-lp)            1.5 (bfe_top-compact)
   =====================================  ==========================  ==========================
   VSS worst node                         FILLER_8_169 (9.15, 2.43)   clkbuf_leaf_32_core_clk
                                                                      (4.91, 12.69)
   VSS drop                               6.20 mV (0.89%)             6.97 mV (1.00%)
   nearest VSS landing                    45.6 um, at (42.0, 34.0)    42.8 um, at (42.0, 34.0)
   nearest VDD landing to that node       14.0 um                     12.2 um
   nearest VSS M7 strap (pair)            1.75 um (x = 7.400)         2.49 um (x = 7.400)
   nearest VSS M8 / M9 strap              0.16 / 2.85 um              0.42 / 2.91 um
   cell power within 20 um of the node    0.329 mW                    0.575 mW
   of it clock buffers                    0.207 mW                    0.383 mW
   VSS source points                      210                         210
   VDD worst node                         u_copy pin (400.68, 75.21)  u_slice2 pin (238.90, 67.11)
   VDD drop                               4.37 mV (0.62%)             4.05 mV (0.58%)
   front-end region                       25.056 x 154.98 um          28.08 x 138.24 um
   front-end cells with power             10,879                      11,179
   front-end power                        2.105 mW                    2.152 mW
   front-end current per um2              0.777 uA                    0.795 uA
   =====================================  ==========================  ==========================

Excerpts of the sign-off IR reports (ir/VSS.log of each run):

::

   bfe_top-lp
   Net              : VSS
   Total power      : 5.32e-02 W
   Average IR drop  : 2.69e-03 V
   Worstcase IR drop: 6.20e-03 V
   Percentage drop  : 0.89 %
   bfe_top-compact
   Net              : VSS
   Total power      : 5.21e-02 W
   Average IR drop  : 2.71e-03 V
   Worstcase IR drop: 6.97e-03 V
   Percentage drop  : 1.00 %

Cause of the asymmetry. The grid is symmetric: each M7 pair is a VSS strap and a VDD strap
1.024 um apart, and M8 and M9 alternate VSS and VDD at 5 um. The bump model is not. The
flow's source points (flow/lib/power_sources.tcl) put VDD bumps at (20 + 40i, 20 + 40j) um
and VSS bumps at (40 + 40i, 40 + 40j) um, each landing on the M9 straps within 6 um. So the
front-end region, a strip along the west edge where the top's own cells draw 84% of their
power (2.152 of 2.557 mW), has a column of VDD landings inside it (M9 at x = 17 um) and none of VSS: the
first VSS column stands at x = 42 um, east of the strip, and its lowest landing 34 um up.
The SW corner of the front end, where both worst VSS nodes lie, is 12 to 14 um from a VDD
landing and 43 to 46 um from a VSS one. VDD's worst node is a partition's supply pin, where
the top's grid meets a slice's or the copy builder's own; the front end's VDD drop stays
below it. That is a flow setting that differs between the rails, and it is a finding for
the next layout, not for this release.

Cause of the rise from 0.89% to 1.00%. The VSS landings are the same 210 points in both
releases, the grid near the corner is the same (M7 pairs at the same x, M8 and M9 at the
same offsets), and the front end's power per um2 is within 2.3% (0.795 against 0.777 uA
per um2). What changed is where the front end's current sits. The region keeps release
1.0's area in a strip 3 um wider and 17 um shorter, and its clock tree took 229 leaf
buffers in the strip against 215, 47 of them within 41 by 40 um of the SW corner against
42. The cell power within 20 um of the worst node rose from 0.329 to 0.575 mW, 0.383 mW of
it in clock buffers (0.207 in 1.4); over the corner's 41 by 40 um box, from 0.515 to
0.653 mW, the clock share from 0.291 to 0.413 mW. That current has to reach the one VSS
landing at (42, 34) across M8 and M9.

What the next layout would change, in order of the cause:

- The bump model: give the west column both rails, alternating along it (VDD and VSS
  landings 20 um apart in y at x = 20 um), or shift the VSS grid by half a pitch in x so
  that a VSS column stands inside the front-end strip. The package's bump map decides
  this; the flow's model should follow it, with the same offset for both rails at the
  die's edges.
- The front end's clock buffers: they are 59% of the front end's power (1.274 of
  2.152 mW; 1.241 of 2.105 in 1.4). Keep the tree's leaf buffers off the die's SW corner
  (a placement blockage of a few um at the corner, or leaves pulled towards their sinks'
  centroid).

Global-route overflow entering detailed routing
-----------------------------------------------

The rule is no overflow before detailed routing. The compact slice enters it with 9 gcell
edges over by one track, and the top with 2; both route clean (0 DRC, 0 antenna). The
gcells are 0.57 um square. Positions are the gcells' lower-left corners.

.. table:: overflowing gcell edges at the end of the global-route stage

   =====  =====  ===================  ===========  ==========================================
   level  layer  gcell (um)           usage        where
   =====  =====  ===================  ===========  ==========================================
   slice  M6     (40.47, 47.31)       10 of 9      over u_mask_low, at its east edge, beside
                                                   the loop channel
   slice  M6     (41.61, 46.74)       9 of 8       same
   slice  M6     (41.61, 60.99)       10 of 9      same
   slice  M6     (41.61, 94.62)       10 of 9      same, in the neighbor RAM's rows
   slice  M6     (41.61, 107.73)      9 of 8       same, in the neighbor RAM's rows
   slice  M6     (41.04, 108.30)      10 of 9      same, in the neighbor RAM's rows
   slice  M3     (49.02, 42.75)       17 of 16     the loop channel's south mouth, within
                                                   1.3 um below the mask RAMs
   slice  M3     (49.02, 43.32)       17 of 16     same
   slice  M3     (49.59, 43.32)       17 of 16     same
   top    M2     (1.14, 45.03)        16 of 15     front end, at the west edge's header
                                                   input pins, beside the VSS M7 strap at
                                                   x = 2.0 um
   top    M3     (22.23, 52.44)       17 of 16     front end, beside the M7 pair at
                                                   x = 23.6 um, whose gcell has 15 tracks
   =====  =====  ===================  ===========  ==========================================

The slice's nine are not at pin slots: its pins stand on its west and east edges, and the
nine lie 40 to 50 um in from them. Its M6 edges sit at the 10.32 um loop channel's west
mouth, over the last gcells of u_mask_low (x 25.792 to 42.512 um, pins on its east edge,
facing the channel). One of the top's two is at pin slots: the M2 edge lies 1.1 um in from
the west edge, where the header inputs' pins stand (hdr_data[176] and hdr_data[177] at
y = 45.136 and 45.392 um, on M6).

The slice's M6. Over the mask RAMs, M1 to M4 are blocked, so every east-west wire of the
macro band (y 43.968 to 127.968 um) takes M6. Of the macro band's gcells over u_mask_low,
2,717 of 4,292 are at capacity on M6, against 1,179 of 4,440 over u_mask_high. The routed
wires show why (make GRADE=compact slice-m6-crossings):

.. table:: M6 nets crossing the middle of each mask RAM in the macro band

   ====================================  ===================  ===================
   nets                                  x = 34 (u_mask_low)  x = 61 (u_mask_high)
   ====================================  ===================  ===================
   all                                   902                  775
   from an input port buffer             252                  60
   to an output port buffer              136                  427
   on u_mask_low's own pins              150                  0
   on u_neighbor_ram's pins              65                   0
   on a lane station                     365                  190
   ====================================  ===================  ===================

The 150 nets on u_mask_low's pins have 142 of their other instances west of the RAM, so
they cross the RAM from its pins on the east edge to the west zone. The neighbor RAM
(R0, pins on its west edge at x = 8.2 um) has 65 nets whose other instances are in the loop
channel and on u_mask_low: each crosses both RAMs on M6. The wires come down from M6 to the
RAM's pins and the channel's cells in the last gcells before the channel, where the table's
edges are.

The next compact layout would try, at that cause: turn the neighbor RAM to MY, so its pins
face east and its 65 nets stop crossing it; keep the logic that u_mask_low's pins drive and
read (the 142 instances west of it) in the loop channel or south of the RAMs by a placement
region, which takes up to 150 wires off M6 over u_mask_low; and judge it by the M6 count
over u_mask_low at global route.

The slice's M3. The three edges are at the loop channel's south mouth, where the channel's
upright traffic meets the logic band below the RAMs; M3 is at capacity, or within two
tracks of it, in every gcell across the channel's width in the four rows there. The kit note on the placer filling channels between SRAMs and global routing then
overflowing at their mouths applies; the next layout would try a soft placement blockage
over the mouth (1 to 2 um below the RAMs' south edge across the channel).

The top's two. In the front-end region 2,016 of the 12,100 M3 gcells are at capacity. The
M3 edge is in the gcell west of the M7 pair at x = 23.6 um, whose via stacks to the rails
take one M3 track in the next gcell (15 tracks against 16). The M2 edge is between the
header input pins on the west edge and the VSS strap at x = 2.0 um, where the header
inputs' port buffers and their hold cells stand (with a 5 ps margin, 676 of the top's hold
cells stood behind the header inputs; runs note Compact part: closure). The next layout would try a partial placement blockage along the
west edge's first 2 um, so that the port buffers and their hold cells spread east of the
strap, and one beside each M7 pair over the front end.

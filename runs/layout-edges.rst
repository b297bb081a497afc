Layout 2: routing at the partition and die edges
================================================

The first routed top left 172 violations after detailed routing. All stood at
the north edges of the partitions, at their clock, reset and scan pin groups,
or at the top's own north edge beside the AHB pins::

    violation type: Short
        srcs: net:scan_lockup_6_q inst:u_slice0
        bbox = (75.1250, 148.8000) - (75.2030, 148.8320) on Layer M6
    violation type: Lef58EolKeepOut
        srcs: net:ahb_haddr[8] net:VDD
        bbox = (2.7600, 154.7370) - (2.7780, 154.7800) on Layer M5

Partition north pins
--------------------

The partitions' rows ran from edge to edge, so the top and bottom rails and
their via stacks to the M5 straps stood half outside the die (M5 by 23 nm).
The abstract blocks every layer over the bounding box of all shapes, and so
also over the 23 nm strip just outside the north pins. Every wire that the top
brought down to an M5 pin crossed that strip. The partitions' rows now stop one
row short of the south and north edges (535 rows of the 537 that the height
holds), and the abstract ends at the die.

Top pins beside the M7 straps
-----------------------------

The top's M7 straps reach the rails through stacks of vias whose M5 and M6
pads stand at every rail, the last one 0.27 um from the north edge. Where an
AHB pin stood beside a strap, its line end came within 43 nm of a pad. The
north pins now keep 0.3 um from each M7 strap pair, and ``core_clk`` moves
east to the next free track if it falls on one.

The second run left 62 violations at the east edge, where the copy pins met
the pads of an M7 pair at 423.95 to 424.50 um, 0.16 um from the edge. The M7
pairs now stop 1 um from the east edge, and one more pair, placed 1 um inside
it, feeds the rows of the east margin.

Global route
------------

The first global route of the slice, with a quarter of every layer's tracks
held back, overflowed on 428 gcell edges, mostly on M6 over the low mask
half, where only M5 and M6 pass over the RAMs. Over the RAMs the upper layers
now keep nearly all their tracks, and the lower ones a fifth.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks on gcell edges)
     - Detailed route violations
   * - bfe_slice, 0.25 on M2 to M6
     - 434 on 428
     - not routed
   * - bfe_slice, 0.25 on M2 to M4, 0.10 on M5 and M6
     - 1 on 1
     - 0
   * - bfe_slice, 0.20 on M2 to M4, 0.10 on M5 and M6
     - 0
     - 0
   * - bfe_copy, 0.25 on M2 to M4
     - 2 on 2
     - 0
   * - bfe_copy, 0.20 on M2 to M4
     - 0
     - 0
   * - bfe_top, partitions edge to edge
     - 2 on 2
     - 172
   * - bfe_top, rows inside the edges, pins clear of the straps
     - 1 on 1
     - 62
   * - bfe_top, M7 pairs 1 um from the east edge
     - 1 on 1, then 5 on 5 after hold repair
     - 0

Overflow here counts against the reduced capacity. In every case the router
reported free tracks on the full capacity of the edges it named.

Not fixed
---------

The top still overflows by a track or a few in the front-end region (tightest
gcell at 14.8, 78.7 um), where the header's hold cells crowd the rows. Lower
adjustments (0.15 on M2 to M4, or 0.05 above M3) moved it between 1 and 4
tracks and no further. Detailed routing of that region is clean.

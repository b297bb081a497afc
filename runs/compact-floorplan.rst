Compact part: floorplan
=======================

The compact part is the low-power part of release 1.4 (release 1.2's RTL
with both patches and the RAM clock gates, release 1.2's constraints and
bench) in smaller outlines. It builds with ``make GRADE=compact`` in
build/grade_compact from flow/grade_compact/, which takes the low-power
part's settings first. The die is the target: release 1.4's top is
424.656 x 154.980 um (65,813 um2), and this part's goal is 58,500 um2 at
889 ps with the long side east-west between 2.6:1 and 3.4:1.

Plan
----

The partitions' cores follow from the synthesized netlist at the starting
utilization (cells with scan flops counted, taps and macros over the core),
as in release 1.0. The netlist is the low-power part's: 2,591.3 um2 of cells
and 3,511.2 um2 of RAM in the slice, 2,421.7 and 351.1 um2 in the copy
builder.

- Utilization goes from 56% to 66%. A slice then needs a core of about
  9,350 um2. Its three RAMs stand side by side along the north edge, so its
  core can be no narrower than 63.12 um of RAMs and margins plus an 8 um
  loop channel, 71.1 um.
- The top keeps about 3:1, so the partitions must lose height as well as
  width. At 58,500 um2 and 2.6:1 the die can be at most 150 um high. At
  475 rows (128.25 um) a slice core at 66% is 73.44 um wide, which leaves a
  10.32 um loop channel between the mask halves (13.344 um in 1.4), and the
  top comes to 57,271 um2 at 3.0:1.
- The macros keep release 1.0's places: the neighbor RAM against the west
  margin, the low mask half mirrored so that its pins face east into the
  loop channel, and the high mask half facing west across it. The find-first-
  set and mask fanout stand in the channel and below the mask halves, whose
  bottom edge moves from 60.720 to 43.968 um.
- The M5 strap offset of 1.4 (0.95 um) was set for an 80.784 um slice. At
  73.44 um the channel's rows run 6.32 um between the RAMs' halos, from
  x = 44.512 um, and an offset of 4.85 um puts one strap pair 0.30 um in
  from each end of them.
- The top's front-end region keeps release 1.0's area, 28.08 x 138.24 um
  (3,882 um2) against 25.056 x 154.98 um (3,883 um2), so its cells stay
  near 84%. Channels (8.208 um), the north strip (6.15 um), the south strip
  (3.84 um) and the east margin (4.32 um) are those of 1.0.

.. table:: Outlines (um, um2; utilization at the floorplan)

   =========  =================  ======  =================  ======  ===========
   level      die 1.4            area    die 1.5            area    start util
   =========  =================  ======  =================  ======  ===========
   bfe_slice  80.784 x 144.990   11,713  77.760 x 128.250    9,973  56% -> 66%
   bfe_copy   39.312 x 144.990    5,700  38.016 x 128.250    4,876  56% -> 66%
   bfe_top    424.656 x 154.980  65,813  414.288 x 138.240  57,271  -
   =========  =================  ======  =================  ======  ===========

Pin budget
----------

Each slice edge carries 1,668 pin rows: four lanes of 332 bits, the done,
drain and credit pulses (12 rows) and the 328-bit dispatch bus. The copy
builder's west pins take the same slots. In release 1.0 the slots were every
second M6 track over the whole edge and every second M4 track below the
macro band, 1,720 slots at 144.99 um. At 128.25 um the same rule gives about
994 M6 and 424 M4 slots, 1,418 in all, 250 short.

The first layout took every M4 track below the macro band (1,840 slots).
Global routing then overflowed on 19 gcell edges below the low mask half,
all of them on the columns of the M5 strap pairs. Each strap pair joins the
rails with an M2 to M5 via stack at every row edge, and the stack's 24 nm M4
pad blocks the two M4 tracks beside the rail, so a bus wire on such a track
has to leave it at every strap. With every track taken there is no track to
leave to. The M6 strap pairs block their own tracks in the same way.

The plan's slots therefore lie only on tracks that run clear of both: M6
tracks at least 0.048 um from an M6 strap pair and M4 tracks at least
0.048 um from a rail, of which a share is taken, spread evenly along the
edge. With 80% of the free M6 tracks and 70% of the free M4 tracks the
slice has 1,752 slots, about 1,368 on M6 and 384 on M4, for its 1,668 rows.
Groups of four stay on one layer, so the channel jog of one slot between
partitions stays as in release 1.0.

Judged at global route
----------------------

Each scheme was laid out from floorplan to global route on the slice
(scratch copies, 4 threads). Overflow is the router's final total by layer,
WNS the flow's func setup slack at SS on the global routes.

.. table:: Slice at global route by pin scheme

   ================================  ====  =====  =================================  =======
   scheme                            rows  slots  overflow (M2, M3, M4, M5, M6)      WNS ps
   ================================  ====  =====  =================================  =======
   release 1.4 (low-power part)      537   1,720  0, 0, 1, 0, 1                       22.8
   every M4 track                    475   1,840  5, 2, 8, 0, 4                       25.5
   every M4 track                    490   1,956  6, 1, 3, 0, 2                       25.1
   every free M6 track over RAMs     475   1,828  5, 10, 2, 2, 41                     13.5
   75% of free M6, 85% of free M4    475   1,752  2, 1, 2, 0, 1                       29.8
   80% of free M6, 70% of free M4    475   1,752  0, 0, 0, 0, 2                       28.0
   70% of free M6, 100% of free M4   475   1,752  3, 0, 5, 0, 2                       27.2
   70% of free M6, 80% of free M4    490   1,720  0, 1, 0, 0, 8                       20.0
   ================================  ====  =====  =================================  =======

The chosen scheme (80% and 70%) left two M6 edges over capacity by one
track each, at (41.6, 53.6) and (41.6, 56.4) um on the low mask half's pin
edge, where release 1.4's two lay at the same edge near the north end. The
copy builder at 66% routed globally with no overflow, and the top at 512
rows with one M3 edge.

The settings that closed timing later (Compact part: closure) changed the
slice's tree and repair, and its global route in the committed layout ends
with 9 edges over capacity by one track (M3 2, M5 1, M6 6), all on the low
mask half's pin edge and at the loop channel's south mouth. The top ends
with 2 (M3) and the copy builder with none. Detailed routing was run on
them as they were, and every level routes with no design rule violation
and no antenna violation.

The congestion map of the committed slice at global route
(doc/pictures/bfe_slice_compact_congestion.png, ``make GRADE=compact
picture-congestion-bfe_slice``, DEF sha256 47d4348d3d9f of grt.odb) shows
the cost of the smaller outline. M6 over the low mask half, the only
horizontal layer there, is nearly full, and M5 in the loop channel and M4
in the logic below the mask halves run at 80% or more. In a map of the
first compact layout M6 over the low mask half averaged 95% against 73% in
release 1.4, and M5 in the loop channel 80% against 67%.

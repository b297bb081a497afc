Quintet-BFE release 1.3
=======================

Release 1.3 adds a 1.2 GHz speed grade of release 1.2. Every level is
implemented again from the RTL of release 1.2 and closed at an 833 ps core
period, in the outlines of release 1.0, with the function and every cycle
count unchanged. The 1.125 GHz part stays as released: ``make`` still
rebuilds its layouts byte for byte, and its sign-off configurations run
beside the grade's. The README gives the release commit in section Release 1.3 (1.2 GHz grade) and the
sign-off verdicts in section Sign-off.

What stays
----------

- The RTL of release 1.2: rtl/ with both patches of eco/, applied to a copy
  in build/grade_1200/source. No third patch was needed, since no report
  called for an RTL change: every path class closed by physical means.
- The bench of release 1.2, with every run of its sign-off (12, +test=order
  among them, and 16 bench items), unchanged.
- The cycle counts: a 4-cycle loop, 16 cycles from a header to its first
  copy with a spread of 0 over the slices, and 1000 copies and 665 headers
  per 1000 cycles in the bench, which at 1.2 GHz is 1.2 G copies/s. The
  grade's sign-off runs measure them from the same bench.
- The outlines (the specification's die-area goals), the partitions' places,
  the four 8.208 um channels, the 13 SRAM macros and the routing layers
  (partitions M1 to M6, the top to M7, M8 and M9 for supply). The floorplan
  scripts are those of release 1.2.
- The top's port budgets in absolute terms: header inputs 400 ps, copy
  outputs 355 ps, AHB-Lite 833 ps on the 600 MHz fabric clock, each with a
  minimum of 0.

How the grade is built
----------------------

``make GRADE=1200 TARGET`` runs any level target for the grade in
build/grade_1200, so the folders, stamps and layouts of releases 1.0 to 1.2
are not touched. Each level reads constraints/LEVEL_1200*.sdc and, after its
own flow settings, flow/grade_1200/LEVEL.tcl. ``make signoff`` builds the
release and then the grade, and runs the sign-off configurations
bfe_slice-1200, bfe_copy-1200 and bfe_top-1200 after those of release 1.2.
Each includes its level's locked limits and adds the grade's clock entry and
a goal that holds the core clock's period figure at 0.833 ns; the top takes
the grade's partitions as hardened blocks. ``make handoff`` writes the
grade's package beside the release's, in build/grade_1200/handoff.

What changed, by level
----------------------

The baseline (runs note Grade 1200 baseline: release 1.2 at 833 ps) is the
flow and constraints of release 1.2 with only the period and the budgets
that follow from it changed. Each change below answers a class of that run.

Constraints, every level
~~~~~~~~~~~~~~~~~~~~~~~~

- Core period 833 ps in func, with the specification's uncertainty of 27 ps
  for setup and 8 ps for hold; the fabric clock (600 MHz) and the shift mode
  (100 MHz) as before.
- Partition port budgets derived again for 833 ps from flat timing: 389 ps
  each side of a channel, 417 ps outside (Partition port budgets, section
  1.2 GHz grade). The copy builder's egress keeps the top's 355 ps.
- Scan hops: the partitions' scan_in minimum delay is now the hold that the
  driving lockup latch guarantees, half a period less the channel (388 ps
  in func, 3900 ps in shift), plus 8 ps, and scan_out's minimum the negative
  of that. At the baseline the zero minimum made hold repair put two delay
  cells (141 ps at SS) on a scan input, and that hop was the worst path of
  the slice (+5.6 ps at global route) and, through the slices' timing views,
  of the top (+5.2 ps). After the change no scan hop binds.
- The top's crossing bound (set_max_delay between the core and fabric
  clocks' registers) is one core period, 833 ps.

Flow, partitions
~~~~~~~~~~~~~~~~

- A plain buffer (BUFx2) beside each scan input pin, as every port that
  switches must have, kept from setup repair. In the released layouts hold
  repair put a delay cell there instead, which the new scan_in minimum no
  longer calls for.
- Spare cells in the flow: two clusters in each partition, over the slice's
  lane output stage and over the copy builder's label stage, one of them
  with a scan flop, each with the gates of release 1.1's top clusters. They
  are placed after global placement and the scan chains, their inputs tied,
  the gates kept from repair. Over the slice's mask loop they took sites
  from its critical cone and cost 40 ps, so they moved to the output stage.

Gains at the end (sign-off, SS): the slice's worst path moved from the scan
hop to the mask loop's find-first-set, and the copy builder's from a lane
input into a clock gate to a lane input into its FIFO's occupancy.

Flow, top
~~~~~~~~~

- The partitions are FIXED, in the places of release 1.0.
- Spare cells placed by the flow, eight clusters over the front end (two
  columns, four rows, a scan flop in every other one), as release 1.1's mix
  and clusters, no longer by ECO.
- Header entries' clock gates one buffer up the tree. At the baseline the
  tree clocked them 33 ps after the reference register at FF, and the top
  kept 1,091 hold cells (7.0%), 955 of them behind the input ports. With the
  move, 847 (5.5%), 656 behind the ports. Their cost is setup on the header
  valid bit into the entries' clock gates, now the top's worst path
  (+48.3 ps at sign-off).
- The tree's skew bound lowered from 30 ps to 10 ps: with 30 ps the gated
  branches lay 21 ps apart at FF, and the scan hops between them took 156
  hold cells; with 10 ps, 143.
- In each window of a scan chain the registers behind the early gates come
  last, so that the hops into them, which are clocked ahead of the others,
  need no hold delay, and only the hop out of the window does.

The top's hold cells stay over 5%. Each header bit needs about 22 ps of
delay at FF against the reference register, because a launch from it gets
no reconvergence credit, and no clock tree inside the port skew window
(41.65 ps) clears the repair's margin. The runs note Grade 1200: the top's
hold cells gives the analysis and the two further layouts tried, with
1,308 and 1,487 hold cells.

Figures
-------

Release 1.2 at 889 ps against the grade at 833 ps. Sign-off figures come
from the runs named under Sign-off below; the baseline's from the flow's
own timing at global route (runs note Grade 1200 baseline: release 1.2 at
833 ps).

.. list-table:: Worst setup path, func mode at SS
   :header-rows: 1

   * - Level
     - 1.2 at 889 ps (sign-off)
     - Grade baseline at 833 ps (global route)
     - Grade at 833 ps (sign-off)
   * - bfe_slice
     - +39.9 ps, scan_in[1] to write_data[42] (scan hop)
     - +5.6 ps, scan_in[6] to lane_station[2].data[2] (scan hop)
     - +47.3 ps, u_loop.remaining_bytes[29] to u_loop.position[1]
       (find-first-set)
   * - bfe_copy
     - +35.8 ps, scan_in[2] to g_lane[0].u_fifo.g_entry[0].data[12] (scan
       hop)
     - +13.7 ps, lane_in[996] to g_lane[3].u_fifo.g_entry[1].u_gate (lane
       input into a clock gate)
     - +54.8 ps, lane_in[333] to g_lane[1].u_fifo.occupancy[2] (lane
       input into its FIFO)
   * - bfe_top
     - +49.4 ps, u_slice3/scan_out[3] to u_copy/scan_in[3] (scan hop)
     - +5.2 ps, u_slice1/scan_out[5] to u_slice2/scan_in[5] (scan hop)
     - +48.3 ps, hdr_valid to g_entry[1].u_gate (header port into
       the entries' clock gate)

.. list-table:: Figures by level, release 1.2 at 889 ps and the grade at 833 ps
   :header-rows: 1

   * - Figure
     - bfe_slice 1.2
     - bfe_slice grade
     - bfe_copy 1.2
     - bfe_copy grade
     - bfe_top 1.2
     - bfe_top grade
   * - Power at TT, bench workload (mW)
     - 18.21
     - 18.89
     - 7.14
     - 7.68
     - 84.70 (whole design)
     - 88.38 (whole design)
   * - SLVT share of the cells
     - 19.5%
     - 22.7%
     - 16.4%
     - 20.6%
     - 10.2%
     - 10.1%
   * - Hold cells (share of placed cells)
     - 641 (3.6%)
     - 639 (3.5%)
     - 350 (2.8%)
     - 418 (3.2%)
     - 801 (5.2%)
     - 847 (5.5%)
   * - Placed cells
     - 17,990
     - 18,414
     - 12,574
     - 12,950
     - 15,333
     - 15,299
   * - Starting utilization in the fixed outline
     - 55.9%
     - 55.9%
     - 55.8%
     - 55.8%
     - 
     - 
   * - Final utilization (sign-off)
     - 60.1%
     - 60.3%
     - 61.7%
     - 62.4%
     - 84.1%
     - 84.1%
   * - Static IR drop (sign-off)
     - 0.42%
     - 0.33%
     - 0.33%
     - 0.35%
     - 1.09%
     - 1.13%
   * - Static IR drop, macro power scaled to 1.2 GHz (own estimate)
     - 
     - 0.34% (at most 0.35%)
     - 
     - 0.35% (at most 0.37%)
     - 
     - 1.15% (at most 1.20%)

Over the whole design the SLVT share rose from 17.7% to 20.5%, against the
specification's 32%. The slices' cells grew by 424 and the copy builder's
by 376, mostly hold cells at the scan inputs and repair buffers, and the
starting utilization stayed at 55.9% and 55.8% (cell area 2,660.8 and
2,466.9 um2 against 2,658.8 and 2,467.0).

Power rose by 3.7% in the slice, 7.6% in the copy builder and 4.3% over
the whole design, less than the clock's 6.7%. The macros' own power counts once from
their views, which follow the clock, and once from the locked macro power,
which is the 1.125 GHz full-rate figure and is not scaled in the sign-off.
Scaled by 1200/1125, it adds 0.43 mW to each slice, 0.07 mW to the copy
builder and 1.80 mW to the whole design (+2.0%). Static drop is linear in
the currents, so with every current raised by at most that factor on the
macros the drop rises by at most 6.7%, which bounds it; spreading the extra
current like the rest gives the estimate. The top's bound, 1.204%, lies just
over the specification's 1.2%.

The slices' IR drop reads lower than in 1.2 (0.33% against 0.42%) with more
power; the grid and supply sources are those of 1.2, and we have not traced
the difference.

All figures of the grade come from the release runs under Sign-off, and the
hold cells, SLVT, cells and starting utilization from ``make GRADE=1200
hold-cells`` and ``make GRADE=1200 check-targets`` on the same layouts; the
1.2 figures from the release runs of bfe_slice, bfe_copy and bfe_top-metal
in the same ``make signoff`` and its own checks.

Sign-off
--------

From a fresh clone of commit e99dbd8 with an empty build folder, ``make
-j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the
release bars on bfe_slice, bfe_copy and bfe_top-metal of release 1.2, with
their layouts byte for byte 1.2's, and on bfe_slice-1200, bfe_copy-1200 and
bfe_top-1200 (31 checks each), in 69 minutes. Each grade run ran the locked
bench of 1.2 with its 12 runs, planted its level's own-check faults and held
its figures to runs/signoff.csv. The flat timing of the grade passed at SS
and FF in both modes (func setup +33.7 ps, hold +10.1 ps; shift +425.7 ps
and +10.1 ps), as did the scan shift check, the target check, the latency
probe and the bus plan, each also failing on its bad input. ``make
handoff`` then wrote both packages, each GDS reading back with its 5
partition instances and 13 RAMs resolved, and ``signoff lock`` passed. The
runs note Release 1.3 sign-off runs gives the verdicts, figures and the
grade top's check list.

Sign-off summary
----------------

Every level of release 1.2 and of the 1.2 GHz grade of release 1.3 is
signed off. From a fresh clone of commit e99dbd8 beside the locked limits,
with an empty build folder, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release`` rebuilt every level and gave SIGNOFF PASS with the
release bars on all six configurations, in 69 minutes: bfe_slice (31
checks), bfe_copy (31) and bfe_top-metal (32, the top of 1.2, with both
partitions as hardened blocks and its [frozen] table against the 1.1 top),
each at 889 ps with layouts byte for byte those of release 1.2, and
bfe_slice-1200, bfe_copy-1200 and bfe_top-1200 (31 each) at 833 ps, in the
func and shift modes at SS, TT and FF, with the specification's die-area
goals. The runs note Release 1.3 sign-off runs has the verdicts, figures and
the grade top's check list. runs/signoff.csv holds the figures, and each run
held its figures to it. signoff/pending lists one open item of the
project's own, the grade top's hold cells. ``signoff lock`` passed in the
same clone. The tops of releases 1.0 and 1.1 keep their own configurations
(bfe_top and bfe_top-eco), which ``make signoff-bfe_top`` and ``make
signoff-bfe_top_eco`` run; the second gave SIGNOFF PASS at commit 3658558.

Open
----

- The grade's top keeps 847 hold cells, 5.5% of its placed cells, against
  the specification's 5% (signoff/pending, row hold-cells-bfe_top_1200;
  ``make GRADE=1200 hold-cells`` fails there). Release 1.2's top has 801
  (5.2%).
- The static IR drop with the locked macro power scaled to 1.2 GHz is the
  project's own estimate, not a sign-off run: the locked macro power is the
  1.125 GHz full-rate figure, and the sign-off adds it to the macros' own
  power unscaled. Its upper bound for the top, 1.204%, lies just over the
  specification's 1.2%; the estimate that spreads the extra current like the
  rest is 1.15%.
- The SRAMs' timing views are typical only, so their paths, power and IR are
  estimates, as in every release.

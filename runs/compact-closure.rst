Compact part: closure
=====================

The compact part's partitions at 66% and 475 rows (Compact part:
floorplan) route clean in the first full layout, with setup to spare on
every functional path. What bound each level was the scan inputs' hold
cells, and at the top the clock balance between its partitions and its own
registers. Figures are the flow's own timing at the final stage (5%
derates, one corner a session) unless a line says sign-off.

Scan inputs
-----------

In func mode a partition's scan inputs arrive 640 ps after the mean clock
arrival at most and 0 ps at least, since the chain before them ends in a
lockup latch in the partition to the west. The flop that starts a chain is
often behind a clock gate, so hold repair pads the input with HB cells.
In the first compact slice, scan_in[5] reached lane_station[1].data[35]/SI
through three of them:

.. table:: scan_in[5] to lane_station[1].data[35]/SI, first compact slice

   ========  ===========  ============  ===========  ===========
   cell      type         added at      delay SS ps  delay FF ps
   ========  ===========  ============  ===========  ===========
   hold7115  HB3xp67      clock tree    79.4         31.2
   hold7116  HB1xp67      clock tree    36.5         14.1
   hold7278  HB1xp67      route         35.6         14.3
   ========  ===========  ============  ===========  ===========

Setup on that path read +20.8 ps at SS (sign-off +22.2 ps, the level's
worst) while its hold slack at FF read +20.2 ps in a session of one corner
and +21.1 ps in the route stage's session of two. The route stage repairs
hold to hold_margin + 5 ps (8 ps in this part, 10 ps in release 1.2) in
whole cells, and its HB1 left 12 ps more than that. The HB cells are about
2.5 times slower at SS than at FF, so each ps of hold slack left over at FF
costs about 2.5 ps of setup at SS. The reference register is not the cause
here: the two sessions' references lie 0.9 ps apart at FF.

The low-power slice's worst path of release 1.4 has the same cause. Its
final database gives scan_in[3] to lane_station[0].data[14]/SI through an
HB3 and an HB2 with +21.3 ps of hold slack at FF, where sign-off read
+24.6 ps of setup. Release 1.2's +39.9 ps on that class was not traced
here.

The slice's top-level twin is the scan hop from one slice's lockup latch to
the next slice's scan input, which the top times through the slice's view.
It was the first compact top's worst path (+17.0 ps).

The fix is a step of the route stage (flow/lib/repair.tcl,
trim_scan_input_holds), which a part's settings turn on with
scan_input_hold_trim. After the route stage's hold repair it takes the last
hold cell of each scan input. Where the worst hold slack through it, less
its own delay, keeps 5 ps, the cell comes out. Otherwise it steps down
through the smaller HB cells while 5 ps stay. Its nets are then routed
again with the repair's other changes. The other parts do not set it, so
their layouts are unchanged.

.. table:: Trim in the compact part's layouts (route stage log)

   =========  ========  ================  ===================
   level      cell      change            hold slack left ps
   =========  ========  ================  ===================
   bfe_slice  hold7058  HB2 to HB1        5.3
   bfe_slice  hold7060  HB2 to HB1        8.2
   bfe_slice  hold7063  HB4 to HB3        5.9
   bfe_copy   hold3038  taken out         6.4
   bfe_copy   hold2865  HB2 to HB1        8.8
   bfe_copy   hold2703  HB2 to HB1        7.4
   bfe_copy   hold2705  HB2 to HB1        5.7
   =========  ========  ================  ===================

Clock trees
-----------

Release 1.4 measured a skew bound of 30 ps for the partitions' trees, which
it did not take. In this outline it takes the slice's tree from 360 to 186
buffers (65.4 to 40.6 um2) and the copy builder's from 391 to 197 (75.3 to
45.9 um2). Hold cells fell too, from 640 to 539 in the slice and from 374 to
280 in the copy builder, where 1.4 saw them rise. Flat hold at FF stayed
at +8.2 ps.

The top's hold margin falls from 5 to 3 ps. With 5 ps it took 824 hold
cells, 5.2% of its placed cells, 676 of them behind the header inputs; with
3 ps and the partitions' trim it takes 670 (4.3%), and flat hold at FF
keeps +8.1 ps in both modes.

.. table:: Flow timing at the final stage (ps)

   ===============================  =========  =========  ========
   layout                           bfe_slice  bfe_copy   bfe_top
   ===============================  =========  =========  ========
   first, skew 20, no trim          +20.8      +25.9      +17.0
   skew 20, cell taken out          +30.3      +25.9      +29.2
   skew 30, top margin 3            +23.8      +32.9      +20.5
   skew 30, trim with step-down     +48.4      +32.9      +34.9
   ===============================  =========  =========  ========

Compact part: area by group
===========================

``make GRADE=lp area-groups`` and ``make GRADE=compact area-groups`` sort
every component of each routed DEF into one group (scripts/area_groups.py).
The low-power part's figures are release 1.4's layouts as rebuilt on this
machine from 5b1fe9d, whose DEFs equal 1.4's record runs
(sha256 top 33af48126182, slice be5ea982dab6, copy 07a2710a2068). The
compact part's are the layouts of fc4481f (top d3b20eaecef9, slice
87315f103b1d, copy fca1e64a4b9b). Placed utilization is cells without fill
and decap, with the macros, over the core.

.. table:: Standard-cell area by group, um2 (low-power part / compact part)

   ==============  ================  ===============  ================  ==================
   group           slice             copy builder     top (own cells)   whole design
   ==============  ================  ===============  ================  ==================
   registers       1931.4 / 1932.6   2015.1 / 2012.5  1445.3 / 1446.1   11186.0 / 11189.0
   clock gates        6.6 / 6.6         5.4 / 5.4        7.1 / 7.1         38.8 / 38.8
   logic            657.8 / 666.2     406.7 / 407.8    773.8 / 773.5     3811.8 / 3846.2
   clock tree        65.4 / 40.6       77.7 / 45.9      55.4 / 56.3       394.8 / 264.7
   repair buffers   378.3 / 410.5     216.7 / 204.0    207.1 / 243.4     1937.0 / 2089.5
   hold cells        40.4 / 39.1       22.8 / 16.8      63.6 / 59.7       247.9 / 232.8
   spares             2.4 / 2.4         2.4 / 2.4        9.6 / 9.6         21.7 / 21.7
   tap cells         77.9 / 69.3       46.2 / 41.7      72.6 / 72.0       430.6 / 391.1
   fill and decap  3528.9 / 1850.9   1715.1 / 1016.9  4358.6 / 4192.3  20189.4 / 12612.7
   ==============  ================  ===============  ================  ==================

.. table:: Outline by level (um2, %)

   =========  ==============  ==============  ===========  ============
   level      die             core            start util   placed util
   =========  ==============  ==============  ===========  ============
   bfe_slice  11,713 / 9,973  11,045 / 9,379  55.8 / 65.8  60.4 / 71.2
   bfe_copy    5,700 / 4,876   5,055 / 4,303  55.8 / 65.4  62.2 / 71.7
   bfe_top    65,813 / 57,271 65,584 / 57,048 - / 82.4     84.1 / 83.1
   =========  ==============  ==============  ===========  ============

The outline is the saving: the die loses 8,542 um2 (13.0%), nearly all of
it fill (7,577 um2 over the design). The cells themselves change little.

- Clock trees: the partitions' skew bound of 30 ps takes 130 um2 off the
  design (the slice's tree 360 to 186 buffers, the copy builder's 391 to
  197) and hold cells with it. Its cost in setup was taken back by the scan
  input trim (Compact part: closure).
- Hold cells: the top's hold margin of 3 ps and the partitions' trim take
  the design from 3,309 to 3,108 hold cells (247.9 to 232.8 um2).
- Repair buffers and repeaters grow by 152.5 um2 (7.9%) over the design, 32
  in each slice and 36 at the top, where the smaller outline's wires are
  denser and the top's die is 10 um shorter. No attempt on them was made.
- Tap cells fall with the rows (430.6 to 391.1 um2).

Registers, clock gates and logic are the netlist's, which is the low-power
part's, so they change only by repair's sizing.

Grade 1200: the top's hold cells
================================

The specification allows hold cells on at most 5% of each level's placed
cells. The grade's top keeps 847 of its 15,299 placed cells (5.5%), and
stays open (signoff/pending, row hold-cells-bfe_top_1200). This note gives
the cause, the four attempts on it and why the committed one stands. The
counts come from ``make GRADE=1200 hold-cells`` on each attempt's layout.

The cause
---------

Of the 847 cells, 656 sit behind the top's input ports: 555 on hdr_data
(512 bits), 33 on hdr_handle, 43 on ahb_hwdata, 17 on scan_in and 1 on
copy_ready; the rest are 143 on scan hops and 48 on internal paths. Each
header bit drives one register in each of the two header entries
(u_frontend.u_buffer.g_entry[0..1]), so 542 read ports capture on 1,025
registers.

The ports' minimum input delay is 0 (the specification's), counted from the
register nearest the mean clock arrival. The sign-off derates the clock
paths by 5% early and late, and a launch from that reference register gets
no reconvergence credit on the tree they share. On the grade top as
committed (func, FF, extracted), hdr_data[5] to g_entry[0].value[5]:

.. code-block:: text

   reference register clock, early              189.8 ps
   port and port buffer                         +12.7 ps  (data without a delay cell)
   entry register clock, late                   209.4 ps
   hold uncertainty                              +8.0 ps
   library hold time (SDFHx1)                    +6.7 ps
   required                                     224.1 ps  -> short by 21.6 ps

The entry's register is clocked at the mean (199.4 ps against 199.8 ps
without derates), so the 21.6 ps are the derates on 200 ps of shared tree,
the uncertainty and the scan flop's hold time, less the port buffer. The
flow's hold repair works to a margin of 5 ps (10 ps after routing), which
allows for flat timing inside a level, so every header bit needs about
27 ps. A register on a port path may sit at most 5% of the period
(41.65 ps) from the mean at any corner (the sign-off's port skew window),
and the entries are a quarter of the top's registers, so moving them early
also moves the mean.

What-if on the clock tree
-------------------------

scripts/hold_whatif.tcl reads the top's database after the clock tree
stage, takes out all hold cells, changes the entries' clock branch, and
counts the header ports short of hold on placement parasitics, one corner a
session. Runs of that script at commit 2a61f1f's grade top (its layout DEF
b481e7599299):

.. list-table:: Entries' branch, with no hold cells (placement parasitics)
   :header-rows: 1

   * - Variant
     - Furthest port register from the mean, SS / FF
     - Header ports short of hold, SS / FF (of 542)
   * - gates one buffer up (committed)
     - -21.8 / -16.5 ps
     - 537 / 532, by up to 40 / 30 ps
   * - gates as ICGx2 (SLVT)
     - -33.8 / -21.0 ps
     - 442 / 496
   * - gates two buffers up
     - -43.1 / -29.3 ps (over 41.65)
     - 10 / 290, by under 10 ps
   * - two buffers up, the buffer after each gate BUFx4f
     - -40.7 / -28.0 ps
     - 140 / 317, by under 10 ps

No variant inside the window leaves the header ports 10 ps clear of hold, so
with the flow's margin every header bit still takes a delay cell, wherever
the tree puts the entries.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold cells (share)
     - Port input, scan, internal
     - Outcome
   * - Baseline: the 1.2 flow at 833 ps (runs note Grade 1200 baseline)
     - 1,091 (7.0%)
     - 955 port input
     - the entries' gates clocked 33 ps after the reference at FF
   * - 1: entries' gates one buffer up, tree skew bound 10 ps (committed)
     - 847 (5.5%)
     - 656, 143, 48
     - one delay cell at each header port
   * - 2: gates two buffers up
     - not counted
     - 
     - port registers 42.4 ps from the mean at SS, over the window, and the
       partitions out of balance
   * - 3: gates two buffers up, the tree buffer after each gate BUFx4f
     - 1,308 (8.3%)
     - 1,062, 104, 142
     - the shortfall per bit fell under 10 ps, and repair then put a small
       cell (HB1) before each entry's register instead of one at the port:
       930 cells on hdr_data; the entries' own outputs took 94 more
   * - 4: as 3, and the header ports repaired to a slack of 0, not to the
       margin (nets at the ports held through the margin pass)
     - 1,487 (9.3%)
     - 1,224, 109, 154
     - two passes at each repair stage each padded the entries' pins

Attempts 3 and 4 were built by ``make GRADE=1200 layout-bfe_top`` from the
committed tree with those flow changes, which are not committed; the
partitions' layouts came out byte for byte the grade's (DEF 9e639e110b39
and 771768b7ca93). The committed flow rebuilt the top's DEF as b481e7599299
after them.

Where it stands
---------------

With the margin, one delay cell per header bit is the least that the port
structure allows (542 cells). The other classes took at least 195 in the
attempts (43 on ahb_hwdata, 104 to 143 on scan hops, 48 to 154 internal),
so the 5% limit (765 cells) leaves some 28 cells of room over that floor:
every header bit would need exactly one cell at its port, with the scan hops
at attempt 3's count and the internal paths at attempt 1's. The tree can't
give that alone: clocking the entries early enough to shrink the shortfall
made the repair pad each load (attempts 3 and 4). What could reach it is a
repair that pads a port's net once for all its loads, the scan hops of
attempt 3 without its internal cost, or a register stage at the header
ports, which would change the cycle counts that the specification fixes.
The grade keeps attempt 1, with 847 cells and the row open.

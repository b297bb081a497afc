Memory derivative: top
======================

The memory derivative's top (``make GRADE=m256``) takes the part's four
slices and the low-power part's copy builder as hardened blocks. The part
lays the copy builder out again from the same netlist and settings, and
``make GRADE=m256 copy-reuse-check`` finds its DEF (07a2710a2068), SPEF and
views equal to the low-power part's byte for byte. The top's outline is
release 1.4's (424.656 x 154.980 um), since the slice's is. The top starts
from the low-power part's settings. Every trial below was judged at global
route (``make GRADE=m256 grt-bfe_top``, 4 threads).

Bump model
----------

The flow's bump model put VDD at (20 + 40i, 20 + 40j) um and VSS at
(40 + 40i, 40 + 40j) um, so the front-end strip (x < 25.056 um), which draws
most of the top's own current, had a VDD landing column and no VSS one. The
compact top's worst VSS node stood 43 um from a VSS landing (runs note
Compact part: top supply drop and global-route overflow). Both rails now
stand in the same columns, VDD at y = 20 + 40j and VSS at y = 40 + 40j, so
the west column at x = 20 um has both. Each rail keeps one bump per
40 x 40 um, and the sources list 280 points on VDD and 210 on VSS, as
before. signoff/bfe_top_m256.power.toml holds them, and ``make GRADE=m256
part-power-sources-check`` holds it to the layout.

Global-route overflow
---------------------

With the low-power part's settings the top's global route ended 5 tracks
over on 5 gcell edges (the low-power top: 6). ``make GRADE=m256
picture-congestion-bfe_top`` placed every one of them in the front end,
beside an M7 strap pair whose via stacks to the rails take M2 and M3
tracks:

::

   overflow M2 in the gcell at (11.97, 24.51) um: usage 16 of 15
   overflow M2 in the gcell at (11.97, 58.71) um: usage 15 of 14
   overflow M2 in the gcell at (11.97, 61.56) um: usage 16 of 15
   M3 VERTICAL column 33 row 61: 17 of 16 (x 18.8 um), column 41 row 45: 17 of 16 (x 23.4 um)

.. table:: Top trials at global route

   =====  ====================================================  ==============  ===============
   trial  placement                                             overflow        setup / hold SS
                                                                (tracks)        (ps)
   =====  ====================================================  ==============  ===============
   1      low-power part's (timing-driven)                      5               +31.7 / +9.7
   2      1, with 60% partial blockages 0.5 um either side of   legalization    -
          each front-end M7 pair                                failed
   3      timing- and routability-driven                        4               +41.3 / +18.2
   4      3, aiming at 90% of capacity in crowded gcells        0               +40.2 / +19.4
   =====  ====================================================  ==============  ===============

Trial 2 put 29 fixed port buffers of the west edge under the first pair's
strip, which legalization refuses, and the others displaced the front end's
cells by 30 um on average (HPWL +434%). We kept trial 4
(``-routability_driven -routability_target_rc_metric 0.9``).

Clock balance
-------------

With trial 4 the target check failed on the partitions' clock balance at FF:

::

   FAIL: clocks: u_slice1 registers arrive -10.6 ps from the top's at FF, at most 10
   FAIL: clocks: u_slice2 registers arrive -11.0 ps from the top's at FF, at most 10

The tree had left both slices 20.5 and 21.1 ps ahead of the top's registers
at SS. The balance step puts a delay buffer at a partition's clock pin where
the partition stays at least the margin (7 ps) ahead. We measured each
buffer's step at u_slice1's pin on the tree stage's database:

.. table:: Step of one delay buffer at u_slice1's clock pin (ps)

   ===========  ====  ====
   cell (SLVT)  SS    FF
   ===========  ====  ====
   BUFx2        35.0  18.1
   BUFx4f       19.8  10.8
   BUFx6f       14.5  8.3
   BUFx8        18.7  11.6
   BUFx12f      11.2  7.4
   BUFx16f      12.4  8.7
   BUFx24       15.9  11.4
   ===========  ====  ====

The BUFx4f of the low-power part left less than 7 ps, so it came out again.
A margin of 5 ps did not change that. The part's delay cell is a BUFx12f,
which both slices keep. Their registers then arrive -2.0 and -2.8 ps from
the top's at FF, +5.0 and +4.0 ps at SS.

Hold cells
----------

The top's hold cells rose with the routability-driven placement. The count
(``make GRADE=m256 hold-cells``) by class:

.. table:: Top hold cells

   ===========================================  ======  ==========  ==========  ========
   top                                          cells   port input  scan input  share
   ===========================================  ======  ==========  ==========  ========
   low-power part (release 1.4)                 756     645         80          4.9%
   trial 4, BUFx12f delay cell, hold margin 5   976     765         161         6.3%
   same, header entry gates two buffers early   1,020   784         163         6.5%
   same, entry gates one buffer early, margin   956     767         133         6.1%
   3 ps (kept)
   ===========================================  ======  ==========  ==========  ========

Every hold cell on hdr_data ends at a register of the header buffer's two
entries (u_frontend.u_buffer.g_entry), about one for each of their 1,018
input bits. Moving the entries'
clock gates two buffers up the tree, where the part moves them by one,
took the count up and brought back 2 tracks of overflow, so we kept one.
The repair margin of 3 ps (the compact part's) took 20 cells off. The top
stays at 6.1% against the 5% target, and the item is open (signoff/pending,
row hold-cells-bfe_top_m256).

Result
------

``make GRADE=m256 layout`` routed the top with 0 design-rule violations. Its
flow timing at the final stage gives setup +41.1 ps at SS and hold +23.3 ps
at SS and +8.2 ps at FF in func. Flat timing with extracted parasitics
across both levels (``make GRADE=m256 flat-timing``) passes:

::

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   SS           41.1        0.0       23.0        0.0
   func   FF          271.6        0.0        5.3        0.0
   shift  SS          503.7        0.0       23.0        0.0
   shift  FF          702.8        0.0        5.7        0.0

The target check gives 9 SRAM macros, 101,434 cells as placed, SLVT 19.8%,
the top at 65,813.2 um2 and every partition's clock within 10 ps of the
top's.

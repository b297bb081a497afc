Layout 1: clock trees, RAM clocks and hold repair
=================================================

Each partition builds its own tree from its ``core_clk`` pin, and the top's
tree drives the front end and the partitions' clock pins. We first built the
slice's tree from its placed database with the tree builder's own choice of
cells, a skew limit of 30 ps and clock wires estimated as M5. The tree came
out with RVT buffers, eight levels and 320 ps of insertion at SS::

    [INFO CTS-0901]  Latency 319.7 - 328.3 ps, skew 8.6 ps, largest slew at a register 37.4 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 62.9 ps apart, over all ways
    and edges, derates included.

The 5% derates act on the whole insertion delay, so a port path whose launch
counts from the mean arrival and whose capture register sits late in the tree
loses about a tenth of the insertion. With input delays of 0 ps at ``-min``,
every station register behind a port then missed hold, by up to 55.8 ps in
functional mode at SS.

Tree cells
----------

We gave the tree builder the SLVT buffers (BUFx4f to BUFx24). The tree lost a
level and a third of its insertion, and the hold misses at the ports shrank
with it. The SLVT share of the slice stays near 19%, under the specification's
32%.

.. list-table::
   :header-rows: 1

   * - bfe_slice, placed, before repair
     - RVT (builder's choice)
     - LVT
     - SLVT
   * - Clock buffers
     - 362
     - 193
     - 203
   * - Insertion at SS (ps)
     - 319.7 - 328.3
     - 237.6 - 254.9
     - 208.6 - 224.1
   * - Worst hold, functional, SS (ps)
     - -55.8
     - -58.6
     - -43.0

Hold repair
-----------

Hold repair with buffers alone put 3,347 buffers into the slice (+4.5% of cell
area) to raise 1,523 endpoints, most of them port paths, to the 10 ps margin.
The HB delay cells, which the cell choice bars elsewhere, did the same with
1,555 cells (+2.1%). Hold repair now frees them for its own call only
(``repair_hold`` in ``flow/lib/repair.tcl``). Repair runs in one session with
SS and FF loaded, with a hold margin of 10 ps, after the tree and again on
global routes.

RAM clocks
----------

The tree builder would give the three RAMs of a slice a tree of their own. We
take their clock pins off the clock net before the tree is built, and then give
each RAM a copy of the nearest leaf buffer, driven from that leaf's input. The
first version took the nearest leaf of any kind, and hung the low mask half on
a leaf behind the clock gate of ``lane_station[1]``. The setup report showed it
in the RAM's clock path::

    42.7  117.1 ^ lane_station[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    32.9  150.0 ^ clkbuf_0__05614_/Y (BUFx8_ASAP7_75t_SL)
    29.9  179.9 ^ clkbuf_2_2__f__05614_/Y (BUFx12f_ASAP7_75t_SL)
    37.7  217.6 ^ u_mask_low.u_macro_clock/Y (BUFx6f_ASAP7_75t_SL)

That RAM would have been clocked only while the lane station loads. A leaf now
qualifies only if buffers and inverters alone lead back to the clock port.
After the fix the RAMs are clocked at 245 to 250 ps at SS, against 170 to 225
ps for the registers, so they come late rather than early. Every RAM input
meets hold without hold cells, by 117 ps at SS and 29 ps at FF. The routed slice and copy builder netlists were then proved equal
to the RTL with ``scan_en`` at 0.

Top
---

The partitions' timing views carry their insertion delay (229 ps at SS for
the slice, 172 ps for the copy builder), and the top's tree clocks each
partition pin early by that much. On the routed top at SS, the mean arrival at
the top's own registers is 294 ps. The slice pins see 75 to 86 ps and the copy
builder's 124 to 141 ps, so the partitions' registers arrive at about 296 to
319 ps, within 25 ps of the top's mean, and ``u_copy``'s egress registers
about 10 ps after it. The fabric clock has its own tree of 103 sinks (101 to
102 ps).

Not checked
-----------

- The RAM views are typical only, so every slack at a RAM pin is an estimate.
- The top's balance was read from the views, not from flat timing across both
  levels.

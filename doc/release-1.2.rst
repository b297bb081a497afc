Quintet-BFE release 1.2
=======================

Release 1.2 changes the order of the drop reasons. It is made as a
production team makes a fix after the base layers are cut: the routed top of
release 1.1 is rewired through its spare cells, and only metal and via
masks change. No cell is added, removed, moved or resized, and no filler or
threshold flavor changes. The partitions are not touched. The release commit
and the verdicts of its sign-off runs are in the README, section Release 1.2.

The change
----------

In release 1.1 a header of another BIER version was reported as
BSL_MISMATCH or TTL_EXPIRED when those causes also applied, because
BAD_VERSION ranked last. The BSL field belongs to the BIER header, whose
layout the version defines, so with an unknown version BSL_MISMATCH
misstates the cause. In release 1.2 the reason of a front-end drop is the
first cause that applies in the order NO_BOS, UNKNOWN_LABEL, BAD_VERSION,
BSL_MISMATCH, TTL_EXPIRED (Quintet-BFE interface, section Drops). The codes
keep their values (1, 2, 6, 3, 4). Which headers are dropped, DROPS, the
descriptor's other fields, throughput, the loop and the first-copy latency
stay as in 1.1 (16 cycles, spread 0, 4-cycle loop, 1000 copies and 665
headers per 1000 cycles in the bench).

The RTL change is the encoder of F3. A reader with no part in the change
worked its cases (Design review, section Change request for release 1.2,
rows CR-23 to CR-37) and found no fault in the RTL or the model. The
testbench still predicted the order of 1.1 (CR-35), which is fixed, and two
documents were corrected. The new run +test=order has one part for each
case that a simulation can test, and fails on the RTL of 1.1 with 788
errors. The partitions carry the reason as data and need no change.

How the release is built
------------------------

rtl/, tb/, model/ and designs/ stay as in release 1.0. The change of 1.1 is
eco/bad_version.patch, and that of 1.2 is eco/reason_order.patch, applied
after it. ``make signoff`` builds 1.0, 1.1 and 1.2 in turn:

1. Every level and the ECO of 1.1 are built as before. ``make
   metal-base-check`` holds the rebuilt 1.1 top's DEF to the sha256 of
   release 1.1's (eco/base-1.1.sha256, 3ca8c5fc9deb), and ``make
   metal-base-check-bad`` sees it fail on a copy with one spare moved.
2. Both patches are applied to a copy of the sources in
   build/bfe_top_metal/src, and the copy is synthesized.
3. A slack stage writes the setup slack at each net of the 1.1 top, in the
   func mode at SS on extracted parasitics.
4. The patch script (scripts/eco_patch.py) compares the routed 1.1 netlist
   and the new one on 4,096 random values of every register, port and
   partition output, as for 1.1, in its metal-only mode: only the spares'
   masters, no net that the 1.1 DEF routes on M5 or above, and a gate only
   where the path through it has 150 ps of setup slack. It looks for a gate
   input that can take a net that exists, then a spare gate on a net, on a
   gate input or at a register input, and refuses a cone copy that needs a
   master without a spare.
5. The metal stage (flow/stages/metal.tcl) reads the 1.1 DEF, binds each cell
   of the patch to the free spare of its master with the least wire to its
   pins, and rewires. It then holds every other net as special wiring, made
   from its own wires and vias, and routes only the touched nets, on M2 to
   M4, in that scratch session. scripts/def_splice.py puts their wiring into
   the 1.1 DEF, and the finish stage reads the result, checks design rules,
   antennas and supplies, and writes the database, netlist and SPEF.

The patch
---------

Before the patch three endpoints differ: bits 0 to 2 of the reason field of
the dispatch register (u_frontend.u_dispatch.disp_body[17] to [19]). The
patch script found:

- Bit 1: input A3 of the 1.1 ECO's AO32 for this bit (eco_cell_7) moves from
  the output of the TTL_EXPIRED register to that of the NO_BOS register. A
  rewire, with no gate.
- Bit 2: input A of its AND5 (_19354_) goes behind an OR of the inverted
  BSL_MISMATCH cause and the version flag: NOR2 spare_5_nor2_5 and INVx1
  spare_5_inv_0.
- Bit 0: the register's input goes behind AO22 spare_3_ao22_8, of the old
  input and the NOR2's output, or of NO_BOS and the header slot's flag.

Three spare gates and one moved pin. The BSL_MISMATCH cause net itself could
not take the change: it runs on M5 to M7, and its cone has only 89 to
114 ps of setup slack, which a first layout showed two spare gates and their
wires to exceed by 25 ps (runs/metal-1). Equivalence of the final netlist
with the RTL of both patches was proved by ``make eq-bfe_top_metal`` and by
the sign-off command's equiv and rtl checks.

Spares
------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - 3, at (17, 57) um
     - AO22x1
     - 2 INV, 2 NAND2, 2 NOR2, AOI21, OAI21, XOR2
   * - 5, at (17, 92) um
     - NOR2x1, INVx1
     - INV, 2 NAND2, NOR2, AOI21, OAI21, AO22, XOR2
   * - 0 to 2, 4, 6, 7
     - none
     - 2 INV, 2 NAND2, 2 NOR2, AOI21, OAI21, AO22, XOR2 each, and a SDFHx1
       in clusters 0, 2, 4 and 6

77 gates and the 4 spare flops are left. The fix leaves no gate unloaded:
every gate whose input it moved still drives another load. The unused spares
keep their inputs on their cluster's TIELO and their outputs open, as in
1.1, and the sign-off structure check accepts them without an allowance.
The two tie nets whose spares were taken (spare_3_low, spare_5_low) were
rerouted.

The next fix can be metal-only where it fits these gates and, like this
one, goes on inputs with slack: a gate input near the end of a path or a
register input. A fix on a net that runs above M4 changes those masks, and
on the front end's cause and select cones, with about 100 ps of slack, two
spare gates and 20 um of wire to the nearest cluster do not fit. A new
register can come from a spare flop, which is clocked but outside the scan
chains.

Masks
-----

From ``make metal-mask-check`` (scripts/mask_changes.py), which compares the
1.2 DEF with the 1.1 DEF net by net and fails if a held layer changed. A
wire segment or a via that only one of them has counts as removed or added:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in 1.1
     - Removed
     - Added
   * - V1
     - 49,257
     - 16
     - 19
   * - M2
     - 63,982
     - 56
     - 87
   * - V2
     - 64,274
     - 40
     - 103
   * - M3
     - 55,749
     - 35
     - 102
   * - V3
     - 27,791
     - 9
     - 80
   * - M4
     - 27,010
     - 5
     - 44
   * - V4, M5, V5, M6, V6, M7 and above
     - 59,964
     - 0
     - 0

The masks that change are V1, M2, V2, M3, V3 and M4: six of the signal
metal and via masks, and no base layer. M1 holds no signal wire in either.
The sign-off configuration holds V4 to V9 and M5 to M9 with the [frozen]
layers key, together with the base layers.

ECO figures
-----------

From the [frozen] check of the sign-off run of bfe_top-metal against the 1.1
top (the record run, ``make signoff-bfe_top_metal SIGNOFF_FLAGS=--record``
at commit 2eb0785, whose layouts the later commits keep):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_moved
     - 0
   * - cells_resized
     - 0
   * - nets_rerouted
     - 12

The [frozen] table keeps ports, placement, clock_tree, pins, pin_order,
outline and base_layers, and the layers from V4 up, and all 18 items hold.
The netlist and the logic change by design.

Timing and results
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, top (sign-off)
     - +49.4 ps
     - +49.4 ps
   * - Hold at FF, top (sign-off)
     - +7.8 ps
     - +7.8 ps
   * - Flat timing func, setup SS / hold FF
     - +45.6 / +8.1 ps
     - +45.5 / +8.1 ps
   * - Flat timing shift, setup SS / hold FF
     - +489.6 / +8.1 ps
     - +489.6 / +8.1 ps
   * - Worst path through the used spares, setup SS / hold FF
     - no spare in use
     - +168.6 / +78.1 ps
   * - Placed cells, top
     - 15,333
     - 15,333
   * - Hold cells, top
     - 801 (5.2%)
     - 801 (5.2%)
   * - Power at TT, whole design
     - 84.696 mW
     - 84.696 mW

The sign-off figures of 1.1 come from its record run, those of 1.2 from the
record run above. Flat timing and the hold cells come from ``make
metal-own-checks`` and ``make metal-hold-cells`` on the same layouts, and the
paths through the spares from ``make metal-timing``. The power of 1.2 is
84.6963 mW against 84.6960 mW.

The review of 1.1 asked why the top's worst path differs between flat
timing and the sign-off run. Both hold in 1.2:

- The sign-off run's worst func setup path at SS is the scan hop
  u_slice3/scan_out[3] to u_copy/scan_in[3], +49.4 ps. The sign-off run
  times the partitions through their Liberty views, whose arcs from scan_in
  and to scan_out do not see scan_en held at 0 inside the partition, so the
  func mode times the hop. Flat timing reads the partitions' netlists, in
  which the func mode's scan_en = 0 blocks every scan hop (its segment table
  times 0 of the 40 scan bits in func, and all 40 in shift, with over 4.6 ns).
- The flat worst path, from the header buffer's read pointer into the 1.1
  ECO's F1 register u_frontend.u_label.out_bad_version, is the sign-off
  run's third worst, at +53.2 ps (timing/func/SS/sta.tsv of the run) against
  +45.5 ps flat. The parasitics account for it. Flat timing reads the
  flow's extraction (final.spef), the sign-off run its own (parasitics/
  SS.spef). The path's 15 nets have 39.6 fF of wire capacitance in the first
  and 37.3 fF in the second, 6% less, mostly on the buffer chain of the read
  pointer and the 1.1 ECO's OR4 with its 9 fF output wire. Corner and views
  are the same for this path, which lies in the top.

Release runs
------------

Release 1.2 is commit 3658558. In a fresh clone of it beside the locked
limits, with an empty build folder, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release`` rebuilt every level, the ECO of 1.1 and the
metal-only ECO of 1.2, ran the project's own checks on the tops of 1.0, 1.1
and 1.2, and gave SIGNOFF PASS on every level with the release bars, in 39
minutes. The rebuilt 1.1 top equalled release 1.1's DEF, and the 1.2 top's
DEF equalled that of the record run (0d0e442700c7). The last lines of each
run:

::

    SIGNOFF PASS bfe_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bfe_copy: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       18 of 18 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 111 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 43 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bfe_top-metal: 32 passed; not applicable: antenna, rebuilt

The 1.2 run planted three faults of its own checks (the 1.1 base moved, an
M5 wire of the 1.2 DEF moved for the mask check, the capacitance of the
top's SPEF doubled for flat timing) and each was caught. ``make handoff``
then wrote the 1.2 package in 7 seconds (29 files), with the 1.2 top's GDS,
netlist and SPEF, and partition views equal to the committed views of 1.0;
its GDS read back with one top cell and every partition and RAM instance
resolved. The configuration of the 1.1 top (``make signoff-bfe_top_eco``)
gave SIGNOFF PASS bfe_top-eco with 32 checks in the working tree at the
same commit. CI (.ci/run with an
empty HOME, in a fresh clone) passed on commit 3658558 in 16 minutes, with
the bench, coverage and mutants of the 1.2 RTL among its runs.

Partitions
----------

The partitions' layouts, GDS and views are those of release 1.0: their DEFs
are byte for byte release 1.0's (bfe_slice 247895b52a52, bfe_copy
7c1c4540f07d), and the [[rebuilt]] check of their sign-off runs holds the
committed views to those just built. Their sign-off was rerun for this
release with the bench of 1.0.

Known weaknesses
----------------

The open items of 1.1 stand (README, section Status), and 1.2 adds these:

- In the sign-off run of 1.2 the control mutant 94 (u_config.executing held
  at 1 as the enable of the commit registers) survives, where the run of
  1.1 set it aside by its rule. The commit registers then follow the staging
  registers every cycle, and are read only in the commit's check and write
  cycles, during which no access can change the staging registers, since the
  slave holds the bus until the commit answers. So we found no test through
  the ports that can tell it from the design; this rests on reading, not on
  a proof. The control score is 95% (at least 70).
- The patch script works by simulation and proposes; the proofs decide.
  Its slack need of 150 ps per place is the figure of one layout (runs/
  metal-1), not a model of wire delay.
- The 1.1 ECO left the partitions' placement status PLACED in the top's DEF,
  where 1.0 had FIXED. Their places are those of 1.0, which the [frozen]
  placement check confirms, and 1.2 keeps them as they are.

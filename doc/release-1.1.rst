Quintet-BFE release 1.1
=======================

Release 1.1 drops headers whose BIER version is not 0. It is the first change
to Quintet-BFE after the hand-off of release 1.0, and it is made as a
production team makes one: the RTL change is a patch, and the routed top of
release 1.0 takes it by ECO. The partitions are not touched. The release
commit and the verdicts of its sign-off runs are in the README, section
Release 1.1.

The change
----------

RFC 8296 defines version 0 of the BIER header, and a router discards a
packet whose version it does not support. Release 1.0 ignored the version
field. In release 1.1 a header whose version (bits 27:24 of the word after
the BIER label entry) is not 0 becomes a front-end drop with the new reason
code 6, BAD_VERSION. The reason is still the lowest code whose cause is set,
so such a header is always dropped, and carries BAD_VERSION only when none
of NO_BOS, UNKNOWN_LABEL, BSL_MISMATCH and TTL_EXPIRED applies. The drop
descriptor has the fields of the other front-end drops, DROPS counts it, and
the nibble stays unchecked (Quintet-BFE interface, section Drops).

In the RTL, F1 selects the version with the same one-hot AND-OR as the BSL
field and registers one bad-version flag, F2 registers the flag with its
other results, and F3 takes it as cause bit 5 (Quintet-BFE specification,
section Front end). No stage or cycle is added, so throughput, the loop and
the first-copy latency are those of 1.0 (16 cycles, spread 0, 4-cycle loop,
1000 copies and 665 headers per 1000 cycles in the bench).

The change was reviewed before the bench was written. A reader with no part
in it worked 22 cases, CR-1 to CR-22, through the documents and the RTL and
found no fault in the RTL (Design review, section Change request for release
1.1). The testbench's new run +test=version has one part for each case that a
simulation can test, and fails on the 1.0 RTL. The partitions carry the
reason as three bits of data and need no change.

How the release is built
------------------------

The RTL, the testbench, the reference model and the design description of
release 1.0 stay as they were released, so that the flow still rebuilds the
1.0 top. The change to them is eco/bad_version.patch. ``make signoff`` then
goes on as follows:

1. Every level is built by its own flow, as for 1.0. ``make eco-base-check``
   holds the rebuilt top's DEF to the sha256 of release 1.0's
   (eco/base.sha256), and ``make eco-base-check-bad`` sees it fail on a copy
   with one component moved.
2. The patch is applied to a copy of the sources in build/bfe_top_eco/src,
   and the copy is synthesized.
3. The patch script (scripts/eco_patch.py) simulates the routed 1.0 netlist
   and the new one on the same 4,096 random values of every register, port
   and partition output, and compares every register input, partition input
   and output port. Where they differ it first looks for one net of the 1.0
   netlist whose loads can take the new function, realized by a gate on that
   net, and copies from the new netlist only what is still missing, reusing
   every 1.0 net that already has a needed function. It ends by comparing
   all 11,104 endpoints again. ``make eco-patch-bad`` sees it refuse a base
   netlist with a renamed register.
4. The ECO stages (flow/stages/eco.tcl, eco_repair.tcl and the finish stage)
   start from the 1.0 database, lock every start cell, and place the new
   cells in free sites near the logic that they join, where fillers give
   way. They hang each new register on the nearest leaf of its own clock
   gate's branch, stitch it into the nearest chain behind a flop of the same
   gate, route only the nets that the ECO touched, and repair timing on the
   ECO's own cells alone. The finish stage fills the gaps and writes the
   outputs.

The patch
---------

Before the patch, 323 endpoints differed: the 256 bitstring bits, table, BSL
and reason fields and kind of the dispatch register, which a drop clears or
sets, and the drop count. The patch script found:

- Two new registers, u_frontend.u_label.out_bad_version and
  u_frontend.u_lookup.result_bad_version, as SDFHx1 scan flops.
- The net of the TTL_EXPIRED cause (the QN output of
  u_frontend.u_lookup.result_ttl_expired, with two functional loads) takes
  the bad-version flag too, through one AND2 with the new F2 register's QN.
  Every drop decision downstream then sees the new cause, which mends 322 of
  the 323 endpoints.
- The one left is bit 1 of the reason field, which tells code 6 from code 4.
  Its register takes a copy of the new netlist's cone (AND2, INV and AO32).
- The F1 register's input, the OR of the selected version bits, is copied
  from the new netlist: 19 gates (7 AO332, 8 OAI22, OR3, OR4, OR5 and an
  inverter) on existing nets of the window and the one-hot select. Where a
  net has several buffered copies, each new input takes the copy whose
  driver is nearest.

In all, 23 gates and 2 registers. Equivalence of the ECO's final netlist
with the patched RTL was proved by ``make eq-bfe_top_eco`` and by the
sign-off command's equiv and rtl checks.

ECO figures
-----------

From the [frozen] check of the sign-off run of bfe_top-eco against the 1.0
base, in the record run at commit d4ddeec (``make signoff-bfe_top_eco`` with
--record, on the layouts of the ECO flow of commit 1b351d5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 117 (23 gates, 2 registers, 92 spare cells)
   * - cells_removed
     - 0
   * - cells_moved
     - 0
   * - cells_resized
     - 0
   * - nets_rerouted
     - 153

The [frozen] table keeps ports, placement, clock_tree, pins, pin_order and
outline, and all hold. The clock tree keeps its cells and places, and lists
the two new registers and the four spare flops as its only new sinks under
``except``. The ECO cannot keep three entries:

- netlist, since it adds cells and connections;
- logic, since the function changes by design;
- base_layers, since the new cells stand in sites that fillers held (487
  filler cells gave way and 40 new ones fill the rest), so the ECO is not
  metal-only.

Spare cells
-----------

The spares make the top's next fix metal-only. They are 8 clusters over the
front end, which is a column along the west edge, 2 across and 4 along it.
Each cluster holds two INVx1, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an AO22x1 (with an inverter, a multiplexer) and an XOR2x1, and
every second cluster a SDFHx1 scan flop: 80 gates and 4 flops, with 8 tie
cells, 92 cells named spare_*. Their inputs are tied low by the cluster's
TIELO cell, their outputs are open, and they are outside the scan chains. The
spare flops take core_clk from the nearest free-running leaf, so that they
stay timed, and only their D and QN need rewiring. The scan shift check
counts them apart.

This ECO needed 23 gates and 2 registers for a change of the front end's
drop rule, and its largest part (the version select) would not be needed
again. The spares hold 3.5 times the gates and twice the registers, spread
so that every part of the front end has a cluster within about 20 um, which
serves a fix of the same size, or two smaller ones. A fix that needs more
registers than four, or gates of other kinds, is not metal-only.

Timing and results
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, top (sign-off)
     - +49.4 ps
     - +49.4 ps
   * - Hold at FF, top (sign-off)
     - +7.8 ps
     - +7.8 ps
   * - Flat timing func, setup SS / hold FF
     - +52.3 / +10.1 ps
     - +45.6 / +8.1 ps
   * - Flat timing shift, setup SS / hold FF
     - +489.5 / +10.1 ps
     - +489.6 / +8.1 ps
   * - Placed cells, top
     - 15,216
     - 15,333
   * - Hold cells, top
     - 801 (5.3%)
     - 801 (5.2%)
   * - Power at TT, whole design
     - 84.672 mW
     - 84.696 mW

The sign-off figures of 1.0 come from the release 1.0 run, those of 1.1 from
the record run above. Flat timing and the hold cells come from ``make
eco-own-checks`` and ``make eco-hold-cells`` on the same layouts, against
Sign-off 2's round 6 for 1.0. Placed cells leave out taps and fillers, and
count the spares.

The ECO's own path, from the header buffer's read pointer through the
version select into the new F1 register, is the worst of the top in flat
timing (+45.6 ps at SS). Once routed and before repair it stood at +18.6 ps
in the flow's own timing, and the repair stage swapped one of its gates to a
faster threshold flavor. The sign-off run, which times the top with the
partitions' views, still finds its worst path where 1.0 had it, at
+49.4 ps. The hold cells are 801 as in 1.0; the share falls only because the
ECO's cells join the placed cells, and stays over the target of 5%.

Power by group
--------------

From the sign-off power runs' own reports (``make power-breakdown``), at TT on
the bench workload, in mW, with each partition instance opened at the top:

The whole design, with each partition instance opened, from the release 1.0
run and the record run of 1.1 (``make power-breakdown
POWER_BASE=...`` with the 1.0 sign-off folders):

.. list-table::
   :header-rows: 1

   * - Group
     - Top's own, 1.0
     - Top's own, 1.1
     - Slices (4)
     - Copy builder
     - Design, 1.1
     - Share
   * - RAMs
     - 0
     - 0
     - 64.390
     - 4.165
     - 68.554
     - 80.9%
   * - Clock network
     - 1.398
     - 1.404
     - 2.996
     - 0.894
     - 5.294
     - 6.3%
   * - Registers
     - 2.341
     - 2.350
     - 3.096
     - 1.569
     - 7.014
     - 8.3%
   * - Other logic
     - 0.947
     - 0.956
     - 2.368
     - 0.509
     - 3.833
     - 4.5%
   * - Sum
     - 4.686
     - 4.710
     - 72.849
     - 7.137
     - 84.696
     -

The partitions' figures are the same in both releases, to the microwatt.
The ECO adds 0.023 mW, all in the top: 0.006 mW of clock network, where the
two new registers and the four spare flops load existing leaves, 0.008 mW of
registers and 0.009 mW of other logic (the 23 gates, and the spares' leakage).

The RAMs' 68.6 mW is 41.6 mW from their Liberty views and 27.0 mW that the
sign-off configuration states for them (power.macro_mw), so it is an
estimate. Clock gates and tree buffers form the clock network, taken from
the power run's clock session and held equal to the drivers of the DEF's
clock nets.

The review of 1.0 asked why power rose from 83.9 to 84.7 mW while placed
cells fell by a sixth. The reports of the 83.9 mW run (Sign-off 2, round 4)
were still on the build machine, and the same breakdown of both runs gives:

.. list-table::
   :header-rows: 1

   * - Group, whole design
     - Round 4
     - Release 1.0
     - Change
   * - RAMs
     - 68.558
     - 68.554
     - -0.004
   * - Clock network
     - 4.317
     - 5.288
     - +0.971
   * - Registers
     - 7.012
     - 7.006
     - -0.006
   * - Other logic
     - 4.057
     - 3.824
     - -0.233
   * - Sum
     - 83.944
     - 84.672
     - +0.729

The rise is in the partitions' clock trees: +0.219 mW in each slice and
+0.106 mW in the copy builder. Each partition's tree has about 10 more
buffers, and larger ones (BUFx24 from 2 to 7 and BUFx12f from 93 to 149 in
the slice), since round 5 built them to a 20 ps skew limit in place of 30 ps
(Sign-off 2). The clock skew in the slice fell from 35.2 to 16.6 ps. The
20,000 hold cells that went were small and switched only with their data,
so they saved only 0.23 mW. No layout was built to separate the skew limit
from the other changes of round 5.

Release runs
------------

Release 1.1 is commit 2e10480. In a fresh clone of it beside the locked
limits, with an empty build folder, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release`` rebuilt every level and the ECO, ran the project's
own checks on both tops, and gave SIGNOFF PASS on every level with the
release bars, in 35 minutes. The rebuilt 1.0 top equalled release 1.0's DEF,
and the ECO's DEF equalled that of the record run (3ca8c5fc9deb). The last
lines of each run:

::

    SIGNOFF PASS bfe_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bfe_copy: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 118 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 44 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bfe_top-eco: 32 passed; not applicable: antenna, rebuilt

The ECO run planted three faults of its own checks (the base moved, the
capacitance of the top's SPEF doubled for flat timing, a new register's scan
input tied low for the scan shift check) and each was caught. ``make
handoff`` then wrote the 1.1 package in 9 seconds (29 files), with the
ECO's top GDS, netlist and SPEF, and partition views equal to the committed
views of 1.0. CI (.ci/run with an empty HOME, in a fresh clone) passed in 12 minutes on
commit 7873fbc and again on 5eb44f2, which adds notes and the patch script's
unit tests to 2e10480, with the ECO's bench, coverage and mutants among its
runs.

Partitions
----------

The partitions' layouts, GDS and views are those of release 1.0: their DEFs
are byte for byte release 1.0's (bfe_slice 247895b52a52, bfe_copy
7c1c4540f07d), and the [[rebuilt]] check of their sign-off runs holds the
committed views to those just built. Their sign-off was rerun for this
release with the bench of 1.0.

Known weaknesses
----------------

The open items of release 1.0 stand (README, section Status), and the ECO
adds these:

- The rectification puts the new cause on the TTL_EXPIRED cause net, so in
  the netlist BAD_VERSION and TTL_EXPIRED share one term of the drop logic,
  and the reason's bit 1 tells them apart. The equivalence proofs cover
  this, but a reader of the netlist finds no separate BAD_VERSION term.
- The patch script's comparison is by simulation on 4,096 random patterns,
  so it only proposes the patch; the proofs of equivalence decide.
- One spare flop is 39 um from its clock leaf. Its clock wire is within the
  slew limit but longer than a tree leaf would be.

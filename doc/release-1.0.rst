Quintet-BFE release 1.0
=======================

Release 1.0 is the first hand-off of Quintet-BFE to chip integration: the
routed top level bfe_top with its four bfe_slice partitions and the bfe_copy
partition, at 1.125 GHz in ASAP7. The release commit and the verdicts of its
sign-off runs are in the README, section Release 1.0.

What the hand-off holds
-----------------------

``make handoff`` writes the package into build/handoff from the layouts of
the release commit. The note Hand-off package lists every file. In short:

- the assembled GDS of bfe_top with the partitions merged in, read back once;
- the partitions' LEF and their Liberty at SS, TT and FF, each corner written
  in a session of its own, also committed under views/;
- the final gate netlists and SPEF of every level;
- the SDC of each level and mode, and each partition's port budgets as SDC;
- the bus plan.

How to rebuild it
-----------------

From a clean clone, with the tools that the note Tools names installed::

    mkdir -p /var/cache/quintet-bfe/build && ln -s /var/cache/quintet-bfe/build build
    make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release
    make handoff

The first command synthesizes and lays out every level, runs the project's
own checks and then the sign-off command on bfe_slice, bfe_copy and bfe_top
with the release bars. The layouts repeat exactly at a fixed thread count.

Changes since RTL freeze
------------------------

The RTL has not changed since it was frozen at commit 8ee0105. The changes
since then are in constraints, layout scripts, the testbench and the checks.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - M7 strap pairs over the front end (abda790)
     - Static IR drop at the top was 1.40% against the limit of 1.2%.
   * - Scan chains keep each clock gate's flops together (2b357d3)
     - A scan hop between two gates' branches took hold cells; hold cells
       fell from 31,875 to 22,961.
   * - Minimum port budgets from the driver's launch, receivers adding the
       hold uncertainty, lane share 40 ps (494ee8e, 807c8d1, 5a8925f)
     - With minimum budgets of 0 every port input of a partition took hold
       cells against an arrival that the hookup never gives.
   * - Partition trees at a 20 ps skew limit (494ee8e)
     - The clock gates' branches lay up to 15.6 ps apart at FF.
   * - Views carry the mean register arrival; the top's flow balances the
       partitions' clock pins and its own branches (494ee8e, d6c2618)
     - The partitions' registers arrived up to 33 ps ahead of the top's.
   * - Constraints read again once parasitics stand; hold repair pads only
       the ends under the margin; hold margin 5 ps (63d4a2c, 00a1ef8,
       494ee8e)
     - The port budgets' reference register was picked on bare wires, and
       the repair padded ends that already met the margin.
   * - Bench section pulsing scan_en between clock edges (872b539)
     - A top mutant that clocks a queue entry on the falling edge survived.
   * - Counter unit bench, latency probe, hold-cell count, worst path by
       kind, the slices' identity check (33fa792, dab3b7d, 85ebd8a,
       8541125)
     - The surviving HEADERS mutant, the bus plan's latencies and the
       hold-cell and flat timing analyses needed their own tests.
   * - Hand-off package, committed views, planted faults for the own checks
       (80b1e31, ad02f89)
     - Release 1.0.

Known weaknesses and estimates
------------------------------

- The SRAM views are typical only, with a 10% derate, and their GDS is
  empty, so RAM paths, power and IR drop are estimates.
- ASAP7 has no LVS deck. The sign-off command traced metal and vias to the
  cells' pins and extracted no device.
- DRC is judged on the sign-off command's sampled windows.
- The top keeps 5.3% hold cells, against a target of 5%, behind its own
  input ports, whose minimum input delay of 0 is the specification's.
- HEADERS bit 31 held at 0 survives the sign-off mutant run. The counter's
  unit bench kills it outside that run.
- The top's scan output gates may be redundant (a fault planted there was
  not caught, so the top's planted scan fault cuts an input gate).

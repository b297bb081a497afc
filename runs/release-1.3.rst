Release 1.3 sign-off runs
=========================

``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit e99dbd8 beside the locked limits, with an empty build folder, from
16:22 to 17:31 UTC (69 minutes). It rebuilt every level of releases 1.0 to
1.2 and of the 1.2 GHz grade, ran the own checks of each, and then the
sign-off command (version 1.6d) with the release bars on the six
configurations in turn. ``signoff lock`` passed in the same clone. The bus
plan step rewrote only the commit line of the grade's bus plan, so the
clone's tree differed from e99dbd8 by that line when the hand-off packages
were written (their MANIFEST says "with local changes").

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bfe_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-metal: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-1200: 31 passed; not applicable: frozen, antenna, rebuilt

Layouts
-------

The release's DEFs came out byte for byte those of release 1.2 (sha256
prefixes bfe_slice 247895b52a52, bfe_copy 7c1c4540f07d, the 1.0 top
1e10fad0c86c, the 1.1 top 3ca8c5fc9deb, the 1.2 top 0d0e442700c7), and the
grade's those of the record runs (bfe_slice 9e639e110b39, bfe_copy
771768b7ca93, bfe_top b481e7599299).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Setup SS / hold FF (ps)
     - Power TT (mW)
     - IR drop
     - Lines / branches covered
     - Mutants, all / control
   * - bfe_slice
     - 889 ps
     - +39.9 / +8.2
     - 18.21
     - 0.42%
     - 100.0% / 100.0%
     - 100.0% / 100.0%
   * - bfe_copy
     - 889 ps
     - +35.8 / +7.3
     - 7.14
     - 0.33%
     - 100.0% / 100.0%
     - 100.0% / 100.0%
   * - bfe_top-metal
     - 889 ps
     - +49.4 / +7.8
     - 84.70
     - 1.09%
     - 99.8% / 99.7%
     - 96.7% / 95.0%
   * - bfe_slice-1200
     - 833 ps
     - +47.3 / +7.2
     - 18.89
     - 0.33%
     - 100.0% / 100.0%
     - 100.0% / 100.0%
   * - bfe_copy-1200
     - 833 ps
     - +54.8 / +8.4
     - 7.68
     - 0.35%
     - 100.0% / 100.0%
     - 100.0% / 100.0%
   * - bfe_top-1200
     - 833 ps
     - +48.3 / +8.7
     - 88.38
     - 1.13%
     - 99.8% / 99.3%
     - 96.7% / 95.0%

The grade top's run
-------------------

.. code-block:: text

   signoff 1.6d: bfe_top-1200 (block, asap7); logs in build/signoff/bfe_top-1200
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   13 of 13 items passed, 58 s
   PASS  slack        42 of 42 items passed, 58 s
   PASS  corners      11 of 11 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 75 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  macros       11 of 11 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  power        4 of 4 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 198 s
   PASS  routing      6 of 6 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  constrained  19 of 19 items passed, 217 s
   PASS  sdc          23 of 23 items passed, 222 s
   PASS  ir           2 of 2 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 413 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 66 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bfe_top-1200: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks of the grade in the same run
---------------------------------------

.. code-block:: text

   latency: PASS, table in build/grade_1200/checks/latency/latency.tsv
   targets: PASS (0 failures)
   flat timing: PASS (0 failures)
   bus plan: tables written to doc/bus_plan_1200.rst

The flat timing of the grade gave, worst over the levels: func setup
+33.7 ps (SS, u_slice0's find-first-set), func hold +10.1 ps (FF, a scan
hop inside u_copy), shift setup +425.7 ps and shift hold +10.1 ps. The
hold-cell count is not part of ``make signoff``; ``make GRADE=1200
hold-cells`` on the same layouts gives 639 (3.5%), 418 (3.2%) and 847
(5.5%, over the 5% limit, open).

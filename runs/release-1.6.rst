Release 1.6 sign-off runs
=========================

``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 0bdbc46 beside the locked limits, with an empty build folder, from
18:00 to 20:52 UTC (172 minutes). It rebuilt every level of releases
1.0 to 1.2, of the 1.2 GHz grade, of the low-power part, of the compact part
and of the memory derivative, ran the own checks of each, and then the
sign-off command (version 1.6d) with the release bars on the fourteen
configurations in turn. In the same clone ``signoff lock`` gave LOCK PASS
(20 locked files, 0 missing or changed) and ``make handoff`` wrote the five packages (release 1.2's in build/handoff and
one for each part, the memory derivative's in build/grade_m256/handoff, with
its assembled GDS, partition abstracts, budgets and bus plan), each MANIFEST
naming commit 0bdbc46. git status stayed clean.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bfe_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-metal: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-1200: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bfe_slice-lp: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-lp: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-lp: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bfe_slice-compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-compact: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS bfe_slice-m256: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-m256: 31 passed; not applicable: frozen, antenna, rebuilt

Layouts
-------

Every DEF came out byte for byte its release's: bfe_slice 247895b52a52,
bfe_copy 7c1c4540f07d, the 1.0 top 1e10fad0c86c, the 1.1 top 3ca8c5fc9deb,
the 1.2 top 0d0e442700c7; the grade's 9e639e110b39, 771768b7ca93 and
b481e7599299; the low-power part's be5ea982dab6, 07a2710a2068 and
33af48126182; the compact part's 87315f103b1d, fca1e64a4b9b and
d3b20eaecef9. The memory derivative's are those of its record runs: slice
0427ac60d642, copy builder 07a2710a2068 (the low-power part's, which the
run's copy-reuse-check compared with the DEF, SPEF and views of that
part's build in the same clone), top 88944d311a48.

Own checks of the memory derivative
-----------------------------------

From the same run's log (``make m256``):

.. code-block:: text

   part-power-sources-check: the committed sources match the layout
   copy-reuse-check: the copy builder's DEF, SPEF and views equal the low-power part's
   copy-reuse-check: pnr/final.def differs from the low-power part's
   macro-gates-bad: failed as expected
   macro-gates-mask-bad: failed as expected
   macro-gates: PASS in the tables and workload runs
   bus plan: the tables in doc/bus_plan_m256.rst match the build

The second copy-reuse-check line is its bad input, a copy of the DEF with
one component moved. The bus plans of the grade, the low-power part and the
compact part matched their committed documents too, under the bus plan
script's integer length sums.

Excerpts of the memory derivative's reports
-------------------------------------------

.. code-block:: text

   bfe_slice-m256 setup/func/SS  0.037109 ns (at least 0), scan_in[3] to lane_station[2].data[27]$_DFF_P_/SI
   bfe_slice-m256 drop/VDD       0.39471 % (at most 0.8), 2.76 mV at clkbuf_4_1_0_core_clk (75.06, 110.16)
   bfe_slice-m256 drop/VSS       0.38071 % (at most 0.8), 2.67 mV at clkbuf_4_1_0_core_clk (75.06, 110.43)
   bfe_slice-m256 die_area_um2   11713 (at most 11713)
   bfe_top-m256   setup/func/SS  0.04585 ns (at least 0), u_slice1/scan_out[5] to u_slice2/scan_in[5]
   bfe_top-m256   hold/func/SS   0.023248 ns (at least 0), ahb_hwdata[19] to u_ahb_slave.held_wdata[19]$_DFF_P_/D
   bfe_top-m256   drop/VDD       0.62329 % (at most 1.2), 4.36 mV at u_copy (400.68, 75.207)
   bfe_top-m256   drop/VSS       0.64386 % (at most 1.2), 4.51 mV at clkbuf_leaf_25_core_clk (3.996, 3.51)
   bfe_top-m256   levels         bfe_slice-m256 says PASS; bfe_copy: build/signoff/bfe_copy-lp/report.json says PASS
   bfe_top-m256   figures        power_mw=50.282 setup_slack_ns=0.04585 hold_slack_ns=0.005952 die_area_um2=65813

Not run here
------------

The CI command (.ci/run, with an empty HOME) passed locally in a fresh
clone of commit 0bdbc46 in 22 minutes, beside this run. The top's hold
cells (``make GRADE=m256 hold-cells``, 6.1% against 5%) are not part of the
sign-off target and stay open (signoff/pending).

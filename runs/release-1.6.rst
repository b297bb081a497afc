Release 1.6 sign-off runs
=========================

``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 0bdbc46 beside the locked limits, with an empty build folder, from
18:00 to 20:50 UTC (170 minutes, from the first stage stamp of the build
folder to the last line of the log). It rebuilt every level of releases
1.0 to 1.2, of the 1.2 GHz grade, of the low-power part, of the compact part
and of the memory derivative, ran the own checks of each, and then the
sign-off command (version 1.6d) with the release bars on the fourteen
configurations in turn. In the same clone ``signoff lock`` gave LOCK PASS
(20 locked files, 0 missing or changed) and ``make handoff`` wrote the five
packages (release 1.2's in build/handoff and one for each part, the memory
derivative's in build/grade_m256/handoff, with its assembled GDS, partition
abstracts, budgets and bus plan), each MANIFEST naming commit 0bdbc46. git
status stayed clean. The CI command (.ci/run, with an empty HOME) passed
locally in another fresh clone of commit 0bdbc46 in 22 minutes, beside this
run.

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

Every DEF came out byte for byte its release's, and the memory derivative's
those of its record runs (sha256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Part
     - bfe_slice
     - bfe_copy
     - bfe_top
   * - Release 1.2 (1.0 partitions)
     - 247895b52a52
     - 7c1c4540f07d
     - 0d0e442700c7 (1.1 top 3ca8c5fc9deb, 1.0 top 1e10fad0c86c)
   * - 1.2 GHz grade
     - 9e639e110b39
     - 771768b7ca93
     - b481e7599299
   * - Low-power part
     - be5ea982dab6
     - 07a2710a2068
     - 33af48126182
   * - Compact part
     - 87315f103b1d
     - fca1e64a4b9b
     - d3b20eaecef9
   * - Memory derivative
     - 0427ac60d642
     - 07a2710a2068 (the low-power part's)
     - 88944d311a48

The run's copy-reuse-check compared the memory derivative's copy builder
DEF, SPEF and views with those of the low-power part's build in the same
clone.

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

Items of the two reports, shortened to the check, figure and worst place:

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

Figures by configuration
------------------------

The main figures of each run's report (figures section of report.json), at
TT on the bench workload for power and at SS and FF for the slacks:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, mW
     - Setup at SS, ps
     - Hold at FF, ps
     - Die area, um2
   * - bfe_slice
     - 18.212
     - +39.9
     - +8.2
     - 11,712.9
   * - bfe_copy
     - 7.137
     - +35.8
     - +7.3
     - 5,699.8
   * - bfe_top-metal
     - 84.696 (whole design)
     - +49.4
     - +7.8
     - 65,813.2
   * - bfe_slice-1200
     - 18.893
     - +47.3
     - +7.2
     - 11,712.9
   * - bfe_copy-1200
     - 7.680
     - +54.8
     - +8.4
     - 5,699.8
   * - bfe_top-1200
     - 88.380 (whole design)
     - +48.3
     - +8.7
     - 65,813.2
   * - bfe_slice-lp
     - 10.542
     - +24.6
     - +5.9
     - 11,712.9
   * - bfe_copy-lp
     - 6.163
     - +32.2
     - +8.9
     - 5,699.8
   * - bfe_top-lp
     - 53.177 (whole design)
     - +46.5
     - +7.9
     - 65,813.2
   * - bfe_slice-compact
     - 10.311
     - +48.9
     - +4.6
     - 9,972.7
   * - bfe_copy-compact
     - 5.996
     - +33.5
     - +6.1
     - 4,875.6
   * - bfe_top-compact
     - 52.138 (whole design)
     - +31.0
     - +6.9
     - 57,271.2
   * - bfe_slice-m256
     - 9.804
     - +37.1
     - +5.9
     - 11,712.9
   * - bfe_top-m256
     - 50.282 (whole design)
     - +45.9
     - +6.0
     - 65,813.2

The bench of each of the five tops measured 16 cycles from a header to its
first copy on every slice with a spread of 0, 4 cycles an iteration, and
1,000 copies and 665 headers per 1,000 cycles (goals section of each
report).

Scan chains
-----------

The scan shift check of release 1.2's top with its partitions, from the
run's log:

.. code-block:: text

   Scan shift check of bfe_top, 4081 cycles
   0      bfe_top 479 + u_slice0 661 + u_slice1 661 + u_slice2 661 + u_slice3 661 + u_copy 689   3812 ... PASS
   5      bfe_top 479 + u_slice0 662 + u_slice1 662 + u_slice2 662 + u_slice3 662 + u_copy 690   3817 ... PASS
   8      bfe_top 85                                                                               85 ... PASS
   bfe_top: 3919 of 3919 scan flops in chains, 8 lockup latches, 35 flops without scan, 4 spare scan flops outside the chains

Chains 0 to 7 hold 3,812 to 3,817 flops, 30,514 in all, and chain 8 holds
85.

Cell counts
-----------

After the run we counted the cells of every released layout in a clone of
0bdbc46 on the run's build folder. No place or route stage ran again (the
make of release 1.2's count merged the GDS again). Synthesized counts are
the cell totals of each level's synthesis report (synth/cells.rpt). Counts
after placement are those of the placement stage's DEF (pnr/place.def),
before the clock tree and hold repair, and routed counts those of the final
netlist, which ``make hold-cells`` (``make
metal-hold-cells`` for release 1.2, ``make GRADE=PART hold-cells`` for the
parts) reads and calls placed cells. Both leave out taps, fillers, decaps,
SRAM macros and partition instances. The placement stage's DEF was counted
with::

    awk '/^COMPONENTS/{on=1;next} /^END COMPONENTS/{on=0}
         on && /^ *- /{if ($3 !~ /^(TAPCELL|FILLER|DECAP|fakeram|bfe_)/) n++}
         END{print n}' LEVEL/pnr/place.def

and the same command on pnr/final.def gives each routed count of the
hold-cell tables below. Release 1.2's top was synthesized and placed once,
as the 1.0 top (10,756 and 13,464 cells). Release 1.2's RTL synthesized
alone gives the top 10,786 cells (build/bfe_top_metal/synth), which the
metal-only ECO uses only to find its netlist edits. The ECO of 1.1 added 117 cells to its routed layout, and
the metal-only ECO of 1.2 none, so its routed count is 15,333 against the
1.0 top's 15,216. The memory derivative's copy builder is the low-power
part's layout. By instance name, release 1.2's slice takes 1,336 input
and 1,667 output port buffers and 1,383 repair buffers (rebuffer) in its
placement stage's DEF.

.. list-table::
   :header-rows: 1

   * - Part, level
     - Synthesized
     - After placement
     - Routed
     - Hold cells
   * - Release 1.2, bfe_slice (each)
     - 12,876
     - 17,188
     - 17,990
     - 641 (3.6%)
   * - Release 1.2, bfe_copy
     - 9,640
     - 11,975
     - 12,574
     - 350 (2.8%)
   * - Release 1.2, bfe_top
     - 10,756
     - 13,464
     - 15,333
     - 801 (5.2%)
   * - Release 1.2, whole design
     - 71,900
     - 94,191
     - 99,867
     - 3,715 (3.7%)
   * - 1.2 GHz grade, bfe_slice (each)
     - 12,861
     - 17,357
     - 18,414
     - 639 (3.5%)
   * - 1.2 GHz grade, bfe_copy
     - 9,641
     - 12,014
     - 12,950
     - 418 (3.2%)
   * - 1.2 GHz grade, bfe_top
     - 10,756
     - 13,542
     - 15,299
     - 847 (5.5%)
   * - 1.2 GHz grade, whole design
     - 71,841
     - 94,984
     - 101,905
     - 3,821 (3.7%)
   * - Low-power part, bfe_slice (each)
     - 13,023
     - 17,399
     - 18,318
     - 543 (3.0%)
   * - Low-power part, bfe_copy
     - 9,653
     - 11,978
     - 12,893
     - 381 (3.0%)
   * - Low-power part, bfe_top
     - 10,786
     - 13,538
     - 15,403
     - 756 (4.9%)
   * - Low-power part, whole design
     - 72,531
     - 95,112
     - 101,568
     - 3,309 (3.3%)
   * - Compact part, bfe_slice (each)
     - 13,023
     - 17,188
     - 18,996
     - 539 (2.8%)
   * - Compact part, bfe_copy
     - 9,653
     - 11,998
     - 12,455
     - 280 (2.2%)
   * - Compact part, bfe_top
     - 10,786
     - 13,517
     - 15,699
     - 672 (4.3%)
   * - Compact part, whole design
     - 72,531
     - 94,267
     - 104,138
     - 3,108 (3.0%)
   * - Memory derivative, bfe_slice (each)
     - 12,850
     - 17,045
     - 18,234
     - 605 (3.3%)
   * - Memory derivative, bfe_copy
     - 9,653
     - 11,978
     - 12,893
     - 381 (3.0%)
   * - Memory derivative, bfe_top
     - 10,786
     - 13,527
     - 15,605
     - 956 (6.1%)
   * - Memory derivative, whole design
     - 71,839
     - 93,685
     - 101,434
     - 3,757 (3.7%)

The hold-cell runs ended as the README's targets table lists them: PASS for the
low-power and compact parts, and FAIL at bfe_top alone for release 1.2
(5.2%), the grade (5.5%) and the memory derivative (6.1%). From the
memory derivative's log:

.. code-block:: text

   level      placed cells  hold cells  share %  port input  scan input  RAM input  ...
   bfe_slice         18234         605      3.3          17          56        212  ...
   bfe_copy          12893         381      3.0          14         361          6  ...
   bfe_top           15605         956      6.1         767         133          0  ...
   FAIL: bfe_top: 6.1% of placed cells are hold cells, over the limit of 5%

Hand-off checks
---------------

In the same clone we ran ``make handoff-bad`` and ``make GRADE=PART
handoff-bad`` for the four parts. Release 1.2's package and the low-power,
compact and memory derivative parts passed ("both bad inputs failed as
expected", 1 of 52 slice figures differing). The 1.2 GHz grade's run
failed:

.. code-block:: text

   FAIL: no cell bfe_copy
   handoff-gds: FAIL (3 problems)
   port-budgets: bfe_slice: 55 figures compared with build/grade_1200/checks/handoff-bad/budgets.rst, 0 differ; not in its tables: scan_en
   port-budgets: bfe_copy: 30 figures compared with build/grade_1200/checks/handoff-bad/budgets.rst, 0 differ; not in its tables: scan_en, scan_out*
   port-budgets: PASS
   handoff-bad: a changed budget passed

The bad budget note changes the first lane_in figure of the note, which
stands in release 1.2's Port groups table. The grade's check reads only the
section 1.2 GHz grade of Partition port budgets, so the edit does not reach
it. The grade's budget comparison has not been seen to fail on a bad input.
The make target is a flow input of release 1.6 and was left as it is.

The memory derivative's top merges the part's own build of the copy
builder, and its sign-off reads the low-power part's build. The two
final.gds files have the same size and differ in 484 bytes (sha256
21bff6b357dc against 573ce76731e4). We compared them with KLayout's layout
diff, which matches cells by content and compares every layer's shapes,
instances and properties:

.. code-block:: python

   import sys, klayout.db as db
   def load(path):
       layout = db.Layout(); layout.read(path); return layout
   same = db.LayoutDiff().compare(load(sys.argv[1]), load(sys.argv[2]),
                                  db.LayoutDiff.SmartCellMapping)
   print("EQUAL" if same else "DIFFERENT")

It printed EQUAL for the two copy builder streams (121 cells each, top cell
bfe_copy), and DIFFERENT for the low-power stream against a copy of it with
one M2 shape of bfe_copy moved 9 nm east, and against the compact part's
copy builder. The bytes that differ are the streams' write times.

Not run here
------------

The hold-cell counts are not part of the sign-off target. The release
run's own checks ran ``make handoff-bad`` for none of the packages, so the
runs of section Hand-off checks of the parts were made after it. No
separate rebuild of the parts' views from a clean checkout was made.

Release 1.6.1 sign-off runs
===========================

``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 2b2af0d beside the locked limits, with an empty build folder, from
23:20 to 02:22 UTC (181 minutes, from the start of the command to
the last line of its log). It rebuilt every level of releases 1.0 to 1.2,
of the 1.2 GHz grade, of the low-power part, of the compact part and of the
memory derivative, ran the own checks of each, and then the sign-off
command with the release bars on the fourteen configurations in turn.
Before it, ``signoff lock`` gave LOCK PASS in the clone. After it, in the
same clone, ``make handoff`` wrote the five packages, ``make handoff-bad``
ran on each package, and git status stayed clean. The CI command (.ci/run,
with an empty HOME) passed in another fresh clone, of commit 1842785, in
18 minutes, beside the sign-off runs.

Verdicts
--------

Every configuration passed with the release bars. Every figure of the
fourteen reports (the figures section of report.json) equals that of the
release 1.6 run but rtl_simulation_s, the bench's run time. The project row
hold-cells-bfe_top_metal, new in signoff/pending, changed no verdict:
bfe_top-metal gave SIGNOFF PASS with 32 checks as in release 1.6.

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

All 21 routed DEFs of the build folder came out byte for byte those of the
release 1.6 run (commit 0bdbc46), the bad inputs' copies under checks/
among them (sha256, first 12 digits):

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

The SPEFs and the partitions' abstracts and timing views are equal too. The
only files of those folders that differ are the stage stamps
(views/inputs.sha256), which hash the flow scripts whose comments changed.

New and changed own checks
--------------------------

From the run's log, in the order in which the parallel make printed them:

.. code-block:: text

   macro-gates-label-bad: failed as expected          (lp, compact and m256)
   gate-activity: PASS                                (lp, compact and m256)
   gate-activity-bad: failed as expected              (lp, compact and m256)
   copy-stream: equal: bfe_copy in build/grade_m256/bfe_copy/pnr/final.gds: 121 cells, 171369 shapes; in build/grade_lp/bfe_copy/pnr/final.gds: 121 cells, 171369 shapes
   copy-stream: equal: bfe_copy in build/grade_m256/bfe_top/pnr/final.gds: 121 cells, 171369 shapes; in build/grade_lp/bfe_copy/pnr/final.gds: 121 cells, 171369 shapes
   copy-stream: PASS
   copy-stream-check: the copy builder's layout in the part's streams and its committed views equal the low-power part's
   copy-stream: FAIL: differs: bfe_copy in build/grade_m256/checks/copy-stream-bad/bfe_copy.gds: 121 cells, 171369 shapes; in build/grade_lp/bfe_copy/pnr/final.gds: 121 cells, 171369 shapes
   copy-stream-check: build/grade_m256/checks/copy-stream-bad/views/bfe_copy_tt.lib differs from the view that the sign-off reads
   copy-stream-check-bad: both bad inputs failed as expected

In each part's gate-activity run every gate opened in exactly its access
cycles: 1,625 to 1,645 of 10,010 cycles at the slice RAMs and 6,457 at the
label RAM, 13 gates in the low-power and compact parts and 9 in the memory
derivative. The bad input held the slices' neighbor RAM gates open in all
10,010 cycles, against 1,641 to 1,645 accesses. The label gate's planted
fault failed the tables run with u_copy.u_label_ram.ce_in_clock_open and
BENCH FAIL in all three parts.

Hand-off checks
---------------

``make handoff`` in the clone wrote the five packages in 34 seconds:

.. code-block:: text

   handoff: build/grade_1200/handoff, 29 files, commit 2b2af0d307bcb81a28a025865a95cf08444c957c
   handoff: build/grade_lp/handoff, 29 files, commit 2b2af0d307bcb81a28a025865a95cf08444c957c
   handoff: build/grade_compact/handoff, 29 files, commit 2b2af0d307bcb81a28a025865a95cf08444c957c
   handoff: build/grade_m256/handoff, 29 files, commit 2b2af0d307bcb81a28a025865a95cf08444c957c
   handoff: build/handoff, 29 files, commit 2b2af0d307bcb81a28a025865a95cf08444c957c

Against the release 1.6 run's packages, every file's sha256 in the five
MANIFESTs is the same but gds/bfe_top.gds. A KLayout layout diff of each
package's bfe_top.gds with release 1.6's, with cells paired by content and
properties compared, found all five equal, so the streams differ in their
write times alone.

``make handoff-bad`` and ``make GRADE=PART handoff-bad`` for the four parts
then ran in the same clone. Each ended with both bad inputs rejected. The
lines of the 1.2 GHz grade's run, whose budget edit now lies in the grade's
own Port groups table:

.. code-block:: text

   handoff-gds: build/grade_1200/checks/handoff-bad/bfe_top.gds: build/grade_1200/bfe_top/pnr/final.gds without cell bfe_copy
   FAIL: no cell bfe_copy
   handoff-gds: build/grade_1200/checks/handoff-bad/bfe_top.gds: 30 top cells, 231 cells, 4 partition instances and 12 SRAM macros resolved, empty RAM cells bfe_slice_fakeram_256x128, bfe_slice_fakeram_256x64
   FAIL: bfe_slice: lane_in* input min is 48 ps in the constraints and 47 ps in the budget note (port groups, slice, west inputs)
   port-budgets: bfe_slice: 55 figures compared with build/grade_1200/checks/handoff-bad/budgets.rst, 1 differ; not in its tables: scan_en
   port-budgets: bfe_copy: 30 figures compared with build/grade_1200/checks/handoff-bad/budgets.rst, 0 differ; not in its tables: scan_en, scan_out*
   port-budgets: FAIL
   handoff-bad: both bad inputs failed as expected

The other four packages printed the same two FAIL lines and the last line.
Their read-backs of the cut GDS found 221 cells and 12 SRAM macros (release
1.2 part), 225 and 12 (low-power part), 229 and 12 (compact part), and 224
and 8 (memory derivative). In release 1.6 the grade's run had stopped with
"a changed budget passed" (runs note Release 1.6 sign-off runs, section
Hand-off checks). After all runs, ``signoff lock`` gave LOCK PASS and git
status showed no change in the clone.

Not run here
------------

- The hold-cell counts, cell counts, scan chain figures and figures by
  configuration of the runs note Release 1.6 sign-off runs were not read
  again. Every routed DEF and report figure is equal, so they stand.
- ``make handoff-bad`` before the fix was not run again. Its release 1.6
  result is quoted from the runs note Release 1.6 sign-off runs.
- The bench runs of the gate-activity figures under back-pressure and
  random traffic (Design review, rows RV-8 and RV-9) ran in a work build
  at commit c8e9757, not in this clone.

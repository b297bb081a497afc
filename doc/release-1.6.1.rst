Quintet-BFE release 1.6.1
=========================

Release 1.6.1 closes checks and records that release 1.6 left open, adds a
review of the RAM clock gates and the mask table, and signs every part off
again at one commit. No RTL, constraint, flow setting or layout of a part
changes. The five parts and their packages are release 1.6's, and the
README gives the release commit and the verdicts in section Sign-off.

What changed
------------

- The hand-off budget check's bad input. ``make handoff-bad`` edits the
  slice's minimum lane_in budget in the budget note and expects the
  package's budget check to reject it. For the 1.2 GHz grade the edit
  landed in release 1.2's Port groups table, which the grade's check does
  not read, so the bad note passed. The edit now starts at the section
  that the package's check reads, the grade's own for the 1.2 GHz grade
  (Partition port budgets, section 1.2 GHz grade).
- The release 1.2 top's hold cells. The top keeps 801 hold cells, 5.2% of
  its placed cells, against the specification's 5%. signoff/pending now has
  its row, hold-cells-bfe_top_metal, beside the rows of the grade's and the
  memory derivative's tops. The key is the project's own, so no check of
  the sign-off command and no make target reads it. The row is a record,
  and the sign-off verdicts do not change.
- The memory derivative's copy builder. The part's top merges the part's
  own copy builder stream into its GDS, while its sign-off reads the
  low-power part's stream and views. ``make GRADE=m256 copy-stream-check``
  now compares the copy builder's cell tree in the part's own stream and in
  its top's GDS with the low-power part's stream, and the committed views
  in views/grade_m256 with the views that the sign-off reads. It runs in
  the part's own checks. The layout diff pairs cells by their contents,
  because the merge names a block's own cells after the block, and it
  leaves out the instance names that the block's stream keeps as
  properties and the merge drops.
- Two tests of the RAM clock gates, from the review below.
  ``macro-gates-label-bad`` plants a fault on the copy builder's label RAM
  gate, which had none. ``gate-activity`` counts each gate's open and
  access cycles in the workload run and fails where a gate opens in over
  5% more cycles than its RAM is accessed, so that a gate that never closes
  fails a test and not only the power goal. Both run in the parts' own
  checks and in CI on the low-power part.
- Comments in the Makefile, scripts/handoff.mk, scripts/checks.mk,
  scripts/grade.mk, four flow scripts and the synthesis script no longer
  call release 1.2 the current release or "the release", and name all four
  parts built from its RTL.

Checks seen to fail
-------------------

Each new or changed check was run on its bad input and failed with the
expected message, in the release 1.6.1 run's clone (runs note Release
1.6.1 sign-off runs). The part's own checks of the memory derivative and
the gate checks of the low-power, compact and memory derivative parts ran
in ``make signoff``, and ``make handoff-bad`` for each package after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make handoff-bad``, release 1.2 part
     - slice lane_in minimum at 47 ps in the Port groups table
     - fails: 48 ps in the constraints and 47 ps in the note
   * - ``make GRADE=1200 handoff-bad``
     - the same edit in the grade's Port groups table
     - fails with the same line, where it passed before
   * - ``make GRADE=m256 copy-stream-check-bad``
     - the part's stream with one copy builder shape moved by 54 nm, and
       the committed views with the copy builder's area changed
     - fails on both: "differs" for the stream, "differs from the view
       that the sign-off reads" for bfe_copy_tt.lib
   * - ``make GRADE=PART macro-gates-label-bad`` (lp, compact, m256)
     - the label RAM gate opened for table writes alone
     - fails: u_label_ram.ce_in_clock_open and BENCH FAIL in the tables run
   * - ``make GRADE=PART gate-activity-bad`` (lp, compact, m256)
     - each slice's neighbor RAM gate held open
     - fails: open in 10,010 cycles for 1,642 accesses (slice 0)
   * - ``make GRADE=PART gate-activity`` (lp, compact, m256)
     - none, the workload run
     - passes: every gate open in exactly its access cycles, 16.2% to
       16.4% of the cycles at the slice RAMs and 64.5% at the label RAM

The package runs of all five parts are in the runs note Release 1.6.1
sign-off runs, section Hand-off checks.

Review of the RAM clock gates and the mask table
------------------------------------------------

The RAM clock gates of release 1.4 and the mask table of release 1.6 had
not been reviewed. A reader who had no part in either change worked their
cases through the RTL and ran the doubtful ones (Design review, section RAM
clock gates and mask table). It found no serious fault.

- RV-1 to RV-7, no fault: gate enables set in the access cycle, a table
  write meeting a lookup and reads and writes of one row in consecutive
  cycles, reset, scan shift and capture, the label RAM under back-pressure,
  the whole-row writes and address of the 256x256 macro, and its timing
  and power.
- RV-8, minor: the label RAM gate stays open while the egress buffer is
  full. ``make GRADE=lp gate-activity GATE_ACTIVITY_RUN=backpressure``
  shows it open in 16,019 of 21,285 cycles for 3,592 accesses, and fails.
  Power only, at most about 1 mW in a long stall.
- RV-9, minor: the mask table gate opens for lookups of invalid neighbor
  entries. ``GATE_ACTIVITY_RUN=random`` shows slice 0's mask gates open in
  1,470 cycles for 831 accesses, and fails. Power only.
- RV-10 and RV-11, minor: the test gaps that macro-gates-label-bad and
  gate-activity close.
- RV-12, note: the kit's RAM models OR the write data into the row, where
  the bench's models write it plainly.

RV-8 and RV-9 would change the RTL of three released parts, which is a
release of its own, so the parts keep them. On the workload, which the power
goals are measured on, every gate opens for its accesses alone.

Sign-off
--------

From a fresh clone of the release commit beside the locked limits, with an
empty build folder, ``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release``
ran for 181 minutes and gave SIGNOFF PASS with the release bars on all
fourteen configurations (runs note Release 1.6.1 sign-off runs). All 21
routed DEFs came out byte for byte those of the release 1.6 run, and every
figure of the fourteen reports equals that run's but the bench's run time,
so the figures of release 1.6 stand for this release. ``make handoff``
wrote the five packages, which equal release 1.6's file for file but the
assembled GDS, whose layout is equal and whose write times differ.
``signoff lock`` passed and git status stayed clean.

What stays open
---------------

The README lists every open item by part (section Status). This release
moves five of them to closed: the grade's hand-off budget check, the
release 1.2 top's missing pending row, the memory derivative's copy builder
comparison, the comments that named release 1.2 the current release, and
the missing review of the RAM clock gates and the mask table. The hold-cell
misses of the three tops stay open, now each with its pending row.

Release 1.7 sign-off runs
=========================

The release 1.7 layouts were built in the working build folder from the
committed sources, and ``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release``
then ran there at commit c3f3a84 from 11:50 UTC. Its builds found every
stage stamp current and rebuilt nothing, ran the own checks of every part
and started the sign-off command on the fourteen configurations in turn.
bfe_slice and bfe_copy passed. bfe_top-entry passed 31 checks and failed its
record check alone, because runs/signoff.csv had no row for a new
configuration. We stopped the loop there and ran the rest one at a time
with ``make signoff-NAME SIGNOFF_FLAGS=--release``: the nine partition
configurations first, then the five tops after their record rows.

A release run can't write the record, so each new top had a run of its own
with ``--record --only bench,size,placement,routing,power,slack,exceptions,
constrained,record`` (5 minutes each), and the low-power, compact and m256
tops a second with ``--only power,record`` once their partitions' reports
existed, since the top's power check reads them. The rows are committed in
d14cb8e.

Beside the runs, a fresh clone of c3f3a84 with an empty build folder ran
``make -j2 THREADS=4 signoff SIGNOFF_LEVELS=`` (every build and own check,
no sign-off command) from 11:50 to 12:31 UTC with exit status 0, and every
one of its 18 routed DEFs (the bases of the ECOs among them) came out byte
for byte those of the working build. Commit e031395 then changed the patch
script (an attribute that hid a method of the metal-only mode, which the
unit tests caught). In the same clone ``make entry-layout`` and ``make
GRADE=PART entry-layout`` at e031395 wrote all seven ECO patches (1.1, 1.2
and the five of 1.7) byte for byte again and reran no layout stage. The CI
command (.ci/run, with an empty HOME) passed in another fresh clone of
e031395 from 12:52 to 13:12 UTC, with git status clean after it.

Verdicts
--------

All fourteen configurations gave SIGNOFF PASS with the release bars, the
last line of each run:

.. code-block:: text

   SIGNOFF PASS bfe_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-entry: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-1200-entry: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-lp: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-lp: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-lp-entry: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_copy-compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-compact-entry: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS bfe_slice-m256: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bfe_top-m256-entry: 32 passed; not applicable: antenna, rebuilt

.. list-table:: Figures of the release runs (report.json of each configuration)
   :header-rows: 1

   * - Configuration
     - Setup / hold, ps
     - Static IR drop
     - Power at TT, mW
     - Mutants killed (control)
   * - bfe_slice
     - +39.9 / +8.2
     - 0.42%
     - 18.21
     - 100.0% (100%)
   * - bfe_copy
     - +35.8 / +7.3
     - 0.33%
     - 7.14
     - 100.0% (100%)
   * - bfe_top-entry
     - +38.5 / +6.7
     - 1.09%
     - 84.70
     - 96.7% (100%)
   * - bfe_slice-1200
     - +47.3 / +7.2
     - 0.33%
     - 18.89
     - 100.0% (100%)
   * - bfe_copy-1200
     - +54.8 / +8.4
     - 0.35%
     - 7.68
     - 100.0% (100%)
   * - bfe_top-1200-entry
     - +34.5 / +5.3
     - 1.13%
     - 88.39
     - 96.7% (100%)
   * - bfe_slice-lp
     - +24.6 / +5.9
     - 0.39%
     - 10.54
     - 100.0% (100%)
   * - bfe_copy-lp
     - +32.2 / +8.9
     - 0.32%
     - 6.16
     - 100.0% (100%)
   * - bfe_top-lp-entry
     - +24.4 / +6.8
     - 0.89%
     - 53.18
     - 96.7% (100%)
   * - bfe_slice-compact
     - +48.9 / +4.6
     - 0.20%
     - 10.31
     - 100.0% (100%)
   * - bfe_copy-compact
     - +33.5 / +6.1
     - 0.27%
     - 6.00
     - 100.0% (100%)
   * - bfe_top-compact-entry
     - +31.0 / +6.6
     - 1.00%
     - 52.15
     - 96.7% (100%)
   * - bfe_slice-m256
     - +37.1 / +5.9
     - 0.39%
     - 9.80
     - 100.0% (100%)
   * - bfe_top-m256-entry
     - +29.5 / +2.7
     - 0.64%
     - 50.29
     - 96.7% (100%)

The partitions' figures equal their release 1.6.1 rows. The first release
run of bfe_top-entry failed its record check alone, with every other check
passed, and the first of bfe_top-1200-entry its faults check alone, on the
copy builder fault, before the record rows and the fault's fix (commits
d14cb8e and 42b33cc). Every top's mutants left mutant 15 alone, and no
control mutant survived.

Layouts
-------

Every partition DEF came out byte for byte release 1.6.1's, and so did each
base top that the release 1.7 ECO starts from (``make entry-base-check``
and ``make GRADE=PART entry-base-check``). The ECO tops are new (sha256,
first 12 digits):

.. list-table::
   :header-rows: 1

   * - Part
     - bfe_slice
     - bfe_copy
     - Base top (release)
     - Release 1.7 top
   * - Release 1.2 part
     - 247895b52a52
     - 7c1c4540f07d
     - 0d0e442700c7 (1.2, on 1.1's 3ca8c5fc9deb and 1.0's 1e10fad0c86c)
     - 7698cd12d680
   * - 1.2 GHz grade
     - 9e639e110b39
     - 771768b7ca93
     - b481e7599299 (1.3)
     - 8e7a722f2046
   * - Low-power part
     - be5ea982dab6
     - 07a2710a2068
     - 33af48126182 (1.4)
     - 5a1d61c87576
   * - Compact part
     - 87315f103b1d
     - fca1e64a4b9b
     - d3b20eaecef9 (1.5)
     - 39f982ec2a25
   * - Memory derivative
     - 0427ac60d642
     - 07a2710a2068 (the low-power part's)
     - 88944d311a48 (1.6)
     - 6704ab11f3b2

Release 1.7 ECOs
----------------

The ECO of each part, in the build folder of the run, before the sign-off
command ran:

.. code-block:: text

   entry-base-check: the rebuilt top equals release 1.2's top (0d0e442700c7)
   entry-base-check: the rebuilt top equals the part's top of release 1.6.1 (b481e7599299)
   entry-base-check: the rebuilt top equals the part's top of release 1.6.1 (33af48126182)
   entry-base-check: the rebuilt top equals the part's top of release 1.6.1 (d3b20eaecef9)
   entry-base-check: the rebuilt top equals the part's top of release 1.6.1 (88944d311a48)
   the patch also holds on pattern sets 23 to 38, 16384 random patterns each   (all five)
   cells added: 162 / 160 / 159 / 159 / 159   (release 1.2 part, 1200, lp, compact, m256)
   eco: 115 / 117 / 111 / 105 / 109 start cells without a load removed
   Verdict: EQUIVALENT (exit 0)   (make eq-bfe_top_entry, and with GRADE=1200, lp, compact, m256)

The patch script's pattern sets showed why they were needed. Before them,
the release 1.2 part's patch agreed with the repaired netlist on its 4,096
patterns, and the equivalence check found the routed netlist
NOT-EQUIVALENT at ahb_hreadyout. Eight further sets of patterns then showed
13 endpoints of the AHB slave and the configuration registers (held_address,
state, table_request) differing in 1 or 2 sets each. Rewriting nets inside
the old logic also closed a loop once and chained the new logic behind the
old: ahb_haddr to the slave's request register took 1,026 ps at SS, 278 ps
over its budget. Copying each mended endpoint's logic from the synthesized
netlist cut that path to its synthesized depth.

Timing of the five ECO tops, from the layout flow's timing sessions on each
final database (func and shift at SS and FF, one corner a session):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup func SS
     - Setup shift SS
     - Hold func FF
     - Hold shift FF
   * - Release 1.2 part
     - +32.1
     - +364.0
     - +7.1
     - +7.1
   * - 1.2 GHz grade
     - +24.4
     - +320.5
     - +5.8
     - +5.8
   * - Low-power part
     - +29.7
     - +337.1
     - +7.1
     - +7.1
   * - Compact part
     - +34.3
     - +358.9
     - +8.3
     - +8.3
   * - Memory derivative
     - +29.3
     - +338.6
     - +2.9
     - +2.9

Reset-entry runs
----------------

.. code-block:: text

   NOTE 7 of 17 core pulses in traffic fell with hdr_ready and copy_valid high, 4 of 9 pending writes ended OKAY
   BENCH PASS
   reset-entry: PASS
   BENCH FAIL at 1251.268 ns (core cycle 1407): hdr_ready 1 at core edge 1 after core_rst_n fell
   BENCH FAIL at 1251.268 ns (core cycle 1407): copy_valid 1 at core edge 1 after core_rst_n fell
   BENCH FAIL at 1266.467 ns (core cycle 1425): ahb_hreadyout 1 at fabric edge 1 after fabric_rst_n fell
   BENCH FAIL at 1307.308 ns (core cycle 1471): read of 010 gave 00011000, expected 00033000
   reset-entry-bad: both halves failed on the unrepaired RTL, as they must

Hand-off checks
---------------

``make handoff`` in the fresh clone of c3f3a84 wrote the five packages in
41 seconds, each top from its release 1.7 ECO:

.. code-block:: text

   handoff: build/grade_1200/handoff, 29 files, commit c3f3a84e0c895031a39d699fbf06a1cc408998d7
   handoff: build/grade_lp/handoff, 29 files, commit c3f3a84e0c895031a39d699fbf06a1cc408998d7
   handoff: build/grade_compact/handoff, 29 files, commit c3f3a84e0c895031a39d699fbf06a1cc408998d7
   handoff: build/grade_m256/handoff, 29 files, commit c3f3a84e0c895031a39d699fbf06a1cc408998d7
   handoff: build/handoff, 29 files, commit c3f3a84e0c895031a39d699fbf06a1cc408998d7

``make handoff-bad`` and ``make GRADE=PART handoff-bad`` for the four parts
then rejected both bad inputs of every package (the assembled GDS without
its copy builder, and the slice's lane_in minimum at 47 ps in the budget
note):

.. code-block:: text

   handoff-gds: build/checks/handoff-bad/bfe_top.gds: build/bfe_top_entry/pnr/final.gds without cell bfe_copy
   FAIL: no cell bfe_copy
   FAIL: bfe_slice: lane_in* input min is 48 ps in the constraints and 47 ps in the budget note (port groups, slice, west inputs)
   handoff-bad: both bad inputs failed as expected      (each of the five packages)

make signoff from a fresh clone
-------------------------------

At commit 185a5bc, whose RTL, constraints, flow settings and fourteen
sign-off configurations are those of the release runs above (the later
commits change the ECO base check, which now makes its folder before it
writes its log, the output of the own checks' bad-input runs, comments in
the configurations of the parts' release 1.6.1 tops, and documents),
``make signoff`` with no
options ran in a fresh clone with an empty build folder from 07:23 to
10:35 UTC on 26 December 2026 and exited with status 0. Make ran one
step at a time, with THREADS=4 and SIGNOFF_JOBS=8 as the Makefile sets
them. The builds and own checks took about 55 minutes: every ECO base check
passed, each own check's bad input failed as it must, and all 22 routed
DEFs (the six of the release 1.2 part, its ECO bases among them, and the
four of each other part) came out byte for byte those of the table in
Layouts above. The sign-off command then ran on the fourteen
configurations in turn, the last line of each run:

.. code-block:: text

   SIGNOFF PASS bfe_slice: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_copy: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_top-entry: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS bfe_slice-1200: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_copy-1200: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_top-1200-entry: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS bfe_slice-lp: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_copy-lp: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_top-lp-entry: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS bfe_slice-compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_copy-compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_top-compact-entry: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS bfe_slice-m256: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS bfe_top-m256-entry: 31 passed; not applicable: lock, antenna, rebuilt

The specification's lock is not in the repository, so the clone's runs had
no lock to compare (not applicable: lock), and the runs were made without
the release bars. Each configuration's figures in its report.json equal
its rows in runs/signoff.csv, which the release runs above also equal.
``signoff lock`` gave LOCK PASS in the working clone at the same commit.

Beside it, another fresh clone of 6a52395 (the base check's fix alone)
ran ``make -j3 --shuffle THREADS=4 signoff SIGNOFF_LEVELS=``, every build
and own check with make's prerequisites in a random order and no sign-off
command, from 06:32 to 07:19 UTC with exit status 0; its 22 routed DEFs
equal those of the serial run. The CI command (.ci/run, with an empty
HOME) passed in a third fresh clone of 185a5bc from 07:23 to 07:47 UTC.

What was not run
----------------

- The release bars on the fresh clone's layouts. The release runs of
  section Verdicts read the working build folder, whose layouts both fresh
  clones rebuilt byte for byte, and ``make signoff`` in the fresh clone ran
  without ``SIGNOFF_FLAGS=--release``.
- ``signoff lock`` gave LOCK PASS in the working clone as the run began; it
  was not run in the fresh clone.
- The idle power estimate and the power breakdown were not run again.
- The release notes' hand-made mutants of the repair were run by hand on
  copies of the RTL, not by a make target.
- No gate-level simulation of the ECO tops beyond the scan shift check; the
  equivalence check stands for their function.

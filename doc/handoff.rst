Hand-off package
================

Chip integration receives the assembled layout of bfe_top, with u_slice0 to
u_slice3 and u_copy merged in, together with the views, netlists, parasitics
and constraints that the top was built and timed with. ``make handoff``
writes the package into ``build/handoff`` from the layouts as they stand. It
rebuilds no layout, so ``make signoff`` (or ``make layout eco-layout
metal-layout``) comes first, and it stops if a layout output is missing.

The package is that of the current release, 1.2. Its top is the metal-only
ECO's layout (build/bfe_top_metal), which rewires the spare cells of the 1.1
top, and its partitions are those of release 1.0, which neither ECO touches,
so their views, netlists and SPEF equal 1.0's.

The 1.2 GHz grade of release 1.3 has a package of its own, which ``make
handoff`` writes beside the release's, into ``build/grade_1200/handoff``
(``make grade-handoff`` writes it alone). It has the same layout as the
release's package below: the grade's assembled GDS, the three final
netlists and SPEF, the partitions' abstracts and timing views at SS, TT and
FF, the grade's constraints (sdc/LEVEL_1200*.sdc with margins.sdc and
sdc.tcl), the partition budgets of Partition port budgets, section 1.2 GHz
grade, and the grade's bus plan as bus_plan.rst. Its views are committed
under views/grade_1200/, and the grade's partition configurations compare
them with each new build, as for the release.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
     - Made by
   * - gds/bfe_top.gds
     - The top with every partition's layout merged in. One top cell, and a
       partition's own cells carry the partition's name as a prefix, so that
       no cell name repeats.
     - ``make metal-layout``, then read back by ``make handoff``
   * - views/bfe_slice.lef, views/bfe_copy.lef
     - Partition abstracts: outline, pins, supply straps on M6, and M1 to M6
       as obstructions over the whole outline.
     - ``make abstract-bfe_slice``, ``make abstract-bfe_copy``
   * - views/LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Partition timing views at SS, TT and FF for both partitions, with the
       clock insertion on core_clk.
     - the same targets, one session a corner
   * - netlists/LEVEL.v
     - Final gate netlist of each level, without tap and filler cells; the
       top's holds both ECOs' cells and the spare cells, three of them in
       use.
     - written from the final database, as for the own checks
   * - spef/LEVEL.spef
     - Parasitics extracted from each level's final layout.
     - the final layout stage, for the top the metal-only ECO's finish stage
   * - sdc/LEVEL.func.sdc, sdc/LEVEL.shift.sdc
     - Each level's constraints by mode. The files that they source
       (LEVEL.sdc, margins.sdc and the sign-off command's port budget
       procedures, sdc.tcl) lie beside them and are sourced from that folder.
     - copied from constraints/ by ``make handoff``
   * - budgets/bfe_slice.sdc, budgets/bfe_copy.sdc
     - Each partition's port budgets, clock, port drive and load, for both
       modes (``$mode``, func by default).
     - ``make handoff`` (scripts/port_budgets.py)
   * - bus_plan.rst
     - The Quintet-BFE bus plan.
     - copied
   * - MANIFEST
     - The commit of the checkout that wrote the package, and the sha256 of
       every other file.
     - ``make handoff``

The first line of each view names the tool that wrote it and its version.
The package and the committed copies leave that line out, and the rest of
each view is unchanged.

Checks while packaging
----------------------

``make handoff`` fails when any of these fails:

- The GDS is read back with KLayout. It must hold exactly one top cell,
  bfe_top. Every partition instance of the top's final netlist, and every
  SRAM instance of the partitions' final netlists, must be found as an
  instance of its cell at its DEF placement and orientation. Only RAM cells
  may be empty. A stream that defines a cell name twice cannot be read, and
  that also fails the check.
- The budget script reads the package's SDC in plain Tcl and records every
  port delay of the func and shift mode files. It compares the functional
  figures with the tables of Partition port budgets: the period and setup
  uncertainty, each port group's maximum and minimum and its inside share
  (period less uncertainty less outside), each driver's hold share and each
  receiver's minimum (share plus the 8 ps hold uncertainty). It fails on a
  difference, on a table port that has no budget, and on an SDC that reads a
  file outside the package's folder.
- The MANIFEST is checked with sha256sum after it is written.

``make handoff-bad`` runs both checks on a bad input each, and passes only
when both fail with the expected message.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``make handoff``
     - layouts of commit 3ec15ed
     - pass: 5 partition instances and 13 SRAM macros resolved, empty RAM
       cells only; 52 slice and 28 copy-builder budget figures equal to the
       note; 29 files
   * - ``make handoff-bad``
     - the GDS without the bfe_copy cell
     - fails: 19 top cells, u_copy not found, no cell bfe_copy
   * - ``make handoff-bad``
     - the budget note with the slice's minimum lane_in budget at 47 ps
     - fails: lane_in is 48 ps in the constraints and 47 ps in the note

The scan ports' budgets are not in the note's tables, so they are written to
the budget files but not compared.

How the top reads the partitions
--------------------------------

The top's layout stages never open a partition's database. They read each
partition's LEF abstract for its outline, pins and obstructions, so it
routes over the partitions only on M7, and the Liberty view of the corner
for its port timing.

Each corner's view is written in a session of its own, because a view
written with several corners loaded takes the slow clock to output at every
corner. It is timed with the partition's own constraints and extracted
parasitics, the SRAM derate included.

The abstract stage writes the mean clock arrival at the partition's
registers into the core_clk pin as two scalar timing groups,
min_clock_tree_path and max_clock_tree_path, with the same value. They stand
ahead of the tree paths that the writer adds itself (earliest and latest
register, by input transition). The top's setup takes the first
min_clock_tree_path of each view at each corner, and its clock tree is
balanced against it, so that each partition's registers arrive with the
top's own (Partition port budgets, Clock balance). The port budgets count
from that mean arrival (Partition port budgets, Hold).

.. list-table:: Clock insertion in the views of commit 3ec15ed (ps)
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
   * - bfe_slice
     - 211.25
     - 162.30
     - 136.20
   * - bfe_copy
     - 160.79
     - 124.16
     - 104.50

To time the top alone, read the top's netlist and SPEF, the partitions'
LEF and the Liberty of the corner, and sdc/bfe_top.func.sdc or
sdc/bfe_top.shift.sdc. Flat timing instead links every level's netlist and
reads every SPEF under the top's constraints, as the own checks do.

Committed views
---------------

views/ in the repository holds the same eight files as the package's
views/, and ``make committed-views`` refreshes it from the last layout. The
partitions' sign-off configurations list them as rebuilt views, so every
run of the sign-off command on a partition compares them with the views just
built. Liberty figures must agree within 1% or 0.5 ps, and comments are not
compared. The LEF is compared word for word, so it is held to the package's
copy without its first line, which ``make handoff-views`` writes and ``make
signoff-bfe_slice`` and ``make signoff-bfe_copy`` refresh first. A run
started by hand after a new layout needs ``make handoff-views`` before it.
The top's configuration reads the built views and has no entry of its own.

With the layouts of commit 3ec15ed, ``signoff run --only rebuilt`` passed
4 of 4 items on each partition.

We also reran ``make abstract-bfe_slice abstract-bfe_copy`` in a separate
checkout of commit 3ec15ed, with copies of both partitions' build folders
and their views deleted. Every stage stamp was unchanged, so only the six
view sessions ran. All eight views came out byte for byte equal to those of
the build. They hold no date and no path, and the only text that depends on
the run is the tool's version on the first line.

Not checked, or estimated
-------------------------

- The SRAM macros have typical timing views only. The partitions'
  constraints derate them by 10% (0.90 early, 1.10 late) at every corner, so
  RAM paths in the SS and FF views, and every figure that rests on them, are
  estimates.
- The kit ships no layout of the SRAM macros. bfe_slice_fakeram_256x128,
  bfe_slice_fakeram_256x64 and bfe_copy_fakeram7_256x32 are empty cells in
  the GDS. The read-back finds all 13 placements, but nothing checks what
  will fill them.
- ASAP7 has no LVS deck. The sign-off command's lvs holds each cell's layout
  to its library's and traces the metal and vias to every pin, supplies
  included, but extracts no devices.
- DRC is judged by the sign-off command on sampled windows of 10 um (36 of
  them or a fifth of the die, whichever is more), not on the whole GDS.
- The read-back checks the GDS's cells and placements, not its shapes. The
  sign-off command holds the GDS to the database.
- The budget files name core_clk without a reference pin. In the
  constraints the same figures count from the mean register arrival that
  sdc.tcl measures once the tree is built. Before the tree, or in a tool
  without those procedures, they count from the clock edge.
- The MANIFEST names the commit that wrote the package, and adds "with local
  changes" when the checkout differs from it. The layouts' own inputs are in
  the stage stamps under each level's build folder, which the package does
  not carry.

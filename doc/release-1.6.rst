Quintet-BFE release 1.6
=======================

Release 1.6 adds a memory derivative (the m256 part): the low-power part of
release 1.4 with each slice's forwarding mask table in one fakeram7_256x256
in place of the two fakeram_256x128 halves, at 889 ps. The design then
places 9 SRAM macros instead of 13. The function, every cycle count, the
outlines, the pin slots and the bus plan are the low-power part's, and the
copy builder is that part's layout. Releases 1.0 to 1.5 stay as released:
``make`` still rebuilds their layouts byte for byte. The README gives the release commit in section Release 1.6 (memory derivative) and the
sign-off verdicts in section Sign-off.

What stays
----------

- The RTL of release 1.2 with both patches and the RAM clock gates, frozen
  at its RTL freeze, and the locked bench. The mask table change is a fourth
  patch (eco/mask_ram_256.patch), applied to a copy after the others.
- The function and cycle counts: table writes over AHB-Lite as before, a
  4-cycle loop, 16 cycles from a header to its first copy with a spread of
  0, and 1000 copies and 665 headers per 1000 cycles in the bench.
- Release 1.2's port budgets and uncertainties, release 1.4's outlines
  (slice 80.784 x 144.990 um, copy builder 39.312 x 144.990 um, top
  424.656 x 154.980 um), the slices' pin slots and feedthroughs, the
  8.208 um channels and the routing layers.
- The copy builder's layout: the part builds it again from the same netlist
  and settings, and its DEF (07a2710a2068), SPEF and views equal the
  low-power part's (``make GRADE=m256 copy-reuse-check``).
- The bus plan's stations and both latencies (Quintet-BFE bus plan, memory
  derivative).

How the part is built
---------------------

``make GRADE=m256 TARGET`` runs any level target in build/grade_m256 from
the low-power part's sources with the mask table patch. Synthesis, the
layout sessions and the checks load the fakeram7_256x256 beside the
fakeram_256x128, fakeram_256x64 and fakeram7_256x32 of release 1.2. Each
level reads flow/grade_lp/LEVEL.tcl, then
flow/grade_m256/LEVEL.tcl, after its own settings, and the slice takes the
part's floorplan (flow/grade_m256/slice_floorplan.tcl). The slice has
constraints of its own, release 1.2's with the new macro's typical-only
view derated by 10% as the others. ``make signoff`` builds the part after
the compact part (``make m256``: layouts, scan checks, own checks, bump
sources, bus plan) and runs bfe_slice-m256 and bfe_top-m256. Each includes
its level's locked limits and adds its die-area goal (11,713 and
65,814 um2). The top keeps the power goal of 62 mW and reads the
low-power part's copy builder, its views and its sign-off report. ``make
handoff`` writes the part's package in build/grade_m256/handoff.

The mask table
--------------

The table is one fakeram7_256x256 per slice (u_mask.u_macro, 33.25 x
84 um), addressed by {table, neighbor}, with mask bit positions 1 to 256 in
one row. A row is written in one cycle with no read in it, as both halves
were. Its clock gate opens for every lookup cycle and for a waiting write,
with the assertion of release 1.4. The RAM clock gate test runs the bench's
tables and workload runs with it, and two planted faults must fail there:
the neighbor RAM gate of 1.4 opened for reads alone, and the table's gate
opened for lookups alone, so that each table write meets a shut gate. The
specification's section Memory derivative (m256 part) gives the table and
its limits. The locked macro power is 5.0 mW for the table, the two halves'
sum, and 1.5 mW for the neighbor RAM.

Slice floorplan
---------------

All 523 signal pins of the table stand on one 84 um edge, the 256 read pins
in its lowest 37 um. The runs note Memory derivative: slice floorplan gives
the trials at global route.

- The starting utilization with the part's netlist is 55.6% in release
  1.4's core, inside 56% +/- 0.5 point, so the outline stays.
- The table stands against the west margin, mirrored so that its pins face
  east. The neighbor RAM stands against the east margin at the core's top
  with its pins west. Both pin edges face the 14.4 um table channel, and the
  table's read pins face the open rows below the neighbor RAM, toward the
  lane output stage and the east edge's lane pins. With the table east and
  its pins west the global route ended one track over on M6 above the table
  and 3.1% of the die above 100%, against one M2 track and 1.1% this way.
- The loop's registers find their own places there. Placement regions for
  the loop's 544 mask registers and the 256 write-data registers were
  honoured but left -34.2 ps of setup at global route (+37.1 ps without
  them) and 449 tracks of overflow, so the part has none.
- The rows where the table's nets turn into the logic below the macro band
  (5.5 um east of the pin edge, 20 um down from the table) take cells to at
  most 40% of their area. The last overflowing edge stood there, and the
  global route now ends with none (release 1.4's slice: 2 tracks).
- The table channel's two M5 strap pairs stand 2.5 um in from either end of
  its rows (offset 0.598 um). The M6 pairs keep release 1.4's pitch and
  offset. The north pins enter over the table channel between two M5 pairs.

Top
---

The runs note Memory derivative: top gives the trials.

- The bump model puts both rails' bumps in the same columns, VDD at
  y = 20 + 40j and VSS at y = 40 + 40j um, so the west column, over the
  front end, has both. The bump model of releases 1.0 to 1.5 had no VSS
  landing in the front-end strip, which draws most of the top's own
  current.
- With the low-power part's settings the top's global route ended 5 tracks
  over, every one beside an M7 strap pair over the front end. Placement
  that weighs routing demand, aiming at 90% of capacity in crowded gcells,
  ends it with none (release 1.4's top: 6 tracks).
- The partitions' clock delay cell is a BUFx12f, whose step of 11.2 ps at
  SS fits the 7 ps margin, where the BUFx4f's 19.8 ps did not, and every
  partition's registers then arrive within 10 ps of the top's.
- The top's hold repair works to 3 ps, as in the compact part.

Timing, area and checks
-----------------------

The figures are those of the record runs (``make signoff-bfe_slice_m256``
and ``make signoff-bfe_top_m256`` with --record, commit f833c03 on the
layouts of d30ca00), which the release run of 0bdbc46 held its figures to,
and of the part's own checks on the same layouts. Figures that rest on the
typical-only SRAM views are estimates.

.. table:: Memory derivative against the low-power part (release 1.4)

   ==============================  ==========================  ==========================
   figure                          1.4 low-power part          1.6 memory derivative
   ==============================  ==========================  ==========================
   SRAM macros                     13                          9
   slice starting utilization      56.0%                       55.6%
   global-route overflow           slice 2, top 6 tracks       slice 0, top 0
   setup at SS, slice / top        +24.6 / +46.5 ps            +37.1 / +45.9 ps
   hold at FF, slice / top         +5.9 / +7.9 ps              +5.9 / +6.0 ps
   flat timing, func setup / hold  +65.8 / +7.7 ps             +41.1 / +5.3 ps
   static IR, slice VDD / VSS      0.39% (worst rail)          0.39% / 0.38%
   static IR, top VDD / VSS        0.62% / 0.89%               0.62% / 0.64%
   SLVT share                      19.4%                       19.8%
   hold cells, slice / top         3.0% / 4.9%                 3.3% / 6.1% (open)
   power at TT, bench workload     53.177 mW                   50.282 mW (goal 62)
   cells as placed                 101,568                     101,434
   ==============================  ==========================  ==========================

Sign-off status
---------------

From a fresh clone of commit 0bdbc46 with an empty build folder, ``make
-j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` (170 minutes) gave SIGNOFF
PASS on all fourteen configurations, bfe_slice-m256 and bfe_top-m256 with
31 checks each, every earlier DEF byte for byte its release's and the
part's equal to its record runs. The top's levels check read the part's
slice report and the low-power part's copy builder report, both PASS. In
the same clone ``signoff lock`` gave LOCK PASS and ``make handoff`` wrote
every package, the part's with its assembled GDS, partition abstracts,
budgets and bus plan, each MANIFEST naming 0bdbc46, and git status stayed
clean. The CI command passed locally in a fresh clone of 0bdbc46. The runs
note Release 1.6 sign-off runs has the verdicts.

What was not rerun: the other parts' layouts were rebuilt only by the
release run, which gave their DEFs byte for byte. The top's hold-cell
count is not part of the sign-off target and stays open.

Weaknesses
----------

- The top keeps 956 hold cells, 6.1% of its placed cells, against the 5%
  target (signoff/pending, row hold-cells-bfe_top_m256). 767 sit behind the
  input ports, about one on each bit into the header buffer's two entries.
  The routability-driven placement that cleared the top's overflow raised
  the count from the low-power top's 756, and moving the entries' clock
  gates further up the tree made it worse.
- The slice's floorplan was judged at global route on one netlist and one
  seed. The partial blockage and the strap offset were not tried at other
  values.
- The copy builder is built again by the part rather than read from the
  low-power part's build, and its equality is checked on the DEF, SPEF and
  views. The GDS carries the time it was written and is not compared by
  any make target. A layout diff after the release run found the two
  streams equal (runs note Release 1.6 sign-off runs, section Hand-off
  checks).

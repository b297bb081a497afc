Hand-off package
================

Quintet-BFE is a BIER-over-MPLS forwarding engine in ASAP7. Its top level,
bfe_top, holds the front end and the AHB-Lite slave as its own logic and
places four mask-loop slices (bfe_slice, u_slice0 to u_slice3) and one copy
builder (bfe_copy, u_copy) as hardened partitions. Chip integration receives
one package for each part of the design. A package is the assembled layout
of bfe_top with every partition merged in, together with the partitions'
abstracts and timing views and the netlists, parasitics, constraints, port
budgets and bus plan that the top was built and timed with.

``make handoff`` writes the packages from the layouts as they stand. It
rebuilds no layout, so ``make signoff`` (or the layout targets of each part)
comes first, and it stops if a layout output is missing. This document
covers the five packages of release 1.7. In each of them the top is the
part's routed top with the release 1.7 ECO, which repairs reset entry
(Quintet-BFE release 1.7). The partitions are those of release 1.6.1, and
their DEFs, SPEF, netlists, abstracts and timing views are unchanged.

All five carry the function of release 1.2 (its RTL with both release
patches) with the reset-entry repair. The ports behave as in release 1.6.1
except at reset entry, where hdr_ready and copy_valid now follow the fall of
core_rst_n and ahb_hreadyout the fall of fabric_rst_n (Quintet-BFE
interface, sections Clocks and resets and Resets of one domain alone).
Every cycle count is unchanged. In the release 1.7 run the bench of
every one of the fourteen sign-off configurations measured a 4-cycle loop,
16 cycles from a header to its first copy with a spread of 0, and 1000
copies and 665 headers per 1000 cycles. The parts differ in clock,
outlines, SRAM macros and RAM clock gating.

The sign-off figures below come from the release 1.7 runs, in which the
sign-off command ran with the release bars on each of the fourteen
configurations, on layouts built from the sources of commit c3f3a84 (runs
note Release 1.7 sign-off runs). All fourteen gave SIGNOFF PASS. Partition
figures that the runs do not give (hold cells and clock insertion) come
from the release 1.6 fresh-clone run (commit 0bdbc46), whose partition
layouts are the same. The nine partition configurations gave release 1.6's
figures again. Their setup and hold slack, power and die area equal their rows in
runs/signoff.csv, and their static IR drops equal release 1.6's to the
hundredth of a percent.

.. list-table:: The five packages of release 1.7
   :header-rows: 1

   * - Package
     - Layouts (release, commit)
     - Folder
     - Target that writes it alone
     - SRAM macros
     - Top outline, die
     - Core clock
   * - Release 1.2 part
     - partitions 1.0 (b90c7ff), top 1.7 on release 1.2's top (3658558)
     - build/handoff
     - none
     - 13
     - 424.656 x 154.980 um, 65,813 um2
     - 889 ps (1.125 GHz)
   * - 1.2 GHz grade
     - partitions 1.3 (e99dbd8), top 1.7 on release 1.3's top
     - build/grade_1200/handoff
     - ``make grade-handoff``
     - 13
     - 424.656 x 154.980 um, 65,813 um2
     - 833 ps (1.2 GHz)
   * - Low-power part
     - partitions 1.4 (83a312b), top 1.7 on release 1.4's top
     - build/grade_lp/handoff
     - ``make lp-handoff``
     - 13
     - 424.656 x 154.980 um, 65,813 um2
     - 889 ps
   * - Compact part
     - partitions 1.5 (b5bc604, limits 1.5.1, 8cd5c06), top 1.7 on release
       1.5's top
     - build/grade_compact/handoff
     - ``make compact-handoff``
     - 13
     - 414.288 x 138.240 um, 57,271 um2
     - 889 ps
   * - Memory derivative (m256 part)
     - partitions 1.6 (0bdbc46), top 1.7 on release 1.6's top
     - build/grade_m256/handoff
     - ``make m256-handoff``
     - 9
     - 424.656 x 154.980 um, 65,813 um2
     - 889 ps

Each part's target is the same as ``make GRADE=PART handoff`` (``make
grade-handoff`` is ``make 1200-handoff``). No target writes the release
1.2 part's package alone, because ``make handoff`` without GRADE writes the
four parts' packages as well. The fabric clock is 600 MHz (1,667 ps) in
every package, and the shift mode runs both clocks at 100 MHz (10 ns).

Each package holds 29 files and the MANIFEST, which names the commit that
wrote the package. ``make signoff`` does not write the packages, so the
release 1.7 run left none, and ``make handoff`` writes them from its
layouts.

Every top is rebuilt from the part's release 1.6.1 top, which its own stages
must give byte for byte, and then edited by the ECO stages. Each top has a
sign-off configuration of its own with a [frozen] table against that base.
The table holds the ports, the clock tree, the pins, their order and the
outline. Placement is not held, because the ECO removes the start cells
that it leaves without a load. The tops' configurations of release 1.6.1
(bfe_top-metal, bfe_top-1200, bfe_top-lp, bfe_top-compact and bfe_top-m256)
stay in signoff/ but are not among the fourteen.

Which package to use
--------------------

Power and die area below come from the tops' sign-off runs in the release
1.7 run (power for the whole design at TT on the bench workload). The
tops' hold-cell shares come from ``make entry-hold-cells`` and ``make
GRADE=PART hold-cells`` on the release 1.7 layouts.

- The 13-macro part at 1.125 GHz as released is the release 1.2 part's
  package. Its RAM clocks run free and the design draws 84.70 mW. Its top
  carries the ECOs of releases 1.1, 1.2 and 1.7, and a further metal-only
  fix would be made on it through the spare cells that release 1.2 left.
  Its top keeps 5.1% hold cells against 5%.
- A 1.2 GHz core clock needs the 1.2 GHz grade's package (833 ps,
  88.39 mW). Its top keeps 5.5% hold cells against 5%, and its IR margin at
  1.2 GHz is an estimate (see its section).
- The power-recovered part is the low-power part's package. It is release
  1.2 with each SRAM macro's clock gated by its accesses, in release 1.0's
  outlines with its 13 macros, and draws 53.18 mW against the part's goal
  of 62 mW. It has no open row in signoff/pending, nor has the compact
  part.
- The smallest die is the compact part's package, the low-power part in
  smaller outlines (57,271 um2 against 65,813 um2, 52.15 mW). Its partition
  outlines and pins differ from every other package's. Each package's
  abstracts and views belong to its own layouts and cannot stand in for
  another's.
- The fewest macros and the lowest power are in the memory derivative's
  package, 9 SRAM macros and 50.29 mW in release 1.0's outlines, with one
  fakeram7_256x256 per slice as the forwarding mask table. Its top keeps
  the largest hold-cell miss of the five, 6.1% against 5%.

The release 1.2 part, the 1.2 GHz grade, the low-power part and the memory
derivative share the partition and top outlines of release 1.0. The release
part, the low-power part, the compact part and the memory derivative keep
release 1.2's port budgets at 889 ps.

Release 1.2 part (1.125 GHz)
----------------------------

``make handoff`` writes this package into build/handoff, with the parts'
packages. It is release 1.2 (commit 3658558) with the reset-entry repair,
at 1.125 GHz with 13 SRAM macros. Its top is the release 1.7 ECO
(build/bfe_top_entry) on release 1.2's top. That top is the metal-only ECO
of release 1.2 (build/bfe_top_metal), which rewired three spare cells of
the 1.1 top, itself an ECO on the routed 1.0 top. The partitions are
release 1.0's layouts, which no ECO touches, so their views, netlists and
SPEF equal 1.0's. The package's top netlist is written from the ECO's
final database for its own checks (build/checks-entry/netlists/bfe_top.v).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 part
   * - Layouts
     - DEF sha256 slice 247895b52a52 and copy builder 7c1c4540f07d, byte for
       byte release 1.0's, top 7698cd12d680, the release 1.7 ECO on release
       1.2's top 0d0e442700c7
   * - SRAM macros
     - 13. Each slice has one fakeram_256x64 (neighbor index) and two
       fakeram_256x128 (mask halves), and the copy builder one
       fakeram7_256x32 (label table).
   * - Outlines, die
     - slice 80.784 x 144.990 um (11,712.9 um2), copy builder 39.312 x
       144.990 um (5,699.8 um2), top 424.656 x 154.980 um (65,813.2 um2,
       2.74:1)
   * - Clocks
     - core_clk 889 ps and fabric_clk 1,667 ps in func, both 10 ns in shift
   * - Constraints in sdc/
     - bfe_top, bfe_slice and bfe_copy, each as LEVEL.func.sdc,
       LEVEL.shift.sdc and LEVEL.sdc
   * - Port budgets
     - Partition port budgets, sections Port groups and Hold
   * - Bus plan
     - Quintet-BFE bus plan
   * - Committed views
     - views/

.. list-table:: Sign-off, release 1.7 run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF, ps
     - Static IR drop, worst rail
     - Power at TT, mW
   * - bfe_slice
     - SIGNOFF PASS, 31 checks
     - +39.9 / +8.2
     - 0.42% (VDD)
     - 18.21
   * - bfe_copy
     - SIGNOFF PASS, 31 checks
     - +35.8 / +7.3
     - 0.33% (VDD)
     - 7.14
   * - bfe_top-entry
     - SIGNOFF PASS, 32 checks
     - +38.5 / +6.7
     - 1.09% (VSS)
     - 84.70 (whole design)

Hold cells: slice 641 (3.6%) and copy builder 350 (2.8%) from ``make
metal-hold-cells`` on the release 1.6 run's layouts (Release 1.6 sign-off
runs, section Cell counts), top 790 (5.1%) from ``make entry-hold-cells``
on the release 1.7 layouts. Release 1.2's top kept 801 (5.2%).

Open in this package:

- The top keeps 790 hold cells, 5.1% of its 15,389 placed cells, against
  the target of 5%. ``make entry-hold-cells`` fails there. 750 of them sit
  behind the top's own input ports (headers and AHB-Lite), whose minimum
  input delay of 0 is the specification's. The runs note Sign-off 2: hold
  cells, clock balance and the surviving mutants lists the classes. The
  README lists the item as open (section Status), and signoff/pending has
  its row, hold-cells-bfe_top_entry.
- In the top's sign-off run the control score is 100% (20 of 20 caught,
  one more proved equivalent). Control mutant 95, u_config.executing held
  at 1 in the commit logic, is set aside by the sign-off command's rule and
  redrawn. It is the fault that survived as control mutant 94 in release
  1.6, which the sequential proof tests/proofs/mutant94 shows equal to the
  design at bfe_config's ports. The proof reads release 1.2's RTL, not the
  repaired bfe_config.
- The ECO of 1.2 left 77 spare gates and 4 spare flops unused (Quintet-BFE
  release 1.2, section Spares). One spare flop sits 39 um from its clock
  leaf. The ECO of 1.1 is not metal-only and left the partitions' placement
  status PLACED at their 1.0 places.
- In the netlist of 1.1 the BAD_VERSION cause shares the TTL_EXPIRED term of
  the drop logic, which 1.2 keeps. The proofs of equivalence cover it.
- The top's scan output gates may be redundant (README, section Status).
- The slice's static IR drop of 0.42% (VDD) depends on which clock
  buffer lands at the rail ends of the mask RAMs' channel, and the slice's
  gated branches still lie up to 10.2 ps apart at FF, with 52 hold cells on
  its scan hops and 292 in the copy builder (README, section Status).

1.2 GHz grade (release 1.3)
---------------------------

``make handoff`` writes this package into build/grade_1200/handoff, and
``make grade-handoff`` writes it alone. It is release 1.3 (commit e99dbd8),
every level implemented again from the RTL of release 1.2 and closed at an
833 ps core period, in release 1.0's outlines, with 13 SRAM macros, and the
reset-entry repair. Release 1.3's top was built by the flow with the
partitions FIXED at their 1.0 places and the spare cells placed by the flow
(two clusters in each partition and eight at the top), and the package's
top is the release 1.7 ECO on it. It is the only package with port budgets
of its own and with constraints of its own at every level.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
   * - Layouts
     - DEF sha256 slice 9e639e110b39 and copy builder 771768b7ca93, byte for
       byte release 1.3's, top 8e7a722f2046, the release 1.7 ECO on release
       1.3's top b481e7599299
   * - SRAM macros
     - 13, as the release 1.2 part
   * - Outlines, die
     - as the release 1.2 part
   * - Clocks
     - core_clk 833 ps and fabric_clk 1,667 ps in func, both 10 ns in shift
   * - Constraints in sdc/
     - bfe_top_1200, bfe_slice_1200 and bfe_copy_1200, each as
       LEVEL_1200.func.sdc, LEVEL_1200.shift.sdc and LEVEL_1200.sdc
   * - Port budgets
     - Partition port budgets, section 1.2 GHz grade
   * - Bus plan
     - Quintet-BFE bus plan, 1.2 GHz grade
   * - Committed views
     - views/grade_1200/

.. list-table:: Sign-off, release 1.7 run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF, ps
     - Static IR drop, worst rail
     - Power at TT, mW
   * - bfe_slice-1200
     - SIGNOFF PASS, 31 checks
     - +47.3 / +7.2
     - 0.33% (VDD)
     - 18.89
   * - bfe_copy-1200
     - SIGNOFF PASS, 31 checks
     - +54.8 / +8.4
     - 0.35% (VSS)
     - 7.68
   * - bfe_top-1200-entry
     - SIGNOFF PASS, 32 checks
     - +34.5 / +5.3
     - 1.13% (VSS)
     - 88.39 (whole design)

Hold cells: slice 639 (3.5%) and copy builder 418 (3.2%) from ``make
GRADE=1200 hold-cells`` on the release 1.6 run's layouts (Release 1.6
sign-off runs, section Cell counts), top 845 (5.5%) on the release 1.7
layouts. Release 1.3's top kept 847 (5.5%).

Open in this package:

- The top keeps 845 hold cells, 5.5% of its 15,366 placed cells, against 5%
  (signoff/pending, row hold-cells-bfe_top_1200_entry). ``make GRADE=1200
  hold-cells`` fails there. 656 sit behind the input ports, one on each
  header bit, and the runs note Grade 1200: the top's hold cells gives the
  what-if and the two further layouts (1,308 and 1,487 hold cells).
- The sign-off adds the locked macro power at its 1.125 GHz figure.
  Scaled to 1.2 GHz, the static IR drop of release 1.3's top is an own
  estimate of 1.15%, with an upper bound of 1.20% against the bar of 1.2%
  (Quintet-BFE release 1.3, section Figures). The ECO top's drop at the
  1.125 GHz figure is 1.13% (VSS), as for release 1.3's top, and the
  estimate was not made again for it.
- Control mutant 95 is set aside and redrawn in the top's sign-off run, as
  in the release 1.2 part, and the control score is 100%.

Low-power part (release 1.4)
----------------------------

``make handoff`` writes this package into build/grade_lp/handoff, and
``make lp-handoff`` writes it alone. It is release 1.4 (commit 83a312b),
release 1.2's RTL with both patches and the RAM clock gate patch, which
gates the clock of each SRAM macro by its accesses, and the reset-entry
repair. Every level is implemented again at 889 ps in release 1.0's
outlines with 13 SRAM macros. Release 1.4's top was built by the flow with
spare clusters placed as in the grade, and the package's top is the release
1.7 ECO on it. The constraints and port budgets are release 1.2's, so the
sdc/ and budgets/ files equal the release 1.2 part's.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power part
   * - Layouts
     - DEF sha256 slice be5ea982dab6 and copy builder 07a2710a2068, byte for
       byte release 1.4's, top 5a1d61c87576, the release 1.7 ECO on release
       1.4's top 33af48126182
   * - SRAM macros
     - 13, as the release 1.2 part, each behind its clock gate
   * - Outlines, die
     - as the release 1.2 part
   * - Clocks
     - as the release 1.2 part
   * - Constraints in sdc/
     - as the release 1.2 part (release 1.2's file names)
   * - Port budgets
     - Partition port budgets, sections Port groups and Hold
   * - Bus plan
     - Quintet-BFE bus plan, low-power part
   * - Committed views
     - views/grade_lp/

.. list-table:: Sign-off, release 1.7 run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF, ps
     - Static IR drop, worst rail
     - Power at TT, mW
   * - bfe_slice-lp
     - SIGNOFF PASS, 31 checks
     - +24.6 / +5.9
     - 0.39% (VSS)
     - 10.54
   * - bfe_copy-lp
     - SIGNOFF PASS, 31 checks
     - +32.2 / +8.9
     - 0.32% (VSS)
     - 6.16
   * - bfe_top-lp-entry
     - SIGNOFF PASS, 32 checks
     - +24.4 / +6.8
     - 0.89% (VSS)
     - 53.18 (whole design, goal 62)

Hold cells: slice 543 (3.0%) and copy builder 381 (3.0%) from ``make
GRADE=lp hold-cells`` on the release 1.6 run's layouts (Release 1.6
sign-off runs, section Cell counts), top 755 (4.9%) on the release 1.7
layouts. Release 1.4's top kept 756 (4.9%).

The memory derivative's top reads the low-power part's build of the copy
builder in sign-off, and bfe_copy-lp is the copy builder's sign-off for
both parts.

Open in this package (README, section Status), with no row in
signoff/pending:

- The partitions' tree skew bound stays at 20 ps. The top's u_config keeps
  673 registers on a free clock (0.92 mW, Quintet-BFE release 1.4, section
  Other groups).
- The slice keeps +24.6 ps of setup against +39.9 ps in 1.2,
  on a scan input whose last hold cell leaves +21.3 ps of hold slack at FF
  (runs note Compact part: closure).
- The top's 755 hold cells (4.9% of 15,470 placed cells) lie just within
  the 5% target.
- The idle power figures of Quintet-BFE release 1.4, section Idle power,
  are the project's own estimate.
- The label RAM gate stays open while the egress buffer is full, and the
  mask RAM gate opens for lookups of invalid neighbor entries (Design
  review, rows RV-8 and RV-9). Power only, and on the workload every gate
  opens for its accesses alone.

Compact part (release 1.5)
--------------------------

``make handoff`` writes this package into build/grade_compact/handoff, and
``make compact-handoff`` writes it alone. It is release 1.5 (commit
b5bc604), the low-power part implemented again in smaller outlines at
889 ps with 13 SRAM macros, and the reset-entry repair. Release 1.5.1
(commit 8cd5c06) signed off the same layouts against the specification's
limits for the compact part, and the package's top is the release 1.7 ECO
on release 1.5's top. The partitions start at 66% utilization and stand 475
rows high. It is the only package whose outlines differ from release 1.0's,
so its abstracts, pin places and top outline are its own. The constraints
and port budgets are release 1.2's, and the sdc/ and budgets/ files equal
the release 1.2 part's.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact part
   * - Layouts
     - DEF sha256 slice 87315f103b1d and copy builder fca1e64a4b9b, byte for
       byte release 1.5's, top 39f982ec2a25, the release 1.7 ECO on release
       1.5's top d3b20eaecef9
   * - SRAM macros
     - 13, as the low-power part
   * - Outlines, die
     - slice 77.760 x 128.250 um (9,972.7 um2), copy builder 38.016 x
       128.250 um (4,875.6 um2), top 414.288 x 138.240 um (57,271.2 um2,
       3.0:1)
   * - Clocks
     - as the release 1.2 part
   * - Constraints in sdc/
     - as the release 1.2 part (release 1.2's file names)
   * - Port budgets
     - Partition port budgets, sections Port groups and Hold
   * - Bus plan
     - Quintet-BFE bus plan, compact part
   * - Committed views
     - views/grade_compact/

.. list-table:: Sign-off, release 1.7 run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF, ps
     - Static IR drop, worst rail
     - Power at TT, mW
   * - bfe_slice-compact
     - SIGNOFF PASS, 31 checks
     - +48.9 / +4.6
     - 0.20% (VSS)
     - 10.31
   * - bfe_copy-compact
     - SIGNOFF PASS, 31 checks
     - +33.5 / +6.1
     - 0.27% (VDD)
     - 6.00
   * - bfe_top-compact-entry
     - SIGNOFF PASS, 32 checks
     - +31.0 / +6.6
     - 1.00% (VSS)
     - 52.15 (whole design, goal 62)

Hold cells: slice 539 (2.8%) and copy builder 280 (2.2%) from ``make
GRADE=compact hold-cells`` on the release 1.6 run's layouts (Release 1.6
sign-off runs, section Cell counts), top 668 (4.2% of 15,769 placed cells)
on the release 1.7 layouts. Release 1.5's top kept 672 (4.3%).

Open in this package (README, section Status, and Quintet-BFE release 1.5,
section Weaknesses), with no row in signoff/pending:

- Global routing of the slice ends with 9 gcell edges over capacity by one
  track and of release 1.5's top with 2. Detailed routing on them is clean
  on every level. The runs note Compact part: top supply drop and
  global-route overflow places each edge.
- The top's VSS drop reads 1.00% against 0.89% for the low-power top (bar
  1.2%). The same runs note traces it to the bump model, which puts no VSS
  landing in the front-end strip, and to the front end's clock leaf
  buffers near the SW corner.
- The slice's hold slack at sign-off is +4.6 ps, the lowest of the five
  packages, because the scan input trim leaves 5 ps at FF in the route
  stage.
- Repair buffers and repeaters grew by 152.5 um2 over the design (7.9%,
  runs note Compact part: area by group), and no attempt on them was made.
- The RAM clock gates are the low-power part's, with its rows RV-8 and RV-9
  of Design review (power only).

Memory derivative (release 1.6)
-------------------------------

``make handoff`` writes this package into build/grade_m256/handoff, and
``make m256-handoff`` writes it alone. It is release 1.6 (commit 0bdbc46),
the low-power part with each slice's forwarding mask table in one
fakeram7_256x256 (33.25 x 84 um, 523 signal pins on one edge) in place of
the two fakeram_256x128 halves, at 889 ps, in release 1.0's outlines (which
release 1.4 keeps), with the reset-entry repair. The design places 9 SRAM
macros. The table change is a fourth patch after the low-power part's, and
the package's top is the release 1.7 ECO on release 1.6's top.

Three things set this package apart:

- The copy builder is the low-power part's layout. The part lays it out
  again from the same netlist and settings, and its DEF, SPEF and views
  equal the low-power part's (``make GRADE=m256 copy-reuse-check``). In the
  release 1.6 fresh-clone run the package's bfe_copy netlist, SPEF, views
  and budget file have the same sha256 as those of the low-power package.
  The copy builder's stream in gds/bfe_top.gds is the part's own, while
  the top's sign-off reads the low-power part's. A layout diff after the
  release 1.6 run found the two equal in cells, shapes and instances, with
  only their write times apart (Release 1.6 sign-off runs, section Hand-off
  checks). ``make GRADE=m256 copy-stream-check``, in the part's own checks,
  compares the copy builder's cell tree in the part's stream and in
  gds/bfe_top.gds with the low-power part's stream, and the committed
  views/grade_m256/bfe_copy* with the views that the sign-off reads.
- The slice has constraints of its own, release 1.2's with the table's
  typical-only view derated as the other macros. They are
  sdc/bfe_slice_m256.func.sdc, sdc/bfe_slice_m256.shift.sdc and
  sdc/bfe_slice_m256.sdc, beside release 1.2's files for bfe_top and
  bfe_copy. The slice's port budgets are release 1.2's, and the package's
  budgets/ files equal the low-power package's.
- The top's bump model puts VDD and VSS bumps in the same columns, so the
  front-end strip has a VSS landing (Quintet-BFE release 1.6, section Top).

.. list-table::
   :header-rows: 1

   * - Item
     - Memory derivative
   * - Layouts
     - DEF sha256 slice 0427ac60d642 and copy builder 07a2710a2068 (the
       low-power part's), those of the record runs of commit f833c03 on the
       layouts of commit d30ca00, top 6704ab11f3b2, the release 1.7 ECO on
       release 1.6's top 88944d311a48
   * - SRAM macros
     - 9. Each slice has one fakeram_256x64 and one fakeram7_256x256, and
       the copy builder one fakeram7_256x32.
   * - Outlines, die
     - as the release 1.2 part
   * - Clocks
     - as the release 1.2 part
   * - Constraints in sdc/
     - bfe_slice_m256 for the slice, release 1.2's file names for bfe_top
       and bfe_copy
   * - Port budgets
     - Partition port budgets, sections Port groups and Hold
   * - Bus plan
     - Quintet-BFE bus plan, memory derivative
   * - Committed views
     - views/grade_m256/ (its bfe_copy files equal views/grade_lp/ byte for
       byte)

.. list-table:: Sign-off, release 1.7 run
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF, ps
     - Static IR drop, worst rail
     - Power at TT, mW
   * - bfe_slice-m256
     - SIGNOFF PASS, 31 checks
     - +37.1 / +5.9
     - 0.39% (VDD)
     - 9.80
   * - bfe_copy-lp (the copy builder)
     - SIGNOFF PASS, 31 checks
     - +32.2 / +8.9
     - 0.32% (VSS)
     - 6.16
   * - bfe_top-m256-entry
     - SIGNOFF PASS, 32 checks (its levels check read bfe_slice-m256 and
       bfe_copy-lp, both PASS)
     - +29.5 / +2.7
     - 0.64% (VSS)
     - 50.29 (whole design, goal 62)

Hold cells: slice 605 (3.3%) and copy builder 381 (3.0%) from ``make
GRADE=m256 hold-cells`` on the release 1.6 run's layouts (Release 1.6
sign-off runs, section Cell counts), top 949 (6.1%) on the release 1.7
layouts. Release 1.6's top kept 956 (6.1%).

Open in this package:

- The top keeps 949 hold cells, 6.1% of its 15,666 placed cells, against 5%
  (signoff/pending, row hold-cells-bfe_top_m256_entry). ``make GRADE=m256
  hold-cells`` fails there. 767 sit behind the input ports, about one on
  each of the 1,018 input bits of the header buffer's two entries. The
  routability-driven placement that cleared the overflow of release 1.6's
  top raised its count from the low-power top's 756, of which 645 were
  behind the input ports (runs note Memory derivative: top, section Hold
  cells).
- The slice's floorplan was judged at global route on one netlist and one
  seed (runs note Memory derivative: slice floorplan).
- The top's GDS merges the part's own copy builder stream, not the one
  that the sign-off reads. ``make GRADE=m256 copy-stream-check`` holds the
  two equal in layout, and leaves out the instance names that the block's
  stream keeps as properties.
- The label RAM gate stays open while the egress buffer is full, and the
  mask table gate opens for lookups of invalid neighbor entries (Design
  review, rows RV-8 and RV-9). Power only, and on the workload every gate
  opens for its accesses alone.
- The copy builder keeps the low-power part's tree skew bound of 20 ps.

Contents
--------

Every package has the same layout. Where a file name depends on the part,
the table gives the release 1.2 part's name, and the package sections give
the others.

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
     - Made by
   * - gds/bfe_top.gds
     - The top with every partition's layout merged in. One top cell, and a
       partition's own cells carry the partition's name as a prefix, so that
       no cell name repeats.
     - ``make entry-layout`` for the release 1.2 part, ``make GRADE=PART
       entry-layout`` for a part, then read back by ``make handoff``
   * - views/bfe_slice.lef, views/bfe_copy.lef
     - Partition abstracts: outline, pins, supply straps on M6, and M1 to M6
       as obstructions over the whole outline.
     - ``make abstract-bfe_slice``, ``make abstract-bfe_copy`` (with
       GRADE=PART for a part)
   * - views/LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Partition timing views at SS, TT and FF for both partitions, with the
       clock insertion on core_clk.
     - the same targets, one session a corner
   * - netlists/LEVEL.v
     - Final gate netlist of each level, without tap and filler cells. Every
       top holds the release 1.7 ECO's cells. The release 1.2 part's top also
       holds the cells of the ECOs of 1.1 and 1.2 and the spare cells, three
       of them in use. A part's partitions and top hold the spare clusters
       that its flow placed.
     - written from the final database, as for the own checks
   * - spef/LEVEL.spef
     - Parasitics extracted from each level's final layout.
     - the final layout stage, for every top the release 1.7 ECO's finish
       stage
   * - sdc/LEVEL.func.sdc, sdc/LEVEL.shift.sdc
     - Each level's constraints by mode. The files that they source
       (LEVEL.sdc, margins.sdc and the sign-off command's port budget
       procedures, sdc.tcl) lie beside them and are sourced from that
       folder. The 1.2 GHz grade's levels and the memory derivative's slice
       have part-specific names.
     - copied from constraints/ by ``make handoff``
   * - budgets/bfe_slice.sdc, budgets/bfe_copy.sdc
     - Each partition's port budgets, clock, port drive and load, for both
       modes (``$mode``, func by default).
     - ``make handoff`` (scripts/port_budgets.py)
   * - bus_plan.rst
     - The part's bus plan.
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

``make handoff`` fails when any of these fails, for each package:

- The GDS is read back with KLayout. It must hold exactly one top cell,
  bfe_top. Every partition instance of the top's final netlist, and every
  SRAM instance of the partitions' final netlists, must be found as an
  instance of its cell at its DEF placement and orientation. Only RAM cells
  may be empty. A stream that defines a cell name twice cannot be read, and
  that also fails the check.
- The budget script reads the package's SDC in plain Tcl and records every
  port delay of the func and shift mode files. It compares the functional
  figures with the tables of Partition port budgets (for the 1.2 GHz grade,
  those of its section 1.2 GHz grade): the period and setup uncertainty,
  each port group's maximum and minimum and its inside share (period less
  uncertainty less outside), each driver's hold share and each receiver's
  minimum (share plus the 8 ps hold uncertainty). It fails on a difference,
  on a table port that has no budget, and on an SDC that reads a file
  outside the package's folder.
- The MANIFEST is checked with sha256sum after it is written.

``make handoff`` and ``make handoff-bad`` ran on the release 1.7 layouts in
a fresh clone of commit c3f3a84, whose build rebuilt every routed DEF byte
for byte (runs note Release 1.7 sign-off runs, section Hand-off checks).

.. list-table:: ``make handoff`` in the release 1.7 fresh clone, commit c3f3a84
   :header-rows: 1

   * - Package
     - GDS read-back
     - Budget figures equal to the note, slice / copy builder
     - Files
   * - Release 1.2 part
     - pass: 225 cells, 5 partition instances and 13 SRAM macros resolved
     - 52 / 28
     - 29
   * - 1.2 GHz grade
     - pass: 235 cells, 5 partition instances and 13 SRAM macros resolved
     - 55 / 30
     - 29
   * - Low-power part
     - pass: 229 cells, 5 partition instances and 13 SRAM macros resolved
     - 52 / 28
     - 29
   * - Compact part
     - pass: 230 cells, 5 partition instances and 13 SRAM macros resolved
     - 52 / 28
     - 29
   * - Memory derivative
     - pass: 226 cells, 5 partition instances and 9 SRAM macros resolved
     - 52 / 28
     - 29

The empty cells were the RAM cells alone in every package. The scan ports'
budgets are not in the tables of release 1.2's budgets (Partition port
budgets, sections Port groups and Hold), so they are written to the budget
files but not compared. The grade's section gives the scan hops, so its
check compares scan_in and the slice's scan_out and leaves out scan_en and
the copy builder's scan_out.

``make handoff-bad`` runs both checks on a bad input each, and passes only
when both fail with the expected message. The bad budget note changes the
slice's minimum lane_in budget from 48 to 47 ps in the section that the
package's check reads: release 1.2's Port groups table, or for the 1.2 GHz
grade the grade's own (Partition port budgets, section 1.2 GHz grade).
``make signoff`` does not run the target, so we ran it in the release 1.7
fresh clone without GRADE and with GRADE=PART for each part. All five
passed.

.. list-table:: ``make handoff-bad`` on each package, release 1.7 fresh clone
   :header-rows: 1

   * - Bad input
     - Result
   * - the GDS without the bfe_copy cell
     - fails in every package: no cell bfe_copy, u_copy not found
   * - the budget note with the slice's minimum lane_in budget at 47 ps
     - fails in every package: "lane_in* input min is 48 ps in the
       constraints and 47 ps in the budget note"

How the top reads the partitions
--------------------------------

The top's layout stages never open a partition's database. They read each
partition's LEF abstract for its outline, pins and obstructions, so it
routes over the partitions only on M7, and the Liberty view of the corner
for its port timing. The memory derivative's top reads its own build of the
copy builder's views in layout, which equal the low-power part's, and the
low-power part's build of them and of its GDS in sign-off.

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

.. list-table:: Clock insertion in the committed views, unchanged since commit 0bdbc46 and equal to the views of the release 1.7 layouts (ps)
   :header-rows: 1

   * - Package
     - bfe_slice SS
     - TT
     - FF
     - bfe_copy SS
     - TT
     - FF
   * - Release 1.2 part
     - 211.25
     - 162.30
     - 136.20
     - 160.79
     - 124.16
     - 104.50
   * - 1.2 GHz grade
     - 219.41
     - 168.82
     - 141.46
     - 181.30
     - 139.15
     - 116.41
   * - Low-power part
     - 211.82
     - 161.68
     - 134.89
     - 175.30
     - 134.47
     - 112.37
   * - Compact part
     - 192.30
     - 148.32
     - 125.38
     - 147.35
     - 112.65
     - 93.97
   * - Memory derivative
     - 201.45
     - 154.95
     - 129.33
     - 175.30
     - 134.47
     - 112.37

To time the top alone, read the top's netlist and SPEF, the partitions'
LEF and the Liberty of the corner, and the top's func or shift constraints
(sdc/bfe_top.func.sdc or sdc/bfe_top.shift.sdc, and sdc/bfe_top_1200.*.sdc
in the grade's package). Flat timing instead links every level's netlist and
reads every SPEF under the top's constraints, as the own checks do.

Committed views
---------------

The repository holds the same eight files as each package's views/, in
views/ for the release 1.2 part and views/grade_PART/ for a part. ``make
committed-views`` (``make GRADE=PART committed-views`` for a part) refreshes
them from the last layout. The partitions' sign-off configurations list them
as rebuilt views, so every run of the sign-off command on a partition
compares them with the views just built. Liberty figures must agree within
1% or 0.5 ps, and comments are not compared. The LEF is compared word for
word, so it is held to the package's copy without its first line, which
``make handoff-views`` writes and the make targets of the partitions'
configurations (``make signoff-bfe_slice``, ``make signoff-bfe_slice_lp``
and so on) refresh first. A run started by hand after a new layout needs
``make handoff-views`` (with GRADE=PART for a part) before it. The tops'
configurations read the built views and have no entry of their own.

The memory derivative has no copy builder configuration, so nothing compares
views/grade_m256/bfe_copy* with a build. They equal views/grade_lp/bfe_copy*
byte for byte, and bfe_copy-lp compares those.

In the release 1.7 run the rebuilt check passed 4 of 4 items in each of
the nine partition configurations. After those runs the views of all five
parts' builds, without their first line, equal the committed copies byte
for byte.

We also reran ``make abstract-bfe_slice abstract-bfe_copy`` in a separate
checkout of commit 3ec15ed, with copies of both partitions' build folders
and their views deleted. Every stage stamp was unchanged, so only the six
view sessions ran. All eight views came out byte for byte equal to those of
the build. They hold no date and no path, and the only text that depends on
the run is the tool's version on the first line. No such rerun is recorded
for the parts.

Not checked, or estimated
-------------------------

These hold for every package unless a package is named.

- The SRAM macros have typical timing views only. The partitions'
  constraints derate them by 10% (0.90 early, 1.10 late) at every corner,
  the memory derivative's fakeram7_256x256 included, so RAM paths in the SS
  and FF views, and every figure that rests on them, are estimates.
- The kit ships no layout of the SRAM macros. bfe_slice_fakeram_256x128,
  bfe_slice_fakeram_256x64 and bfe_copy_fakeram7_256x32 are empty cells in
  the GDS, and in the memory derivative's GDS bfe_slice_fakeram7_256x256
  stands in place of the first. The read-back finds all 13 placements (9 in
  the memory derivative), but nothing checks what will fill them.
- Power and static IR drop add the locked full-rate macro power, since the
  views hold none. The memory derivative's table takes 5.0 mW, the sum of
  the two halves. The grade's figures take the 1.125 GHz figure unscaled.
- The static IR figures rest on the bump sources of each top's sign-off
  configuration, which the package does not carry. The compact part's are
  release 1.0's bump model on its smaller die, and the memory derivative's
  come from a model with both rails in the same columns.
- ASAP7 has no LVS deck. The sign-off command's lvs holds each cell's layout
  to its library's and traces the metal and vias to every pin, supplies
  included, but extracts no devices.
- DRC is judged by the sign-off command on sampled windows of 10 um (36 of
  them or a fifth of the die, whichever is more), not on the whole GDS.
- The read-back checks the GDS's cells and placements, not its shapes. The
  sign-off command holds the GDS to the database.
- Mutant 15 (the HEADERS counter's bit 31 held at 0) survives at every top
  in the release 1.7 run. The counter's own unit bench (``make
  counter-test``) kills it outside the sign-off command. At every top the
  sign-off command sets control mutant 95 (u_config.executing held at 1 in
  the commit logic) aside by its rule and redraws it.
- The budget files name core_clk without a reference pin. In the
  constraints the same figures count from the mean register arrival that
  sdc.tcl measures once the tree is built. Before the tree, or in a tool
  without those procedures, they count from the clock edge.
- The MANIFEST names the commit that wrote the package, and adds "with local
  changes" when the checkout differs from it. The layouts' own inputs are in
  the stage stamps under each level's build folder, which the package does
  not carry.

Quintet-BFE release 1.5
=======================

Release 1.5 adds a compact part: the low-power part of release 1.4
implemented again in smaller outlines at 889 ps, with the function, every
cycle count and the power goal kept. The top's die falls from 424.656 x
154.980 um (65,813 um2) to 414.288 x 138.240 um (57,271 um2, 13.0% less),
against the part's goal of 58,500 um2, at 3.0:1 with its long side
east-west. Releases 1.0 to 1.4 stay as released: ``make`` still rebuilds
their layouts byte for byte. The README gives the release commit in section Release 1.5 (compact part) and the
sign-off verdicts in section Sign-off.

What stays
----------

- The RTL of release 1.2 with both patches and the RAM clock gates, its
  function, ce_in of every RAM and the cycle counts: a 4-cycle loop, 16
  cycles from a header to its first copy with a spread of 0, and 1000
  copies and 665 headers per 1000 cycles in the bench. The part's sign-off
  runs measure them with the locked bench of release 1.2 and all its runs.
- Release 1.2's constraints, uncertainties and port budgets, the 13 SRAM
  macros, the partitions' order west to east, their macro places relative
  to the north edge, the 8.208 um channels and the routing layers
  (partitions M1 to M6, top to M7, M8 and M9 for power).
- The bus plan's stations and latencies (Quintet-BFE bus plan, compact
  part).

How the part is built
---------------------

``make GRADE=compact TARGET`` runs any level target in build/grade_compact
from the low-power part's sources. Each level reads flow/grade_lp/LEVEL.tcl,
then flow/grade_compact/outline.tcl and flow/grade_compact/LEVEL.tcl after
its own settings. ``make signoff`` builds the part after the low-power part
(``make compact``: layouts, scan checks, own checks, bump sources, bus plan)
and runs bfe_slice-compact, bfe_copy-compact and bfe_top-compact. Each
includes its level's locked limits and adds a die_area_um2 goal of its own
(9,973, 4,876 and 58,500 um2); the top keeps the power goal of 62 mW and
takes the part's partitions as hardened blocks with their committed views
(views/grade_compact). ``make handoff`` writes the part's package in
build/grade_compact/handoff.

Floorplan
---------

The runs note Compact part: floorplan has the arithmetic and the runs
behind it.

- Partitions: 475 rows (128.25 um) instead of 537, at 66% starting
  utilization instead of 56%. The slice is 77.760 um wide and the copy
  builder 38.016 um. The slice keeps its three RAMs side by side along the
  north edge, which with the margins needs at least 71.1 um of core, so it
  gives up height as well as width, and the top stays near 3:1. The loop
  channel between the mask halves is 10.32 um against 13.344 um, and the
  mask halves' bottom edge stands at 43.968 um.
- Pins: the 1,668 pin rows of a slice edge no longer fit every second track
  at the lower height (1,418 slots). They take 80% of the M6 tracks clear of
  the M6 strap pairs and 70% of the M4 tracks clear of the rails, where the
  M5 straps' via stacks put their M4 pads (1,752 slots). Every M4 track
  overflowed global routing at each M5 strap.
- Power grid: the slice's M5 strap offset is 4.85 um, so that one pair
  stands 0.30 um in from each end of the loop channel's rows.
- Top: 512 rows (138.24 um). The front-end region keeps release 1.0's area
  at 28.08 um wide, and the channels, strips and margin are 1.0's.

What each change gained
-----------------------

From the layouts and sign-off runs of the release commit unless stated.
The runs notes Compact part: closure and Compact part: area by group give
the runs behind each line.

.. list-table::
   :header-rows: 1

   * - Change
     - Area
     - Timing
     - Power
   * - Outline (66%, 475 rows, top 512 rows)
     - die 65,813 to 57,271 um2; fill 20,189 to 12,613 um2 over the design
     - first layout: slice +20.8, copy +25.9, top +17.0 ps (flow timing)
     - see below
   * - Pin slots clear of straps and via stacks
     - none (slots only)
     - global route overflow from 19 edges to 2 in the slice
     - none
   * - Scan input hold trim (route stage)
     - 1 hold cell out, 7 stepped down
     - slice +20.8 to +30.3 ps (cell out only), to +48.4 ps with the
       step-down; top's scan hops +17.0 to +34.2 ps (flow timing)
     - not measured alone
   * - Partitions' skew bound 20 to 30 ps
     - clock trees 130 um2 less over the design; hold cells 640 to 539
       (slice), 374 to 280 (copy builder)
     - slice +30.3 to +23.8 ps before the step-down (flow timing); flat hold
       +8.2 ps
     - 1.4 measured 0.93 mW over the four slices
   * - Top hold margin 5 to 3 ps
     - top hold cells 824 (5.2%) to 670 (4.3%) with the trim in the trial
       layout (672 in the released one)
     - flat hold at FF +8.1 ps
     - not measured alone
   * - Partition clock margin 7 to 12 ps
     - none
     - partitions from +12.5 ps behind to 8.9 ahead to 1.7 behind the top
     - none

Repair buffers and repeaters grow by 152.5 um2 over the design (7.9%), in
the denser outline, and no attempt on them was made.

Timing, area and checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Record runs (signoff 1.6d), 1.5 (1.4)
     - bfe_slice-compact
     - bfe_copy-compact
     - bfe_top-compact
   * - Die, um2
     - 9,972.7 (11,712.9)
     - 4,875.6 (5,699.8)
     - 57,271.2 (65,813.2)
   * - Core, um2
     - 9,379.0 (11,045.2)
     - 4,303.3 (5,054.6)
     - 57,047.5 (65,583.9)
   * - Starting / placed utilization
     - 65.8% / 71.2% (56.0% / 60.4%)
     - 65.4% / 71.7% (55.8% / 62.2%)
     - 82.4% / 83.1% (83.6% / 84.1%)
   * - Setup at SS / hold at FF, ps
     - +48.9 / +4.6 (+24.6 / +5.9)
     - +33.5 / +6.1 (+32.2 / +8.9)
     - +31.0 / +6.9 (+46.5 / +7.9)
   * - Worst setup path
     - scan_in[1] to write_data[6]/SI
     - scan_in[0] to a lane FIFO entry's SI
     - u_slice1/scan_out[0] to u_slice2/scan_in[0]
   * - Power at TT, bench workload, mW
     - 10.311 (10.542)
     - 5.996 (6.16)
     - 52.138 for the whole design (53.177)
   * - Placed cells
     - 18,996 (18,318)
     - 12,455 (12,893)
     - 15,699 (15,403)
   * - Hold cells (``make GRADE=compact hold-cells``)
     - 539, 2.8% (543, 3.0%)
     - 280, 2.2% (381, 3.0%)
     - 672, 4.3% (756, 4.9%)
   * - SLVT share
     - 22.0% (21.2%)
     - 18.6% (20.3%)
     - 10.7% (10.3%); 19.9% over the design (19.4%)
   * - Static IR drop, VDD / VSS
     - 0.19% / 0.20% (0.38% / 0.39%)
     - 0.27% / 0.24% (0.27% / 0.32%)
     - 0.58% / 1.00% (0.62% / 0.89%)

The 1.4 figures are its record runs (runs/signoff.csv), and its rails those
of the release run of b5bc604, which rebuilds 1.4's layouts byte for byte.

A denser partition draws more per um2: the slice draws 1.03 mW per
1,000 um2 of die against 0.90 in 1.4, and the copy builder 1.23 against
1.08. Its drop still halves, because the worst node of 1.4, a clock buffer
at the west end of the loop channel's rows, now has a strap pair 0.30 um
away; the worst nodes are port buffers at the west edge (VDD 1.33 mV at
input58, VSS 1.39 mV at input150). The top's VSS rail reads 1.00% against
the 1.2% bar, at a clock leaf in the front-end region (4.914, 12.69 um).
The bump model is 1.0's (40 um grid a rail, 12 um landings) on a die
16.7 um shorter, with the front end's cells at the same area. Release 1.5
did not trace the rise from 0.89% further, and release 1.5.1 traced it
(section Weaknesses).

Flat timing passes at SS and FF in func and shift (func setup +55.4 ps,
hold +7.0 ps; shift setup +526.0 ps, hold +7.3 ps). Every bus segment of the
bus plan meets setup and hold in both modes at both corners (Quintet-BFE bus
plan, compact part). The partitions' registers arrive 8.9 ps ahead of to
1.7 ps behind the top's at SS. The scan shift check, the target check, the
latency probe, the RAM clock gate test, the bump sources' check and the bus
plan pass, each own check also failing on its bad input.

Sign-off status
---------------

Release 1.5 (commit b5bc604) passed every check of the three configurations
except the die-area goals of the locked limits it then included, which held
each level to release 1.0's outline (slice at least 11,712, copy builder
5,699, top 65,812 um2). Those goals were fixed at the RTL freeze of 1.0,
before this part's outline existed, so each was listed as pending, and
under the release bars the three configurations failed on those items
alone (the top's levels check with them, since it reads the partitions'
verdicts). Release 1.5.1 closes them.

Release 1.5.1
-------------

What changed: the specification's limits now hold a limits file for each
level of the compact part, the level's limits without release 1.0's outline
goal. The three compact configurations include them in place of the 1.0
level limits (the top keeps its power file), and the three die-area rows
left signoff/pending. The part's own goals of 9,973, 4,876 and 58,500 um2
and 62 mW stay in its configurations. No flow input changed; the build
does not read the configuration files.

What was rerun: from a fresh clone of commit 8cd5c06 with an empty build
folder, ``make -j3 THREADS=4 signoff SIGNOFF_FLAGS=--release`` (128 minutes)
gave SIGNOFF PASS on all twelve configurations, with every DEF byte for byte
its release's (compact: slice 87315f103b1d, copy fca1e64a4b9b, top
d3b20eaecef9) and the compact part's figures equal to release 1.5's run.
In the same clone ``signoff lock`` gave LOCK PASS and ``make handoff`` wrote
the four packages, each MANIFEST naming 8cd5c06; git status stayed clean.
Local record runs at commit 27fdb02 gave SIGNOFF PASS on the three compact
configurations and left runs/signoff.csv unchanged. The CI command passed
locally in a fresh clone of commit f1d5b3c.

What was not rerun: no layout step changed, so no layout was rebuilt
other than by the release run's own rebuild, and no flow setting was
tried. The top's VSS drop and the overflowing gcell edges were traced on
the released layouts only (runs note Compact part: top supply drop and
global-route overflow); their proposed fixes are not measured.

Sign-off summary
----------------

Release 1.5.1 (commit 8cd5c06, notes to the commits after it): release
1.5's layouts signed off against the specification's limits for the compact
part, which carry no outline goal of release 1.0. From a fresh clone beside
the locked limits, with an empty build folder, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release`` rebuilt every level in 128 minutes and gave
SIGNOFF PASS with the release bars on all twelve configurations: bfe_slice,
bfe_copy and bfe_top-metal (1.2), the three of the 1.2 GHz grade (1.3), the
three of the low-power part (1.4) and bfe_slice-compact, bfe_copy-compact and
bfe_top-compact (1.5), each DEF byte for byte its release's (compact: slice
87315f103b1d, copy fca1e64a4b9b, top d3b20eaecef9). In the same clone
``signoff lock`` gave LOCK PASS, ``make handoff`` wrote the four packages
(the compact part's in build/grade_compact/handoff), each MANIFEST naming
commit 8cd5c06, and git status stayed clean. The project's own CI command
(.ci/run, with an empty HOME) passed locally in a fresh clone of commit
f1d5b3c in 19 minutes. Release 1.5 (commit b5bc604) gave SIGNOFF FAIL on the
compact part on the locked die-area goals of 1.0 alone.

Weaknesses
----------

- The slice's global route ends with 9 gcell edges over capacity by one
  track and the top's with 2, where the plan asked for none; detailed
  routing on them is clean on every level. The runs note Compact part: top
  supply drop and global-route overflow places them and names the next
  layout's fixes.
- The top's VSS drop reads 1.00% against 0.89% in 1.4 (bar 1.2%): the bump
  model puts no VSS landing in the front-end strip, and the shorter strip
  packs more clock leaf buffers near its SW corner (same runs note).
- The slice's hold slack at sign-off is +4.6 ps against +5.9 ps in 1.4: the
  trim leaves 5 ps of hold slack at FF in the route stage's timing on the
  trimmed scan inputs.
- Repair buffers and repeaters grew by 152.5 um2 over the design and were
  not worked on. Cell area otherwise changed by less than 1%, so the die
  saving is the outline's.
- The power of the skew bound and of the top's hold margin was not measured
  alone; the whole design draws 52.138 mW against 53.177 mW in 1.4.

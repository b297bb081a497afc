Quintet-BFE release 1.4
=======================

Release 1.4 adds a low-power part of release 1.2: every level implemented
again from the RTL of release 1.2 with the clock of each SRAM macro gated by
its accesses, closed at 889 ps in the outlines of release 1.0, with the
function and every cycle count unchanged. The whole design's power at TT on
the bench workload falls from 84.70 mW (release 1.2) to 53.18 mW, against
the part's goal of 62 mW. Releases 1.0 to 1.3 stay as released: ``make``
still rebuilds their layouts byte for byte. The README gives the release commit in section Release 1.4 (low-power part) and the
sign-off verdicts in section Sign-off.

What stays
----------

- The function, ce_in of every RAM and the cycle counts: a 4-cycle loop, 16
  cycles from a header to its first copy with a spread of 0, and 1000
  copies and 665 headers per 1000 cycles in the bench. The part's sign-off
  runs measure them with the locked bench of release 1.2 and all its runs.
- Release 1.2's constraints, uncertainties and port budgets (the part reads
  constraints/LEVEL*.sdc as they are), the outlines, the partitions' places,
  the 8.208 um channels, the 13 SRAM macros and the routing layers.
- The bus plan: station counts and latencies are those of the release
  (Quintet-BFE bus plan, low-power part).

How the part is built
---------------------

``make GRADE=lp TARGET`` runs any level target in build/grade_lp from a copy
of the sources with both release patches and eco/macro_clock_gates.patch
after them. Each level reads flow/grade_lp/LEVEL.tcl after its own settings.
``make signoff`` builds the part after the grade (``make lp``: layouts, scan
checks, own checks, bus plan) and runs bfe_slice-lp, bfe_copy-lp and
bfe_top-lp. Each includes its level's locked limits; the top adds the
part's own goal, power_mw at most 62, and takes the part's partitions as
hardened blocks with their committed views (views/grade_lp). ``make
handoff`` writes the part's package in build/grade_lp/handoff.

Where the power was
-------------------

The runs note Low-power part: baseline of release 1.2 (``make
power-detail``) has the full tables. The RAMs drew 68.55 of the 84.70 mW:
27.00 mW of stated macro power and 41.55 mW from the macros' Liberty views,
which charge about 1.35 pJ on every clock edge whatever ce_in is. Every
macro's clock ran free, while the slices raise each RAM's ce_in in about
16% of the cycles and the copy builder its label RAM's in 64.5%. The clock
network drew 5.29 mW, the registers 7.01 mW (1.64 mW of them on free
clocks, 0.93 mW in the top's u_config), other logic 3.83 mW and all leakage
2.09 mW, 1.68 mW of it in the macros.

What changed, by level
----------------------

RTL, both partitions
~~~~~~~~~~~~~~~~~~~~

- Each RAM wrapper holds a clock gate (bfe_clock_gate, SE on scan_en) in
  front of its macro. The enable comes from registers, because the gate
  takes it before the clock edge: the neighbor RAM's from its read (L0 of a
  lookup) and a waiting table write; the mask RAMs' from every L1 cycle of
  a lookup (mask_busy) and a waiting write, since their ce_in waits on the
  neighbor row's entry_present; the label RAM's from a copy waiting at a
  lane head and a write cycle. The label RAM's gate was kept on its
  measured figure: its clock now toggles in 64.5% of the cycles, and the
  macro draws 2.09 mW against 3.16 mW, for a gate of 0.016 mW.
- Each wrapper asserts that ce_in is never high in a cycle whose edge the
  gate holds back. ``make GRADE=lp macro-gates`` runs the bench's tables
  and workload runs with it; the planted fault ``macro-gates-bad`` opens the
  neighbor RAM's gate for reads alone, and both the assertion and the
  bench's own check fail (the label rows written never appear on copy_desc).

Flow, partitions
~~~~~~~~~~~~~~~~

The runs note Low-power part: closure runs gives each run behind these.

- A RAM's gate leaves the clock net before the tree is built, is swapped
  for ICGx8DC_ASAP7_75t_SL (the RTL's ICGx1 took 197 ps to drive the RAM's
  clock pin, which put the views' latest clock path at 385 ps and made the
  top's tree 140 ps deeper) and is hung one buffer above the nearest free
  leaf, which clocks the RAMs a few ps ahead of their registers. This is the
  macros' clock branch balanced again; the views carry the new insertion
  delays (at SS the slice's clock tree paths run from 212 to 246 ps and the
  copy builder's from 175 to 195 ps) to the top.
- Setup margin 25 ps in repair, so that each level keeps 20 ps at sign-off.
- Slice: M5 straps offset 0.95 um (release 2.7 um), so that a strap pair
  stands about 1.9 um inside each end of the mask RAMs' channel. The rails
  at that channel's west end ran 3.7 um to the first pair, and a clock
  buffer there read 0.90% of static drop against 0.8%.
- Slice: hold margin 3 ps, since the scan inputs' hold cells, sized to the
  route stage's 10 ps, left 18.4 ps of setup at sign-off.
- Spare clusters in both partitions, as in the grade.

Flow, top
~~~~~~~~~

- The grade's clock settings (the header entries' gates one buffer up the
  tree, skew limit 10 ps). With release 1.2's, the top took 1,843 hold
  cells (11.2%).
- Partition clock margin 7 ps: each partition stays at least that far ahead
  of the top's registers at the tree stage, since routing clocks it 16 to
  20 ps later than estimated, which put two of them past the 10 ps target.
- Setup margin 25 ps, which took a chain-end lockup path from +2.9 to
  +32.6 ps in the flow; eight spare clusters as in the grade.

Power by group and level
------------------------

From the sign-off power runs (``make power-breakdown``'s script with the
part's folders), at TT on the bench workload, in mW, each partition
instance opened at the top. 1.2 is the release's runs, 1.4 the part's
record runs at commit bb655e0, whose layouts the release commit rebuilds.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 design
     - 1.4 design
     - Change
     - 1.4 top's own
     - 1.4 slices (4)
     - 1.4 copy builder
   * - RAMs, Liberty views
     - 41.554
     - 9.673
     - -31.881
     - 0
     - 7.582
     - 2.091
   * - RAMs, stated macro power
     - 27.000
     - 27.000
     - 0
     - 0
     - 26.000
     - 1.000
   * - Clock network
     - 5.295
     - 5.586
     - +0.291
     - 1.563
     - 3.050
     - 0.973
   * - Registers
     - 7.014
     - 7.029
     - +0.015
     - 2.346
     - 3.111
     - 1.572
   * - Other logic
     - 3.833
     - 3.889
     - +0.056
     - 0.937
     - 2.425
     - 0.527
   * - Sum
     - 84.696
     - 53.177
     - -31.519
     - 4.846
     - 42.167
     - 6.163
   * - Leakage (within the above)
     - 2.088
     - 2.140
     - +0.052
     - 0.035
     - 1.912
     - 0.193

By level, a slice draws 10.542 mW (18.212 in 1.2), the copy builder
6.163 mW (7.137) and the top's own cells 4.846 mW (4.710). Each slice RAM
now draws 0.63 mW against 3.16 mW, since its clock now runs in about 16%
of the cycles, those of its accesses. The clock network grew by 0.29 mW, mostly in the partitions' trees,
which were built again for the gates, and the top's, whose grade settings
take a few more buffers.

Idle power
----------

The project's own estimate (``make idle-power`` and ``make GRADE=lp
idle-power``): a gate-level simulation of the final netlists, the top with
its partitions, of 2000 core cycles with both clocks running after reset
and no headers and no AHB transfers, then OpenROAD's timer on each level's
sign-off database and typical SPEF with that activity. It is not a
sign-off figure.

.. list-table::
   :header-rows: 1

   * - Idle, mW
     - 1.2
     - 1.4
   * - RAMs (Liberty views)
     - 41.012
     - 1.676 (leakage alone)
   * - Clock network
     - 3.298
     - 3.361
   * - Registers
     - 1.462
     - 1.470
   * - Other logic
     - 0.340
     - 0.371
   * - Sum, Liberty views only
     - 46.112
     - 6.878
   * - of which leakage
     - 2.112
     - 2.163
   * - Sum with the stated macro power
     - 73.112
     - 33.878

The stated macro power is a full-rate figure that the sign-off adds
whatever the activity, so the second row overstates an idle part.

Other groups
------------

Each by its measured share of the 1.4 design:

- Clock-gate coverage: 1,130 registers on core_clk still run free and draw
  1.61 mW, 673 of them in the top's u_config (0.92 mW), the configuration
  tables, which change only on AHB writes. Gating them is an RTL change
  outside this release's patch; it is the next saving, at most about
  0.9 mW.
- The partitions' tree skew bound: a layout with 30 ps in place of 20 ps
  (runs note Low-power part: closure runs) built the slice's tree with 198
  buffers against 360, and raised hold cells from 543 to 736 (slice) and
  381 to 492 (copy builder), with flat hold at FF +7.1 ps (func) and
  +6.3 ps (shift) against +7.7 ps. The slice's sign-off power run on that
  layout (``--only power``) read 10.31 mW against 10.54 mW, so the four
  slices would gain 0.93 mW; the copy builder's was not measured. It is not
  in this release, whose sign-off runs were made on the 20 ps trees, and is
  the first change for the next.
- Hold cells: the design's 3,022 delay cells (HB) draw 0.065 mW; nothing
  to gain.
- Leakage by threshold voltage: SLVT cells leak 0.447 mW of 2.140 mW; the
  macros' 1.676 mW is fixed. Swapping every SLVT cell with slack to LVT
  would gain at most 0.4 mW, and was not tried.

No level gave setup margin for power: the RAM gates cost no path its
slack, and the slice's and the top's worst paths are the scan paths of
release 1.2.

Timing, area and checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Record runs (signoff 1.6d)
     - bfe_slice-lp
     - bfe_copy-lp
     - bfe_top-lp
   * - Setup at SS / hold at FF, ps (1.2)
     - +24.6 / +5.9 (+39.9 / +8.2)
     - +32.2 / +8.9 (+35.8 / +7.3)
     - +46.5 / +7.9 (+49.4 / +7.8)
   * - Worst setup path
     - scan_in[3] to a lane station's SI
     - scan_in[2] to a lane FIFO entry's SI
     - u_slice2/scan_out[3] to u_slice3/scan_in[3]
   * - Placed cells, utilization
     - 18,318, 60.4% (60.1%)
     - 12,893, 62.2% (61.7%)
     - 15,403, 84.1% (84.1%)
   * - Hold cells (``make GRADE=lp hold-cells``)
     - 543, 3.0% (641, 3.6%)
     - 381, 3.0% (350, 2.8%)
     - 756, 4.9% (801, 5.2%)
   * - SLVT share
     - 21.2%
     - 20.3%
     - 10.3% (19.4% over the design)
   * - Static IR drop
     - 0.39% (0.42%)
     - 0.32% (0.33%)
     - 0.89% (1.09%)

Flat timing of the part (``make GRADE=lp flat-timing``) passes at SS and FF
in func and shift: func setup +65.8 ps and hold +7.7 ps, shift setup
+506.5 ps and hold +7.7 ps. Every bus segment of the bus plan meets setup
and hold in both modes at both corners (the scan bus has no functional
path). The scan shift check, the target check, the latency probe, the
RAM gate test and the bus plan pass, each own check also failing on its
bad input.

Sign-off
--------

Release 1.4 (commit 83a312b): from a fresh clone beside the locked limits,
with an empty build folder, ``make -j3 THREADS=4 signoff
SIGNOFF_FLAGS=--release`` rebuilt every level and gave SIGNOFF PASS with the
release bars on all nine configurations in 107 minutes: bfe_slice, bfe_copy
and bfe_top-metal of 1.2, the grade's three and bfe_slice-lp, bfe_copy-lp
and bfe_top-lp (31 checks each), with the DEFs of 1.2 and 1.3 byte for byte
those releases' and the part's those of its record runs. The clone's git
status stayed clean. ``make handoff``, ``signoff lock`` and CI were not run
on this commit.

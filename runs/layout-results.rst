Layout 3: every level routed, filled and streamed
=================================================

We took every level from its placed database through the clock tree, global
routing, detailed routing and fill to ``final.odb``, ``final.def``,
``final.sdc``, a netlist without fillers, ``final.spef`` and a GDS
(``make layout``). Each stage repairs with SS and FF loaded together and saves
its database, and each saved database is then timed in both modes at SS and at
FF, one corner a session, with the constraints of the mode. The partitions'
LEF abstracts and their SS, TT and FF views are written from the routed
databases, one corner a session, and the top is built on them. The netlists
are those of the slice and top RTL with the pipelining fixes and of the
stitched scan chains. The RAM views are typical only, so every slack is an
estimate.

Timing
------

Setup is the worst slack, hold the worst hold slack, both in ps. After the
tree no level has a negative slack in either mode, so every TNS is 0. At
placement the clocks are ideal and hold is not yet repaired.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - bfe_slice
     - place
     - +34.2
     - -9.2
     - +173.0
     - -10.8
     - +840.6
     - -10.8
   * -
     - cts
     - +24.1
     - +24.2
     - +134.6
     - +7.1
     - +818.0
     - +7.1
   * -
     - grt
     - +15.5
     - +25.6
     - +130.7
     - +3.1
     - +807.5
     - +3.1
   * -
     - final
     - +18.5
     - +32.6
     - +125.3
     - +13.6
     - +821.1
     - +13.6
   * - bfe_copy
     - place
     - +109.2
     - -8.8
     - +184.8
     - -10.6
     - +837.8
     - -10.6
   * -
     - cts
     - +18.5
     - +20.4
     - +136.3
     - +6.3
     - +830.2
     - +6.3
   * -
     - grt
     - +19.2
     - +23.7
     - +136.5
     - +3.2
     - +833.2
     - +3.2
   * -
     - final
     - +15.4
     - +31.4
     - +128.8
     - +9.3
     - +823.3
     - +9.3
   * - bfe_top
     - place
     - +84.9
     - +1.5
     - +241.2
     - -4.6
     - +406.0
     - -4.6
   * -
     - cts
     - +6.6
     - +20.3
     - +164.7
     - +8.1
     - +536.8
     - +8.1
   * -
     - grt
     - +39.8
     - +24.5
     - +194.6
     - +10.1
     - +480.6
     - +10.1
   * -
     - final
     - +56.4
     - +48.5
     - +211.8
     - +16.7
     - +486.0
     - +16.7

The routed stage and the final stage time alike, since fill changes no wire.
Hold at FF falls by 3 to 7 ps from the tree to the global routes and again on
routed wires. The route stage therefore repairs once more on extracted wires
and routes the changed nets again (6 and 9 router violations in the slice and
the copy builder, cleared in two passes). It keeps 15 ps of hold in hand in
its two-corner session, because there the port budgets count from another
reference register than in a session of one corner, which reads port hold up
to 5 ps better::

    Startpoint: scan_in[6] (input port clocked by core_clk)
    Endpoint: g_lane[3].u_fifo.g_entry[1].data[2]$_DFF_P_
       95.7 ^ g_lane[1].u_fifo.g_entry[0].data[101]$_DFF_P_/CLK     (FF alone: 0.6 ps)
      101.1 ^ g_lane[0].u_fifo.g_entry[2].data[101]$_DFF_P_/CLK     (SS and FF: 5.9 ps)

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells
     - Hold cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - Global route overflow
     - DRC
     - Antennas
   * - bfe_slice
     - 80.784 x 144.990
     - 22,520
     - 4,988
     - 3,354
     - 63%
     - 16.4%
     - 0
     - 0
     - 0
   * - bfe_copy
     - 39.312 x 144.990
     - 18,282
     - 6,100
     - 3,088
     - 69%
     - 10.8%
     - 0
     - 0
     - 0
   * - bfe_top
     - 424.656 x 154.980
     - 21,174
     - 6,875
     - 2,916
     - n/a
     - 6.6%
     - 1 track, 9 after repair
     - 0
     - 0

Cells exclude taps and fillers; utilization counts cells, taps and macros
over the core. Every row is filled (114,805 fillers in a slice) and the taps
stay. The whole design holds 21,174 + 4 x 22,520 + 18,282 = 129,536 cells,
of which 32,927 are hold cells. The clock trees have 221 (slice), 211 (copy
builder) and 224 (top) buffers, with insertion delays at SS of 197 to 213 ps,
183 to 203 ps and, for the top's own registers, up to 344 ps (see Layout 1).

The routed netlists of all three levels were proved equal to the RTL with
``scan_en`` at 0.

Sign-off of the slice
---------------------

From ``signoff run signoff/bfe_slice.toml --only placement,macros,grid,routing,antenna``
and ``--only slack,electrical,clocks`` on the final DEF::

    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  macros       11 of 11 items passed, 76 s
    PASS  routing      6 of 6 items passed, 145 s
    N/A   antenna      the kit has no antenna rules
    PASS  electrical   13 of 13 items passed, 158 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  clocks       10 of 10 items passed, 881 s
    figures: period_ns=0.889 setup_slack_ns=0.019688 hold_slack_ns=0.014549

The worst setup path runs from ``scan_in[5]`` into the SI pin of the first flop
of a chain, under the scan-in budget of the functional mode. The worst hold is
at FF, on a scan path inside ``lane_station[2]``. Port registers lie within
14.7 ps of the mean arrival (limit 44.5 ps), and the clock slew at TT is at
most 33.6 ps (limit 60 ps). An earlier netlist failed ``output_setup/func`` on the
paths from the lockup latches to ``scan_out`` (-137 ps at SS), since a latch
that opens on the falling edge cannot meet a budget of 445 ps. Each scan output
now passes a gate that holds it at 0 while ``scan_en`` is 0, and the shift mode
times it against half a period, so that failure is gone.

Supply sources
--------------

The partitions are fed over their M6 supply pins. The top is fed from the
chip's bumps, each rail's on a 40 um grid with VSS shifted by half a pitch,
each landing on the M9 straps of its net within a 12 um square. The finish
stage writes these points, 2 um apart along the straps, as the sign-off power
sources (``reports/power_sources.toml``, 280 points on VDD and 210 on VSS).

Weak points
-----------

- A quarter of all cells are hold cells. About 40% of them delay port inputs,
  whose budgets allow 0 ps at ``-min`` against registers that sit up to 20 ps
  after the mean arrival, with 5% derates on 200 to 340 ps of insertion. Most
  of the rest delay scan paths into SI pins, between flops that the chains
  join by location (in the slice 2,098 hold chains end at an SI pin and 1,304
  at a D pin).
- The top's global route overflows by one track in the front-end region, and
  by 9 tracks on 9 gcell edges after hold repair, always against the reduced
  capacity. The router routed it without violations.
- The platform ships no fakeram GDS, so the RAMs are empty cells in every GDS.
- Hold at FF inside the partitions is 9 to 14 ps alone; flat timing across both
  levels has not been run, and may read a few ps less.

Not run
-------

- Sign-off of the copy builder and the top, DRC and LVS on the GDS, IR drop,
  power and flat timing.
- The layout sign-off of the slice ran on the DEF only; the GDS was not checked
  against it.

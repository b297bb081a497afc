Placement 1: outlines from the first netlists
=============================================

We floorplanned and placed every level at 889 ps from the first synthesized
netlists, with timing-driven global placement, and timed each placed layout
at SS in functional mode with the derates and uncertainty of its constraints.
The partitions keep the plan's height of 144.99 um (537 rows), and each width
follows from its netlist at the starting utilization of 56%: synthesized cell
area with the scan flops swapped in and the taps, plus the macros, over the
core. The top is the row of partitions behind a 25 um front-end region.
Clocks are ideal and the fakeram views are typical only, so every slack here
is an estimate.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
     - Placed utilization
   * - bfe_slice
     - 79.920 x 144.990
     - 75.600 x 144.990
     - 55.8%
     - 59.2%
   * - bfe_copy
     - 39.312 x 144.990
     - 34.992 x 144.990
     - 55.5%
     - 59.9%
   * - bfe_top
     - 421.200 x 154.980
     - 421.200 x 154.980
     - n/a
     - n/a

The copy builder comes out at 39 um against the plan's 46, because its
netlist holds 9,640 cells against the plan's estimate of 18,000. The
top is therefore 421 um wide against about 445, at 2.7:1. The slice matches
the plan's 80 um.

The slice's RAMs stand along the north edge, flush with it: the neighbor RAM
at x 8.208 um (N), the low mask half at 25.792 um (FN, pins east), a loop
channel of 12.48 um, and the high mask half at 54.992 um (N, pins west). The
copy builder's label RAM is in the middle of its north edge (N). The
partitions sit at y 3.84 um in the top, at x 25.056, 113.184, 201.312,
289.440 and 377.568 um, with channels of 8.208 um and a north strip of
6.15 um.

Pins
----

Every partition uses one list of pin slots, every second M6 track over the
whole height and every second M4 track below 58 um, in groups of four on one
layer. The slice needs 1,668 rows of west and east pins and has 1,720 slots.
Each bus bit stands at one height on both edges, and the four lanes of a bit
share a group, so a lane's channel wire jogs by one slot on one layer. The
copy builder's lane, credit and table pins take the heights of the slice's
east pins, and the top's copy pins those of the copy builder's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Global route overflow
   * - bfe_slice
     - +8.3
     - 0
     - +7.7
     - 44 tracks on 42 edges, inside the core
   * - bfe_copy
     - +116.0
     - 0
     - +11.5
     - none
   * - bfe_top
     - -9.0
     - -10.0
     - +8.9
     - 2 tracks on 2 edges

The slice's global route overflows by one track on 42 edges, 25 of them on
M6, around the loop channel and over the low mask half (tightest at 44.5,
63.8 um). None is in the pin bands. The global route was a trial on the placed
databases and is not part of the placement stage.

The top's two failing endpoints are the top bits of the 32-bit HEADERS
counter in ``u_config``, whose increment runs through 24 gates from
``headers[0]``::

    u_config.headers[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  828.98  837.98   -9.00 (VIOLATED)
    u_config.headers[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  828.75  829.78   -1.02 (VIOLATED)

This is within the placement target of -45 ps, but a counter split in two
halves with a registered carry would remove it.

With the flow constraints, where scan enable is timed at the functional
budget, the top also misses at the partitions' ``scan_en`` pins (-172 ps at
``u_copy``), because each partition's own enable tree takes about 340 ps
behind its pin. Scan enable is held in functional mode and shifts at 10 ns,
so these paths do not occur.

Stage checks
------------

The placement stage stops with exit code 1 before placing when its inputs
are faulty. We ran it once on each of four broken copies of the copy
builder's floorplan and constraints.

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - ``set_false_path`` to a pin that does not exist
     - ``constraint names nothing: get_pins u_label_stage_missing/D``
   * - output delays of ``credit_out`` removed
     - ``check_setup: constraints leave gaps`` (4 unconstrained endpoints)
   * - label RAM turned to R180
     - ``macro u_label_ram.u_ram has orientation R180, allowed: R0``
   * - VDD pin of one flop disconnected
     - ``supply pin credit_out\[0\]$_DFF_P_/VDD is not on a supply net``

Not checked
-----------

The early sign-off run could not start, because the design descriptions did
not exist yet. No clock tree was built, so the partitions' abstracts carry no
insertion delay.

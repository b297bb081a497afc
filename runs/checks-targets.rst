Checks 3: targets outside the sign-off command
==============================================

``make check-targets`` holds the final layouts to the targets of the
specification that the sign-off command does not measure, and reports the
clock arrivals of the functional flat timing sessions. The first run on the
layouts of the third layout run passed.

Threshold flavors
-----------------

Cells are counted in each level's final netlist without taps and fillers, and
each partition counts once for every instance of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - bfe_top
     - 1
     - 21,174
     - 18,500
     - 1,273
     - 1,401
     - 6.6%
   * - bfe_slice
     - 4
     - 22,520
     - 18,382
     - 451
     - 3,687
     - 16.4%
   * - bfe_copy
     - 1
     - 18,282
     - 16,258
     - 58
     - 1,966
     - 10.8%
   * - All
     -
     - 129,536
     - 108,286
     - 3,135
     - 18,115
     - 14.0%

The limit is 32% of all cells. The design holds the 13 SRAM macros, and
129,536 cells as placed, 17% over the 111,000 of the plan. The cell count is
reported and not judged.

Starting utilization and outline
--------------------------------

Starting utilization is the area of every component of the floorplan
database (synthesized cells with scan flops swapped in, port buffers, taps
and macros) over the core that the rows span. The target is 56% within one
point.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells (um2)
     - Macros (um2)
     - Core (um2)
     - Utilization
   * - bfe_slice
     - 2,658.8
     - 3,511.2
     - 11,045.2
     - 55.9%
   * - bfe_copy
     - 2,467.0
     - 351.1
     - 5,054.6
     - 55.8%

The top is 424.66 x 154.98 um, 2.74:1 with the long side east-west, against
2.5 to 3.5. The four channels between neighbor partitions are each 8.208 um
wide (at most 10), the partitions stand in one row, the front end region is
25.06 um wide and the north strip 6.15 um.

Clock arrivals
--------------

Arrivals are counted from the ``core_clk`` pin, midway between the early and
the late edge, over the registers of each instance. Port registers are the
end registers of the bus bits' worst paths. "Own" is the instance's mean
arrival less the arrival at its clock pin, and the last column is the port
registers' mean less that of the top's.

.. list-table:: Functional mode, SS (ps)
   :header-rows: 1

   * - Instance
     - Insertion
     - Clock pin
     - Own
     - Port registers
     - Port skew
     - Against the top
   * - bfe_top
     - 294.3
     - 0.0
     - 294.3
     - 883
     - 27.9
     - 0.0
   * - u_copy
     - 286.1
     - 126.0
     - 160.1
     - 1,728
     - 22.6
     - -7.7
   * - u_slice0
     - 275.3
     - 80.5
     - 194.8
     - 711
     - 24.0
     - -20.3
   * - u_slice1 to u_slice3
     - 273.7 to 274.5
     - 80.1 to 80.6
     - 193.6 to 194.0
     - 1,370 to 1,700
     - 25.6
     - -21.9 to -22.8

At FF the insertion is 175 to 192 ps, the port skew 14 to 24 ps and the
partitions' port registers 7 to 21 ps ahead of the top's. The slices' port
registers run 16 to 23 ps ahead of the top's at both corners. Flat timing
passes with it, but it moves the mean arrival that the port budgets count
from, which takes about 12 ps from the hold of the header inputs (see the flat
timing record). These figures have no bar of their own here. The sign-off
command judges each level's own skew, and flat timing the sum.

Seen to fail
------------

``make check-targets-bad`` runs the check on small cases in ``tests/cases``
that miss each target once and passes only if every one fails:

.. list-table::
   :header-rows: 1

   * - Case
     - Failure
   * - A slice with four SLVT cells of five
     - SLVT is 78.3% of all cells, at most 32.0%
   * - A copy builder without its label RAM
     - 12 SRAM macros, not 13
   * - A slice floorplan with two cells
     - bfe_slice starts at 1.5%, target 56.0% within 1.0
   * - No copy builder floorplan
     - cannot read the floorplan of bfe_copy
   * - A 420 x 210 um top
     - the top is 2.00:1
   * - u_copy 14 um east of slice 3
     - the channel between u_slice3 and u_copy is 14.000 um
   * - A clock report with the top alone, and none at FF
     - lists 1 instances, and no clock report

``tests/test_own_checks.py`` runs the same case, and checks that the flat
timing tables and the four-state verdict fail on a session that crashed or
never ran.

Not checked
-----------

- The per-level SLVT share has no bar, only the share of all cells.
- Utilization after repair is not reported.

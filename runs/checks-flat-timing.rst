Checks 1: flat timing across the levels
=======================================

``make flat-timing`` times the whole design flat on the final layouts of all
three levels. Each level's gate netlist is written again from its
``final.odb``, the top is linked with the hierarchy kept, and the top's
``final.spef`` is read with the slice's SPEF on each of ``u_slice0`` to
``u_slice3`` and the copy builder's on ``u_copy``. The top's mode constraints
are read with propagated clocks, and the RAMs get the same 10% derate for
their typical-only views as in the partitions. Each mode and corner is a
session of its own in the router's timer, about 18 s each. The platform has a
single extraction rule set, so the same SPEF serves SS and FF, and every slack
rests on the typical RAM views and is an estimate.

The first run on the layouts of the third layout run passed:

.. list-table:: Flat timing, whole design (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - SS
     - 46.2
     - 0.0
     - 32.6
     - 0.0
   * - func
     - FF
     - 251.8
     - 0.0
     - 4.2
     - 0.0
   * - shift
     - SS
     - 486.0
     - 0.0
     - 32.6
     - 0.0
   * - shift
     - FF
     - 697.6
     - 0.0
     - 3.7
     - 0.0

No loaded net was left without parasitics. 212 drivers have none, all of
them on nets without a load (unused RAM outputs, open adder outputs). The
worst setup path stays inside ``u_copy``::

    Startpoint: u_copy/g_lane[2].u_fifo.occupancy[0]$_DFFE_PP_
    Endpoint: u_copy/u_label_ram.u_ram
                                  46.2   slack (MET)

The worst hold path is a header input at FF::

    Startpoint: hdr_data[154] (input port clocked by core_clk)
    Endpoint: u_frontend.u_buffer.g_entry[1].value[154]$_DFF_P_
                                   4.2   slack (MET)

The top alone reads 16.7 ps there. Flat, the mean clock arrival that the
port budgets count from is taken over the registers of every level, and the
partitions' registers arrive 7 to 23 ps before the top's own (see the targets
record), so the reference moves earlier and the header inputs lose about
12 ps of hold. The margin is small but positive.

Bus segments
------------

Each segment is named by the pins where it enters its receiver, one pin a
bit. For every bit the worst setup and hold path through it is kept in
``build/checks/flat/SEGMENT.tsv``, with the slack of all four sessions and
the registers at both ends, for the bus plan. The worst bit of each segment:

.. list-table:: Worst bit by segment, func mode (ps)
   :header-rows: 1

   * - Segment
     - Bits
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ingress
     - 546
     - 74.7
     - 33.8
     - 262.9
     - 4.2
   * - dispatch, top to slice 0
     - 328
     - 254.3
     - 169.3
     - 564.9
     - 74.5
   * - dispatch, slice 0 to 1, 1 to 2, 2 to 3
     - 328 each
     - 192.7 to 199.0
     - 218.5 to 222.5
     - 527.5 to 533.5
     - 102.0 to 103.8
   * - table writes, slice 3 to u_copy
     - 47
     - 308.7
     - 175.6
     - 584.6
     - 85.7
   * - copy lanes, slice to slice
     - 996 each
     - 294.1 to 300.1
     - 146.8 to 161.7
     - 562.1 to 568.1
     - 67.2 to 71.1
   * - copy lanes, slice 3 to u_copy
     - 1328
     - 273.7
     - 119.4
     - 559.8
     - 48.2
   * - done and drain, slice to slice
     - 3 each
     - 474.6 to 480.9
     - 210.9 to 223.0
     - 667.5 to 670.1
     - 95.1 to 102.1
   * - done and drain, slice 0 to top
     - 4 each
     - 526.8
     - 156.9
     - 696.0
     - 63.9
   * - credits, slice to slice
     - 3 each
     - 363.8 to 367.9
     - 215.9 to 222.1
     - 607.8 to 609.5
     - 98.0 to 104.0
   * - credits, u_copy to slice 3
     - 4
     - 291.1
     - 249.3
     - 573.4
     - 114.2
   * - egress
     - 362
     - 103.5
     - 44.3
     - 297.1
     - 18.0
   * - core_rst_sync to the partitions
     - 5
     - 407.2
     - 198.2
     - 643.3
     - 86.3

In the shift mode every segment has over 4.6 ns of setup slack, and hold is
as in the functional mode (3.7 ps at the ingress, FF). The scan hops between
partitions have 5,053 ps of hold or more. Bits that no path crosses are
written as untimed: the traffic class bits of the first stack entry
(``hdr_data[491:489]``), the table field of ``table_in`` (bits 4 to 6), and in
the functional mode lanes 1 and 2 from slice 0 to slice 1, whose stations in
slice 0 take tied inputs and are held off by their clock gates. They are
timed in the shift mode. ``scan_en`` is no segment, since both modes hold it
by case analysis.

Seen to fail
------------

``make flat-timing-bad`` runs the same session on two bad inputs and passes
only if each fails for its own reason.

.. list-table::
   :header-rows: 1

   * - Input
     - Setup WNS SS
     - Hold WNS SS
     - Verdict
   * - Final layouts
     - 46.2
     - 32.6
     - PASS
   * - u_copy's SPEF cut after 5,000 of its 19,698 nets
     - 65.4
     - 25.2
     - FAIL: 12938 loaded nets have no parasitics
   * - Top's core period tightened to 800 ps in a copy
     - -42.8 (TNS -548.2)
     - 32.6
     - FAIL: setup WNS -42.8 ps

With the SPEF cut, setup looked 19 ps better than with the whole file, which
is why a loaded net without parasitics fails the check instead of passing
with a note.

Not checked
-----------

- Maximum and minimum RC are the same extraction, so the corners differ only
  in their cell views.
- Port registers, used for the clock figures of the targets record, are the
  end registers of each bit's worst setup path, so a bit that fans out to
  several registers counts one of them.
- Each level's ``final.v`` was older than its ``final.odb``, which the
  layout had written again since. The check writes its own netlist from each
  ``final.odb``, and for this run all three matched the older files.

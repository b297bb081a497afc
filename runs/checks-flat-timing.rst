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

Worst path by kind, layouts of d6c2618
--------------------------------------

Each session now also writes the worst setup and hold path of four kinds
(``kinds.tsv``), and the tables script joins them over the four sessions:

- Partition internal paths start and end in the same partition instance.
- Top internal paths start and end in the top's own cells.
- Partition to partition paths start in one partition and end in another,
  or run between the top's cells and a partition through its pins.
- Port paths have a top port at either end.

The first three are queried with ``-from`` and ``-to`` on the cells of each
level, and the ports with ``-from`` the non-clock inputs and ``-to`` the
outputs. The session fails if a query returns a path whose ends belong to
another kind, and the tables fail if a kind has no setup or no hold path in
a functional session.

We ran ``make flat-timing`` on the layouts of commit d6c2618 (DEF sha256
bfe_top 1e10fad0c86c, bfe_slice 247895b52a52, bfe_copy 7c1c4540f07d), with
the final netlists already written from those databases. The four sessions
took 34 s together on 4 threads, and the check passed. Its segment, clock
and summary tables are the same, byte for byte, as those that the previous
run on these layouts wrote.

.. list-table:: Flat timing, whole design (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, first run
     - Setup WNS, d6c2618
     - Hold WNS, first run
     - Hold WNS, d6c2618
   * - func
     - SS
     - 46.2
     - 52.3
     - 32.6
     - 29.4
   * - func
     - FF
     - 251.8
     - 247.9
     - 4.2
     - 10.1
   * - shift
     - SS
     - 486.0
     - 489.5
     - 32.6
     - 29.4
   * - shift
     - FF
     - 697.6
     - 695.5
     - 3.7
     - 10.1

TNS is 0.0 in every session of both runs, and no loaded net lacks
parasitics.

.. list-table:: Worst slack by kind, d6c2618 (ps)
   :header-rows: 1

   * - Kind
     - Setup func SS
     - Hold func SS
     - Setup func FF
     - Hold func FF
     - Setup shift SS
     - Hold shift SS
     - Setup shift FF
     - Hold shift FF
   * - partition internal
     - 52.3
     - 35.0
     - 327.2
     - 10.1
     - 4795.7
     - 35.0
     - 4882.7
     - 10.1
   * - top internal
     - 60.7
     - 29.4
     - 311.7
     - 10.1
     - 489.5
     - 29.4
     - 695.5
     - 10.1
   * - partition to partition
     - 259.4
     - 55.4
     - 553.8
     - 10.8
     - 4604.7
     - 55.4
     - 4774.5
     - 10.8
   * - port
     - 65.0
     - 35.7
     - 247.9
     - 11.6
     - 637.0
     - 35.7
     - 773.4
     - 11.4

The worst setup path of the design is inside a slice, and the worst hold
paths at FF are scan inputs inside u_copy and inside the top, 0.7 ps below
the worst path between levels. The worst paths in func mode, setup at SS and
hold at FF::

    partition_internal setup 52.3 (func_ss): u_slice1/u_output.count[0]$_DFF_P_/QN to u_slice1/u_loop.position[2]$_DFFE_PP_/D
    partition_internal hold 10.1 (func_ff): u_copy/g_lane[1].u_fifo.g_entry[2].data[274]$_DFF_P_/QN to u_copy/g_lane[2].u_fifo.g_entry[2].data[274]$_DFF_P_/SI
    top_internal setup 60.7 (func_ss): u_frontend.u_label.out_label[6]$_DFF_P_/QN to u_frontend.u_lookup.result_match[2]$_DFF_P_/D
    top_internal hold 10.1 (func_ff): u_frontend.u_buffer.g_entry[1].value[140]$_DFF_P_/QN to u_frontend.u_label.out_field[1]$_DFF_P_/SI
    partition_to_partition setup 259.4 (func_ss): u_slice3/disp_data[2]$_DFF_P_/QN to u_copy/u_write_gate.u_icg/ENA
    partition_to_partition hold 10.8 (func_ff): u_frontend.u_dispatch.disp_body[119]$_DFF_P_/QN to u_slice0/disp_data[119]$_DFF_P_/D
    port setup 65.0 (func_ss): hdr_valid to u_frontend.u_buffer.g_entry[1].u_gate.u_icg/ENA
    port hold 11.6 (func_ff): hdr_data[432] to u_frontend.u_buffer.g_entry[1].value[432]$_DFF_P_/D

``make flat-timing-bad`` was run again on the same layouts and failed as
expected on both inputs, with every kind timed in each of them:

.. list-table::
   :header-rows: 1

   * - Input
     - Setup WNS SS
     - Hold WNS SS
     - Verdict
   * - u_copy's SPEF cut after 5,000 nets
     - 52.3
     - 26.4
     - FAIL: 7230 loaded nets have no parasitics
   * - Top's core period tightened to 800 ps in a copy
     - -36.7 (TNS -418.7)
     - 29.4
     - FAIL: setup WNS -36.7 ps

Not checked on a real session: the failure for a kind without a path in func
mode, and the failure for a path of the wrong kind. The first is covered by
the unit tests on made-up session tables, and the second by no test.

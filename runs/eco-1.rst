ECO 1: release 1.1 on the routed 1.0 top
========================================

The change request of release 1.1 (Quintet-BFE release 1.1) was taken onto
the routed top of release 1.0 by the ECO stages. Three layouts decided the
flow. All were timed by the flow's own timing stage (flow/stages/timing.tcl)
in the func mode, one corner a session, on extracted parasitics.

Run eco-1: inputs on the root nets
----------------------------------

The first ECO layout, from the working tree before commit 1b351d5, met hold
and missed setup at SS:

::

    eco    func  SS     -85.1     -415.3      30.3        0.0
    eco    func  FF     217.8        0.0       8.6        0.0

The worst path ran from the header buffer's read pointer through the one-hot
select into the new F1 register, and 24 of the old F1 registers (out_label,
out_field) had lost up to 70 ps against 1.0:

::

    6   12.1  188.5  105.1  722.3 ^ _20912_/Y (INVx1_ASAP7_75t_R)
    ...
    -85.1   u_frontend.u_label.out_bad_version$_DFF_P_/D
    -21.2   u_frontend.u_label.out_label[0]$_DFF_P_/D

The patch script had connected each new gate to the copy of a net nearest
its source, which for the one-hot select is the root of a buffer tree, an
INVx1 with a 188 ps slew already. The new loads slowed the root and with it
every register behind the tree. The fix lets the layout choose: the patch
lists every net with the function, and the ECO stage connects each new input
to the copy whose driver is nearest the placed cell (45 inputs moved). The
repair stage was added, with only the ECO's own cells free to change.

The same run's scan shift check failed on chain 5, which the ECO had not
touched by intent. The patch had moved every load of the TTL_EXPIRED cause
net onto the new AND gate, the scan input of the next flop in the chain too,
so the chain shifted the AND of two registers. The patch now moves only the
loads that it compares (gate inputs and register data pins) and never a
scan input, scan enable or scan gate.

Run eco-2: nearest copies and repair
------------------------------------

From the working tree before commit 1b351d5, like eco-1.

::

    eco    func  SS      15.0        0.0      30.3        0.0
    route  func  SS      48.0        0.0      30.3        0.0
    final  func  SS      48.0        0.0      30.3        0.0
    final  func  FF     217.8        0.0       8.5        0.0

The ECO's own path was the worst, at +15.0 ps, once routed and before
repair. The repair swapped one of its gates to a faster flavor (RSZ-0051: 1
VT), and the top was then back at the 1.0 figure within 2.4 ps. The flow's
repair session reports -307.7 ps on scan_en to scan_out[8], a path of the
flow's merged constraints that neither sign-off mode times, as in 1.0. The
scan shift check passed on every chain, and the equivalence check proved the
final netlist equal to the patched RTL. The whole sign-off run of
bfe_top-eco passed every check but levels and record, since the partitions
had not been judged on their new GDS and the record had no row for the ECO
yet.

Run eco-3: spares along the front end
-------------------------------------

Commit 1b351d5. The picture of eco-2 showed the spare clusters in two rows across the front
end, which is a column 21 um wide and 139 um tall, so the middle half of it
had none. The grid became 2 across and 4 along:

::

    eco    func  SS      18.6        0.0      29.3        0.0
    final  func  SS      45.6        0.0      29.3        0.0
    final  func  FF     217.8        0.0       8.1        0.0

These are the layouts of release 1.1. The sign-off figures are in the README,
section Release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Func setup SS, ps
     - Func hold FF, ps
     - Cells added
     - Nets rerouted (flow)
   * - eco-1
     - -85.1
     - +8.6
     - 117
     - 86
   * - eco-2
     - +48.0
     - +8.5
     - 117
     - 113 and 5 after repair
   * - eco-3
     - +45.6
     - +8.1
     - 117
     - 114 and 5 after repair

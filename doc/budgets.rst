Partition port budgets
======================

Every port between two partitions, and between a partition and the top's own
logic, has a register on both sides. A port path is then a register, the
logic next to it, a pin, one channel wire, a pin, the logic next to the far
register and that register. We split the 889 ps core period between these
parts, counting from the mean clock arrival at each level's port registers
(at_mean_arrival), in func mode.

====================================================  ===
Part of a partition-to-partition path                 ps
====================================================  ===
driving partition, clock to its pin                   417
channel wire, at most 10 um                           28
receiving partition, its pin to the register's setup  417
setup uncertainty                                     27
period                                                889
====================================================  ===

Each partition sees the rest as an outside delay of 889 - 27 - 417 = 445 ps.
Its constraints set an input delay of 445 ps max and 0 min on each such
input, and an output delay of 445 ps max and 0 min on each such output. Where
the other end is the top's own logic, the top's register has the 445 ps,
channel wire included.

Flop figures
------------

The port registers become SDFHx1_ASAP7_75t_R at scan insertion, RVT. We read
its tables in asap7sc7p5t_SEQ_RVT_SS_nldm_220123 (0.63 V, 100 C) and
asap7sc7p5t_SEQ_RVT_FF_nldm_220123 (0.77 V, 0 C), and those of the buffer and
clock gate in the matching SS libraries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Table point
     - Value
   * - SDFHx1 clock to QN
     - SS
     - clock transition 40 ps, load 5.76 fF
     - 125 ps (rise 124.6, fall 124.7)
   * - SDFHx1 setup of D
     - SS
     - data and clock transitions 40 ps
     - 33 ps (worst arc, rising data)
   * - SDFHx1 clock to QN
     - FF
     - clock transition 20 ps, load 2.88 fF
     - 47 ps (rise 47.6, fall 46.9)
   * - SDFHx1 hold of D
     - FF
     - data transition 5 to 20 ps, clock transition 20 ps
     - at most 8 ps (falling data)
   * - BUFx4_ASAP7_75t_R delay
     - SS
     - input transition 40 ps, load 5.76 fF
     - 52 to 58 ps
   * - ICGx1_ASAP7_75t_R setup of ENA
     - SS
     - data and clock transitions 40 ps
     - 71 ps

Port groups
-----------

The estimates below take one buffer at each pin, and two repeaters where a
path crosses the full 80 um of a slice. A station register may sit at either
edge, so the side away from it carries the crossing.

.. list-table::
   :header-rows: 1

   * - Partition and group
     - Ports
     - Outside, max and min
     - Inside
     - Path inside and estimate
   * - slice, west inputs
     - disp_in, lane_in
     - 445, 0
     - 417
     - buffer and station setup, about 90 ps, or about 210 ps with the
       crossing
   * - slice, east outputs
     - disp_out, lane_out
     - 445, 0
     - 417
     - clock to output, up to about 240 ps with the crossing
   * - slice, east inputs
     - done_in, drain_in, credit_in
     - 445, 0
     - 417
     - buffer and register setup, about 90 ps
   * - slice, west outputs
     - done_out, drain_out, credit_out
     - 445, 0
     - 417
     - clock to output, up to about 240 ps with the crossing
   * - u_copy, west inputs
     - lane_in, table_in
     - 445, 0
     - 417
     - buffer into three FIFO entries and setup, about 90 ps
   * - u_copy, west outputs
     - credit_out
     - 445, 0
     - 417
     - clock to output and one buffer, about 180 ps
   * - u_copy, east outputs
     - copy_valid, copy_desc
     - 375, 0
     - 487
     - clock to output and one buffer, about 180 ps
   * - u_copy, east input
     - copy_ready
     - 375, 0
     - 487
     - buffer, valid logic and clock-gate enables, about 190 ps
   * - slice and u_copy
     - core_rst_sync
     - 445, 0
     - 417
     - buffer and the north-edge register, about 90 ps

Channel wire
------------

Channels are 8 um wide, and the pins of a bus bit face each other, so a
channel wire is a straight run of 8 um on M4 or M6. With the platform's M6
figures (11.9 ohm and 0.176 fF a micron) that is 95 ohm and 1.4 fF. The wire
adds under 1 ps, and its load about 2 ps on the driving buffer. The rest of
the 28 ps covers the difference between the mean clock arrivals of the two
partitions, which the top's tree balances. Channels need no repeaters.

Hold
----

Every port has a min delay of 0. Each partition alone is then hold-clean for
data that changes at its pin right at its mean clock arrival. In the flat
design the data changes no earlier than the driver's clock to output at FF
(47 ps) after the driving partition's mean arrival. Hold across a channel
therefore holds while the receiving port registers are clocked less than
about 47 ps after the driving ones. The top's tree balances the levels' mean
arrivals well inside that, and flat timing at FF with extracted parasitics is
the check.

Copy egress
-----------

The top's copy ports have 355 ps outside, so data must reach the top's pins
889 - 27 - 355 = 507 ps after the mean clock arrival. The egress registers
sit in u_copy (Design review, DR-9). Its east edge is 14 um from the pins. We
allow that wire 20 ps. It is 166 ohm and 2.5 fF on M6, and with the 5 fF pin
load it adds about 12 ps to u_copy's output buffer (BUFx4 from 5.76 to
11.52 fF adds 10 ps). u_copy therefore sees 375 ps outside and 487 ps inside,
and copy_ready takes the same split the other way. The top's tree balances
u_copy's egress registers with the top's own port registers, so both count
from one mean arrival.

u_copy's egress paths need about 190 ps of their 487. If the top must place a
buffer at each copy pin (52 to 58 ps at SS), u_copy's figure can move to about
435 ps without touching the top's 355 ps.

core_rst_sync
-------------

core_rst_sync is a synchronous input with the budget of any other partition
input. On the top's side, each partition has a stage A register of the reset
tree, in the north strip above its pin. That path is a clock to output and one
buffer, about 125 + 58 = 183 ps of its 445. The long run is the path from the
root register to the stage A registers, up to about 190 um along the north
strip with about four repeaters, which takes about 360 ps of a whole cycle.

Scan
----

In shift mode (10 ns on core_clk) scan_in, scan_out and scan_en of every
partition take 4.0 ns outside, with min 0, as the top's scan ports do. That
leaves 5,973 ps inside. These budgets do not compose as the functional ones
do, because the two outside delays of a hop would have to add up to at least
9.973 ns to cover both insides, and 4.0 + 4.0 ns does not. A real hop is a
register, a lockup latch and a few buffers, far inside either share, and flat
timing in shift mode checks the sum.

The lockup latch at a partition's scan output opens at the falling edge, so
a scan_out path has 5,973 - 5,000 = 973 ps from that edge to the pin. The
latch sits next to its pin.

Top-level budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside, ps
     - Inside, ps
   * - hdr_valid, hdr_data, hdr_handle, hdr_ready
     - core_clk, 889 ps
     - 400
     - 462
   * - copy_valid, copy_desc, copy_ready
     - core_clk, 889 ps
     - 355
     - 507 (487 in u_copy, 20 in the egress strip)
   * - ahb_*
     - fabric_clk, 1,667 ps
     - 833
     - 807
   * - scan_en, scan_in, scan_out
     - core_clk in shift mode, 10 ns
     - 4,000
     - 5,973

Min delays are 0. Every top port is driven by BUFx4_ASAP7_75t_R and loaded
with 5 fF in the constraints. The header and AHB registers sit within a few
microns of their pins. The F0 skid buffer needs about 90 ps of its 462, and
hdr_ready about 180.

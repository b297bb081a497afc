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
Its constraints set an input delay of 445 ps max on each such input and an
output delay of 445 ps max on each such output. The minimum side follows the
driver's launch (Hold, below). Where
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
     - Outside, max and min (ps)
     - Inside
     - Path inside and estimate
   * - slice, west inputs
     - disp_in, lane_in
     - 445, 53 (disp_in), 48 (lane_in)
     - 417
     - buffer and station setup, about 90 ps, or about 210 ps with the
       crossing
   * - slice, east outputs
     - disp_out, lane_out
     - 445, -45 (disp_out), -40 (lane_out)
     - 417
     - clock to output, up to about 240 ps with the crossing
   * - slice, east inputs
     - done_in, drain_in, credit_in
     - 445, 48 (done_in), 43 (drain_in), 48 (credit_in)
     - 417
     - buffer and register setup, about 90 ps
   * - slice, west outputs
     - done_out, drain_out, credit_out
     - 445, -40 (done_out), -35 (drain_out), -40 (credit_out)
     - 417
     - clock to output, up to about 240 ps with the crossing
   * - u_copy, west inputs
     - lane_in, table_in
     - 445, 48 (lane_in), 53 (table_in)
     - 417
     - buffer into three FIFO entries and setup, about 90 ps
   * - u_copy, west outputs
     - credit_out
     - 445, -40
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

The minimum side of a budget counts from the driving register's launch. At
FF with the early derate, data leaves a partition's pin no sooner than the
port register's clock to output and the path behind it, after the driver's
mean clock arrival. The top balances the partitions' mean arrivals with its
own (Clock balance, below), so the receiver can count from the same instant.
Each bus then holds a share of that launch. The driver guarantees it with a
negative minimum output delay, and the receiver takes it as its minimum input
delay. With a minimum of 0 on both sides, the receiving partition had to hold
every port register against data that changes right at its mean arrival,
while those registers sit behind clock gates that arrive later and carry the
early and late derates and the 8 ps uncertainty on top. In the round 4
layouts 38% of the hold cells sat behind port inputs for that reason.

We measured the launch on the round 4 layouts, as the hold slack of each
output with a minimum output delay of 0 at FF (func mode, extracted
parasitics). That slack is the launch less the reference register's late
arrival, the hold uncertainty and the common-path credit. The share of each
bus lies below the slack of most of its bits, because the hold repair works
on the placed database, where the launch reads shorter than after routing.
The driver's own check counts the 8 ps hold uncertainty on top of the share,
so the receiver's minimum input delay is the share plus 8 ps.

.. list-table:: Launch at FF and the minimum budgets (ps)
   :header-rows: 1

   * - Driver's outputs
     - Bits
     - Slack, least
     - Slack, 2% of bits below
     - Slack, 10% below
     - Share, driver's -min
     - Receiver's -min
     - Receivers
   * - slice disp_out
     - 328
     - 64.0
     - 67.5
     - 72.9
     - -45
     - 53
     - next slice's disp_in, u_copy's table_in
   * - slice lane_out
     - 1,328
     - 29.8
     - 31.0
     - 38.7
     - -40
     - 48
     - next slice's lane_in, u_copy's lane_in
   * - slice done_out
     - 4
     - 52.0
     - 52.0
     - 52.0
     - -40
     - 48
     - previous slice's done_in
   * - slice drain_out
     - 4
     - 48.9
     - 48.9
     - 48.9
     - -35
     - 43
     - previous slice's drain_in
   * - slice credit_out
     - 3
     - 54.7
     - 54.7
     - 54.7
     - -40
     - 48
     - previous slice's credit_in
   * - u_copy credit_out
     - 4
     - 74.7
     - 74.7
     - 74.7
     - -40
     - 48
     - slice 3's credit_in

The shares trade cells between the two sides. A higher share pads more of
the driver's outputs, and a lower one more of the receiver's inputs. The
lane share lies above the least slack on purpose: lane 0 of lane_out carries
the slice's own copies from registers beside the pins, and its short bits
take a hold cell at the driver, where a lower share would cost one on many
lane bits of the next slice and of u_copy. We built the partitions with
several sets of shares (Sign-off 2, Hold budgets) and kept the set with the
fewest hold cells over the whole design, in which the four slices count four
times.

Inputs that the top drives keep the same shares (slice 0's disp_in), and the
top's tree and its timing against the partitions' views hold them. The
top's own ports (headers, copy egress, AHB-Lite) keep the specification's
minimum of 0, and core_rst_sync, scan_in and scan_en keep 0 too. Their drivers are outside the design or on
the reset and scan paths, which carry few bits.

Flat timing at FF with extracted parasitics is the check that every segment
still holds. The bus plan gives each segment's hold slack there.

Budgets against flat timing
---------------------------

Flat timing on the final layouts of commit d6c2618 (``make flat-timing``,
func mode, extracted parasitics) gives each port group the slack below, the
worst bit of the worst segment of the group. Setup is at SS and counts the
whole path, so it is the slack left of both sides' 445 ps and the channel
together. Hold is at FF and counts the real launch, so it is what the path
holds beyond both sides' shares.

.. list-table:: Port groups in flat timing, func mode (ps)
   :header-rows: 1

   * - Group
     - Maximum, each side
     - Minimum, driver and receiver
     - Setup slack, SS
     - Hold slack, FF
   * - dispatch, slice to slice
     - 445
     - -45, 53
     - +326.7
     - +53.4
   * - dispatch, front end to slice 0
     - 445 (receiver)
     - 53 (receiver)
     - +389.3
     - +10.8
   * - table writes, slice 3 to u_copy
     - 445
     - -45, 53
     - +259.4
     - +84.4
   * - copy lanes
     - 445
     - -40, 48
     - +272.5
     - +44.0
   * - done
     - 445
     - -40, 48
     - +491.0
     - +59.5
   * - drain
     - 445
     - -35, 43
     - +532.6
     - +65.8
   * - credits
     - 445
     - -40, 48
     - +286.5
     - +72.6
   * - core_rst_sync, top to partitions
     - 445 (receiver)
     - 0
     - +531.4
     - +34.6
   * - copy egress, u_copy to the top's pins
     - 375 (u_copy), 355 (outside)
     - 0
     - +170.2
     - +21.0

Every group meets both sides with room. The least hold, +10.8 ps, is the
front end's dispatch into slice 0, where the top's register drives the slice
directly and the slice counts on 53 ps.

Clock balance
-------------

The tree builder clocks a partition's pin early by about the partition's
clock to output, which is longer than its insertion. In the round 4 layouts
the slices' registers arrived 33 ps (SS) and 19 ps (FF) ahead of the top's
own, and u_copy's 22 and 12 ps ahead, in flat timing. Each partition's
timing view now carries its mean register arrival as the clock pin's tree
path, and the top's flow puts delay buffers before each partition's clock
pin until the next buffer would bring the partition past the top's mean
arrival at SS. The target check holds every partition within 10 ps of the
top at SS and at FF, measured in flat timing.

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

1.2 GHz grade
-------------

The 1.2 GHz grade (Quintet-BFE release 1.3) keeps the split above at an
833 ps core period. The channel keeps its 28 ps and the two sides share the
rest equally.

====================================================  ===
Part of a partition-to-partition path, 1.2 GHz grade  ps
====================================================  ===
driving partition, clock to its pin                   389
channel wire, at most 10 um                           28
receiving partition, its pin to the register's setup  389
setup uncertainty                                     27
period                                                833
====================================================  ===

Each partition sees the rest as an outside delay of 833 - 27 - 389 = 417 ps.
The copy builder's egress keeps the top's absolute 355 ps plus the 20 ps of
wire to the east edge, so it sees 375 ps outside and 431 ps inside. The
minimum budgets count from the driver's launch at FF, which does not depend
on the period, so the shares of release 1.2 stand.

Port groups of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Partition and group
     - Ports
     - Outside, max and min (ps)
     - Inside
     - Path inside and estimate
   * - slice, west inputs
     - disp_in, lane_in
     - 417, 53 (disp_in), 48 (lane_in)
     - 389
     - buffer and station setup, about 90 ps, or about 210 ps with the
       crossing
   * - slice, east outputs
     - disp_out, lane_out
     - 417, -45 (disp_out), -40 (lane_out)
     - 389
     - clock to output, up to about 240 ps with the crossing
   * - slice, east inputs
     - done_in, drain_in, credit_in
     - 417, 48 (done_in), 43 (drain_in), 48 (credit_in)
     - 389
     - buffer and register setup, about 90 ps
   * - slice, west outputs
     - done_out, drain_out, credit_out
     - 417, -40 (done_out), -35 (drain_out), -40 (credit_out)
     - 389
     - clock to output, up to about 240 ps with the crossing
   * - u_copy, west inputs
     - lane_in, table_in
     - 417, 48 (lane_in), 53 (table_in)
     - 389
     - buffer into three FIFO entries and setup, about 90 ps
   * - u_copy, west outputs
     - credit_out
     - 417, -40
     - 389
     - clock to output and one buffer, about 180 ps
   * - u_copy, east outputs
     - copy_valid, copy_desc
     - 375, 0
     - 431
     - clock to output and one buffer, about 180 ps
   * - u_copy, east input
     - copy_ready
     - 375, 0
     - 431
     - buffer, valid logic and clock-gate enables, about 190 ps
   * - slice and u_copy
     - core_rst_sync
     - 417, 0
     - 389
     - buffer and the north-edge register, about 90 ps

.. list-table:: Minimum budgets of the grade (ps)
   :header-rows: 1

   * - Driver's outputs
     - Bits
     - Share, driver's -min
     - Receiver's -min
     - Receivers
   * - slice disp_out
     - 328
     - -45
     - 53
     - next slice's disp_in, u_copy's table_in
   * - slice lane_out
     - 1,328
     - -40
     - 48
     - next slice's lane_in, u_copy's lane_in
   * - slice done_out
     - 4
     - -40
     - 48
     - previous slice's done_in
   * - slice drain_out
     - 4
     - -35
     - 43
     - previous slice's drain_in
   * - slice credit_out
     - 3
     - -40
     - 48
     - previous slice's credit_in
   * - u_copy credit_out
     - 4
     - -40
     - 48
     - slice 3's credit_in
   * - slice scan_out
     - 8
     - -388
     - 396
     - next slice's scan_in, u_copy's scan_in

Scan hops of the grade
~~~~~~~~~~~~~~~~~~~~~~

A chain leaves a partition through a lockup latch that opens on the falling
edge, so the hop to the next partition's first flop has half a period, 389 ps
after the uncertainty at 833 ps. The flop side gets 206 ps of it, the channel
28 ps and the latch side 155 ps: scan_in arrives at 600 ps and scan_out must
leave 235 ps before the edge.

In release 1.2 scan_in had a minimum delay of 0, and hold repair put delay
cells on every scan input (two cells, 141 ps at SS, on the slice's worst)
that then stood in the half-period hop. The latch changes only while the
clock is low, so its output holds for half a period after the rising edge.
The grade's partitions count on that less the channel, 416 - 28 = 388 ps, as
the driver's share, and on 388 + 8 = 396 ps at the receiver. In shift mode
the share is 3,900 ps, below the 4,000 ps maximum. The first slice's scan_in
is driven by the top's own lockup latch, which holds it in the same way, and
u_copy's scan_out drives the top's scan output pins, which the top times
against the shift clock. Each scan input now takes a plain buffer beside its
pin, since no delay cell stands there.

Budgets against flat timing at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing on the grade's final layouts (``make GRADE=1200 flat-timing``,
func mode, extracted parasitics, the run behind the grade's bus plan) gives
each bus the slack below, the worst bit of its worst segment.

.. list-table:: Buses in flat timing at 833 ps, func mode (ps)
   :header-rows: 1

   * - Bus
     - Setup slack, SS
     - Hold slack, FF
   * - dispatch
     - +285.5
     - +17.7 (front end to slice 0)
   * - table writes, slice 3 to u_copy
     - +223.4
     - +79.2
   * - copy lanes
     - +263.1
     - +40.6
   * - done
     - +474.5
     - +51.0
   * - drain
     - +425.2
     - +46.5
   * - credits
     - +251.0
     - +71.7
   * - copy egress, u_copy to the top's pins
     - +71.6
     - +26.5
   * - core_rst_sync, top to partitions
     - +486.9
     - +53.0

Every group meets both sides. The egress keeps the least setup slack, since
the top's 355 ps outside does not scale with the period and u_copy has 56 ps
less inside than in release 1.2.

Top-level budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside, ps
     - Inside, ps
   * - hdr_valid, hdr_data, hdr_handle, hdr_ready
     - core_clk, 833 ps
     - 400
     - 406
   * - copy_valid, copy_desc, copy_ready
     - core_clk, 833 ps
     - 355
     - 451 (431 in u_copy, 20 in the egress strip)
   * - ahb_*
     - fabric_clk, 1,667 ps
     - 833
     - 807
   * - scan_en, scan_in, scan_out
     - core_clk in shift mode, 10 ns
     - 4,000
     - 5,973

The top's own ports keep the specification's minimum of 0.

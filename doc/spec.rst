Quintet-BFE specification
=========================

Quintet-BFE is the BIER-over-MPLS forwarding engine of one ingress pipeline.
A 512-bit header window enters on the west edge. The front end finds the BIER
bitstring and dispatches the packet to one of four mask-loop slices. A slice
turns the bitstring into one copy for each neighbor that it reaches, and the
copy builder on the east edge adds the neighbor's label and egress port. The
block is built in ASAP7 at 1.125 GHz (889 ps) and is closed at SS (0.63 V,
100 C), with hold checked at FF (0.77 V, 0 C) too. This is release 1.2, the
part at 1.125 GHz with 13 SRAM macros. Releases 1.3 to 1.6 add four parts of
the same design, a 1.2 GHz grade, a low-power part, a compact part and a
memory derivative, which the README (section Parts) and their release notes
describe. Section Memory derivative (m256 part) gives the one part whose
memories differ.

What is seen at the ports and in the registers is specified in Quintet-BFE
interface. This note gives the structure behind it, the floorplan, the
clocking and the sizes and margins that follow from them. The port budgets of
the partitions are derived in Partition port budgets.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
     - Cells (plan)
   * - bfe_top
     - top
     - front end, AHB-Lite slave, configuration, assembly
     - none
     - 13,000 of its own
   * - bfe_slice
     - u_slice0 to u_slice3, west to east
     - dispatch station, queue, mask loop, feedthrough stations
     - 2 fakeram_256x128, 1 fakeram_256x64
     - 20,000 each
   * - bfe_copy
     - u_copy
     - lane FIFOs, arbiter, label table, egress
     - 1 fakeram7_256x32
     - 18,000

bfe_slice and bfe_copy are hardened partitions. The four slices are copies of
one layout. Each slice therefore carries all the feedthroughs that any place
in the row needs. The 13 macros sit behind the wrappers bfe_neighbor_ram,
bfe_mask_ram and bfe_label_ram. The memory derivative places 9, with one
fakeram7_256x256 behind bfe_mask_ram in each slice. Bus widths and field positions are those of
bfe_pkg, and this note uses its names. The measured cell counts are given in
Sizes.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - core_clk
     - 889 ps
     - 10 ns
     - front end, configuration registers, partitions
   * - fabric_clk
     - 1.667 ns, asynchronous to core_clk
     - 10 ns
     - AHB-Lite slave

The modes are func and shift. Clock uncertainty is 27 ps for setup and 8 ps
for hold in both. Timing is signed off at SS and FF with 5% derates on cells
and nets, and 10% on the SRAMs, whose views are typical only.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

core_rst_n and fabric_rst_n each pass through a 16-stage reset synchronizer
(bfe_reset_sync) in the top. Assertion is asynchronous and release comes after
16 edges of the domain's clock. The internal reset therefore lasts at least 16
cycles after the pin is released, however short the pulse was. These are the
only flops with an asynchronous reset. Every other flop that needs a reset
(control state, valid bits, counters) takes a synchronous one. Wide data
registers, the held AHB registers and the two-flop synchronizers have none.

Each synchronizer's output asserts with its pin, while the logic behind it
takes the reset over the next edges. The top therefore gates the ports with it
directly. hdr_ready, copy_valid and ahb_hreadyout are each a register ANDed
with the inverted output, and hdr_valid and copy_ready are gated the same way
as they enter the front end and the copy builder. However short the pulse, no
header is accepted, no descriptor is offered and no AHB transfer completes
while the domain is in reset at the ports, as the Quintet-BFE interface states
in section Clocks and resets. The AHB slave takes no address phase while the
fabric output is high, and at the first fabric edge after the pin falls its
state machine returns to idle, its request to the core falls and ahb_hresp is
cleared. On release the output falls before the registers that it gates leave
reset, so release timing is unchanged by the gates.

The staging registers (LB_STAGE_BASE, LB_STAGE_CFG and TBL_DATA) and the
label blocks are the exception among data registers. They take the core reset
and clear to 0, and the reset opens their clock gates. An access that a core
reset cuts is answered ERROR but may already have written a staging register,
and one that ends with OKAY as the reset asserts has written it. The reset
must leave no trace of either.

Core reset tree
~~~~~~~~~~~~~~~

The core domain has one pipelined reset tree, built so that all core flops
leave reset in the same cycle and, with one exception, enter it in the same
cycle:

- A root register takes the synchronizer's output, so that its asynchronous
  edge settles in one flop before it fans out.
- Stage A has one register for each partition, placed in the north strip
  above that partition's pin, and one for the top. Each partition register
  drives core_rst_sync of its partition.
- Each partition registers core_rst_sync once at its north edge (stage B) and
  resets its logic from that register. The top registers its stage A again
  (the top's stage B) for the front end and the configuration registers.

The long run along the north strip is the path from the root to stage A,
which has a whole cycle. Stage A reaches its partition pin within the budget
of any other partition input (Partition port budgets, section
core_rst_sync). The stage A registers are equal from reset on, and synthesis
must keep them apart.

The exception is the core-in-reset flag and the access sequence of the
configuration registers. They also take the synchronizer's output, so they
enter reset at the first core edge after core_rst_n falls (section
Core-in-reset flag and the AHB handshake), and they leave reset with the
tree.

Core-in-reset flag and the AHB handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB access to a core register crosses into the core domain through a
four-phase handshake on levels, with held data. Both levels are low in reset
and when idle.

- The fabric side loads the held address, write data and control, then raises
  the request. It raises a request only after it has seen the acknowledge
  low. The held registers have no reset, and a fabric reset never changes an
  access that the core is performing.
- The core side synchronizes the request through two flops without reset. It
  acts on a request only after it has seen the request low since its own
  reset ended. It then performs the access once, holds the read data and the
  response, and raises the acknowledge.
- The fabric side completes the AHB transfer when it sees the acknowledge,
  then drops the request. The core drops the acknowledge when it sees the
  request low.

The core-in-reset flag (offline in bfe_config) is a core register that is set
at the first core edge after core_rst_n falls and stays set until the core has
seen the request low after its reset. At the same edge the access sequence
returns to idle with the acknowledge low, so the core performs and acknowledges
no access from then on. The flag reaches the fabric side through a two-flop
synchronizer and is read as STATUS[0]. An access while the flag is set, or one
that the core domain has not performed when core_rst_n falls, gets ERROR, and
the fabric side then drops its request. One that the core domain performed
before can still end with OKAY within one core and three fabric cycles of the
pin's fall, and the reset then clears its effect. For software the core reset
ends when STATUS[0] reads 0, which is a few fabric cycles after the core's
stage B releases.

Every crossing (request, acknowledge, held data in both directions and the
flag) is bounded by a maximum delay of one core period, with clock latency
ignored. Held data settles before the level that announces it, and stays
until the other side has seen that level fall. It is sampled only while
stable.

Why 16 cycles
~~~~~~~~~~~~~

Both stretches cover one round trip of the handshake, so that each side reads
the other's true level when its reset ends:

- Core reset. The flag reaches the fabric side within one core and three fabric
  cycles of the fall of core_rst_n (about 5.9 ns). The fabric side answers
  ERROR and drops the request in one more fabric cycle (1.7 ns), and the low
  request crosses into the core in three core cycles (2.7 ns). That is about
  10.3 ns, within the 16 core cycles (14.2 ns) of the shortest core reset. The
  core therefore never leaves reset with a stale low request that would arm it
  for an access already answered with ERROR.
- Fabric reset. The request falls at the first fabric edge after fabric_rst_n
  falls. It crosses into the core, the core drops the acknowledge, and the low
  acknowledge crosses back, in about 8.6 ns, within the 16 fabric cycles
  (26.7 ns) of the shortest fabric reset. A new access therefore never starts
  while the core still reads the held registers of the old one.

Front end
---------

The front end is a four-stage pipeline in the top, one register at the end
of each stage. It accepts one header a cycle while a slice can take it.

=====  ========================================================================
Stage  Work
=====  ========================================================================
F0     Searches label entries 0 to 5 of the incoming hdr_data for the first
       with its S bit set, giving a one-hot vector that is zero when no entry
       has it. Registers hdr_data, hdr_handle and the vector in a two-entry
       skid buffer, so that hdr_ready comes from a register, with only the
       reset gate after it.
F1     Selects the BIER label, its TTL, the version and BSL fields, the
       entropy and the 256-bit bitstring field with an AND-OR multiplexer on
       the one-hot vector, and registers them. The version is registered as
       one bad-version flag, the OR of its four bits. The nibble is not
       selected.
F2     Compares the label with each of the eight label blocks, compares the
       BSL field with each block's BSL code, forms each block's table
       partition, checks the TTL and right-aligns the bitstring by the BSL
       field. Registers these results for every block, matching or not, and
       the bad-version flag with them.
F3     Picks the matching block's table partition (an OR over the blocks),
       forms the drop causes from the registered results, and selects and
       encodes the drop reason.
       Chooses the slice, sets D_HOP to its index and drives the dispatch
       register into u_slice0.disp_in. A drop leaves with its table, BSL and
       bitstring at 0.
=====  ========================================================================

The header formats, drop reasons and label-block rules are those of
Quintet-BFE interface, sections Window format, Label blocks and Drops.

The drop causes form a 6-bit vector, with bit c - 1 set for reason code c.
Bit 4 (code 5, NO_LABEL) is tied to 0, because only the copy builder gives
that reason, and bit 5 (code 6, BAD_VERSION) is the bad-version flag. A
header is a drop when any bit is set, and the drop reason is the first cause
that is set in the order NO_BOS, UNKNOWN_LABEL, BAD_VERSION, BSL_MISMATCH,
TTL_EXPIRED (codes 1, 2, 6, 3, 4). A header with a nonzero version is always
dropped, and carries BAD_VERSION unless it has no S bit or an unknown label.
The version check adds a flag register to F1 and F2, and no stage or cycle.
The order changes only the encoder in F3, so the drop decision and its timing
are those of release 1.1.

Label-block lookup
~~~~~~~~~~~~~~~~~~

A block holds at most 8 labels, so its range falls in two aligned groups of 8
labels. The commit stores each block in that form: the group of the base
label (base label bits 19:3) and the next group, a mask of the block's labels
in each, and the offset from label bits 2:0 to the table partition (base
table minus base label, modulo 8). F2 then needs a 17-bit equality compare
and a mask bit for each group, and adds the offset to label bits 2:0 for the
table partition. There is no magnitude compare in the stage.

Slice choice
~~~~~~~~~~~~

The load of a slice is the number of packets dispatched to it minus the done
pulses received from it. A drop counts like a packet. Loads are kept as
thermometer codes. F3 picks the least loaded eligible slice, and ties go to
the first slice at or after a rotating pointer. The pointer then moves to the
slice after the chosen one, and starts at slice 0 after reset.

A slice is eligible when its load is at most QUEUE_DEPTH and its drain FIFO
has at least two free entries. A slice therefore holds at most
QUEUE_DEPTH + 1 packets. When no slice is eligible, the pipeline stalls and
the skid buffer takes the header in flight.

The choice is a register, formed a cycle ahead from the next loads, and it
leaves out the done pulse of that cycle to keep the done pulses off the load
compares. A done pulse is registered as it arrives and lowers the load at the
next edge, and the choice sees the lower load one cycle after that. A slice is
thus released one cycle later than the load alone would allow.

Table commands
~~~~~~~~~~~~~~

A TBL_CMD write with target 0 to 2 becomes one DISP_TABLE word on the dispatch
bus. D_HOP holds the target, D_TTL the row, and D_BITS the staging row, LSB
aligned. The grant is a register. F3 grants a table request at the edge after
it sees the request with a free slot, and a registered copy of the grant keeps
the header out of that cycle's dispatch slot, so the table word goes first and
the header waits one cycle. Table words leave F3 at least 8 cycles apart, as
the interface requires (Quintet-BFE interface, section Table rows).

Counters
~~~~~~~~

HEADERS counts headers at F0 and DROPS counts front-end drops at F3, each
event registered before it is counted. Each counter is four 8-bit segments
joined by registered carries, so a carry reaches the next segment one cycle
after its own segment wraps, and the count can lag by up to three cycles.
Every read of a core register waits while a carry is on its way, so that
every segment of a counter comes from the same count.

Packets in flight and drain FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

INFLIGHT[t] goes up when F3 dispatches a PACKET of table partition t. For each
slice the front end keeps a FIFO of 16 entries of {counted, table}, pushed for
every packet or drop dispatched to that slice. The slice's drain pulse pops
it, and INFLIGHT[table] goes down when the popped entry is counted. Up to four
drain pulses and one dispatch can meet in one cycle, and the counter update
takes a change from -4 to +1.

A slice holds at most QUEUE_DEPTH + 1 packets by load. At most five more have
left the loop but wait in the own-copy buffer or for the credit of their last
descriptor, and at most two more have drain pulses on the way back. With
QUEUE_DEPTH at 6 that is 14 entries, and the FIFO never fills. The margin of
two entries in the slice choice is a guard only. Done pulses serve the load
count only.

Mask-loop slice
---------------

Dispatch station and queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch station registers disp_in at the west edge. A PACKET or DROP
word whose D_HOP is 0 belongs to this slice, and disp_out carries DISP_IDLE
in its place. Any other PACKET or DROP goes on with D_HOP decremented by one.
DISP_TABLE words pass unchanged.

The queue holds QUEUE_DEPTH entries of the dispatch fields, each entry clock
gated. When the queue and the loop are empty, the station loads the
bitstring register B of the loop directly (the queue bypass, one cycle).
Otherwise the packet is queued, and the loop loads the queue head into B in
the last cycle of the previous packet.

Loop
~~~~

The loop holds one packet and takes 4 cycles an iteration, against the
specification's limit of 5. Each iteration takes the lowest set bit p of B.

=====  ========================================================================
Stage  Work
=====  ========================================================================
L0     Drives the neighbor-index RAM address {table, p[7:3]} from the
       position register.
L1     Selects byte p[2:0] of the 64-bit row (valid and neighbor n), and drives
       both mask RAM addresses {table, n}.
L2     Takes the mask M from the two mask RAMs. On an invalid entry M counts as
       zero. Registers the copy bits B AND M, and B becomes B AND NOT (M OR bit
       p).
L3     Sends a copy when the copy bits are not zero. When the new B is zero the
       packet ends, its last descriptor is marked, and the next packet loads
       in the same cycle. Otherwise the lowest set bit of the new B is
       registered as the next p.
=====  ========================================================================

The lowest set bit is found one stage ahead of L0, by bytes, then groups of
eight bytes, then the four groups. For a new packet it is found from the
dispatch station's register and kept with the packet in the queue. For the
next iteration it is found in L3 from the new B. L0 therefore drives the RAM
address straight from a register. The RAMs' clock to output is 218 ps in
their typical view (240 ps with the 10% derate). L1 carries the path from one
RAM to the next, and L2 and L3 the 256-bit logic.

A packet whose last iteration sends no copy, or whose bitstring is zero,
ends with an end descriptor. A drop takes one iteration and leaves as a
single drop descriptor. A slice therefore sends at most one descriptor an
iteration.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per slice
     - Address
     - Row
   * - neighbor index
     - fakeram_256x64
     - 1
     - {table, position[7:3]}
     - 8 entries of {valid, reserved[1:0], neighbor[4:0]}
   * - forwarding mask
     - fakeram_256x128
     - 2 (positions 1 to 128, 129 to 256)
     - {table, neighbor}
     - 128 mask bits
   * - label table (u_copy)
     - fakeram7_256x32
     - 1 in u_copy
     - {table, neighbor}
     - {valid, reserved[2:0], port[7:0], label[19:0]}

Table writes
~~~~~~~~~~~~

The slice applies TARGET_NEIGHBOR and TARGET_MASK words from its dispatch
station, and passes all table words on. The word is copied into a pending
write register and written in the next cycle in which its RAM is not read. The
neighbor-index RAM is read only at the end of L0 and the mask RAMs only at the
end of L1. A write therefore waits at most one cycle and never stalls the
loop. Both mask halves are written in the same cycle. A write in the cycle
after a read does not disturb the loop, because the read data has been used by
the time the write's edge comes.

Copy output and credits
~~~~~~~~~~~~~~~~~~~~~~~

L3 hands each descriptor of the slice to a two-entry own-copy buffer at the
east edge, whose output register drives lane_out lane 0. When the buffer is
empty and a credit is left, the descriptor goes straight into the output
register, and the idle path adds no cycle.

The slice holds LANE_CREDITS (3) credits after reset. It spends one for each
descriptor that it drives on lane 0 and gets one back for each pulse on
credit_in[0]. A descriptor waits in the buffer while no credit is left, and L3
waits while both entries are taken. The credit round trip of slice k, from the
lane 0 register to the updated credit count, is 2(3 - k) + 4 cycles, at most
10 for slice 0. Three credits last 12 cycles at one descriptor an iteration,
so credits hold back a slice only when its FIFO in u_copy backs up.

Done and drain pulses
~~~~~~~~~~~~~~~~~~~~~

- done_out[0] pulses for one cycle when a packet leaves the loop.
- The slice keeps the last flag of each descriptor waiting for its credit, in
  order. When credit_in[0] returns the credit of a descriptor marked last
  (copy, end or drop), drain_out[0] pulses for one cycle.

u_copy returns a credit only when it pops the descriptor, in the cycle in
which that descriptor's label read is issued. A drain pulse therefore always
follows the label read of the packet's last descriptor, which is what the
INFLIGHT rule of the interface needs.

Copy builder
------------

=====  ========================================================================
Stage  Work
=====  ========================================================================
C0     Writes lane_in into the lane FIFOs at the west edge, four positions of
       LANE_CREDITS entries each. Position j comes from slice 3 - j.
C1     A round-robin arbiter pops one descriptor and drives the label RAM
       address {table, neighbor}. credit_out[j] pulses for the popped position.
C2     Takes the label row, decrements the TTL and forms the descriptor. A copy
       whose label entry is not valid becomes a NO_LABEL drop with the copy's
       last flag.
C3     Registers copy_desc and copy_valid, with a two-entry skid buffer so that
       copy_ready only enables registers.
=====  ========================================================================

End and drop descriptors skip the label read and keep their place. table_in
carries the table fields of slice 3's disp_out. A TARGET_LABEL write takes
the label RAM in the cycle after it arrives, and the arbiter pops nothing in
that cycle.

Partition ports
---------------

Every bus and pulse port is registered on both sides. Clock, reset and scan
pins are on the north edge, buses on the west and east edges.

bfe_slice (parameter QUEUE_DEPTH, default 6, not overridden by the top):

=============  ===  ================  =====  ==================================
Port           Dir  Width             Edge   Description
=============  ===  ================  =====  ==================================
core_clk       in   1                 north  core clock
core_rst_sync  in   1                 north  synchronous reset, active high,
                                             registered once before use
scan_en        in   1                 north  scan enable, also the SE pin of
                                             every clock gate
scan_in        in   8                 north  chains 0 to 7
scan_out       out  8                 north  chains 0 to 7, tied low until the
                                             chains are stitched
disp_in        in   DISP_W (328)      west   dispatch word
disp_out       out  328               east   registered dispatch word, taken
                                             words replaced by DISP_IDLE
lane_in        in   3 LANE_W (996)    west   lane j at [j*LANE_W +: LANE_W],
                                             j = 0 to 2
lane_out       out  4 LANE_W (1,328)  east   lane 0 the slice's descriptors,
                                             lane j+1 registered lane_in lane j
done_in        in   3                 east   done pulses of the slices to the
                                             east
done_out       out  4                 west   [0] this slice, [j+1] registered
                                             done_in[j]
drain_in       in   3                 east   drain pulses of the slices to the
                                             east
drain_out      out  4                 west   [0] this slice, [j+1] registered
                                             drain_in[j]
credit_in      in   4                 east   [0] this slice's credit, [1] to
                                             [3] for the slices to the west
credit_out     out  3                 west   [j] registered credit_in[j+1]
=============  ===  ================  =====  ==================================

bfe_copy:

=============  ===  ================  =====  ==================================
Port           Dir  Width             Edge   Description
=============  ===  ================  =====  ==================================
core_clk       in   1                 north  as in bfe_slice
core_rst_sync  in   1                 north  as in bfe_slice
scan_en        in   1                 north  as in bfe_slice
scan_in        in   8                 north  as in bfe_slice
scan_out       out  8                 north  as in bfe_slice
lane_in        in   4 LANE_W (1,328)  west   position j from slice 3 - j
table_in       in   TW_W (47)         west   {slice 3 disp_out[103:72], slice 3
                                             disp_out[14:0]}
credit_out     out  4                 west   one-cycle pulse on [j] for each
                                             pop of position j
copy_valid     out  1                 east   registered
copy_ready     in   1                 east   enables the output registers only
copy_desc      out  COPY_W (360)      east   registered copy descriptor
=============  ===  ================  =====  ==================================

Top-level connections
~~~~~~~~~~~~~~~~~~~~~

=======================================  ======================================
Input                                    Driven by
=======================================  ======================================
u_slice0.disp_in                         F3 dispatch register
u_slice(k+1).disp_in                     u_slicek.disp_out
u_slice(k+1).lane_in                     u_slicek.lane_out lanes 0 to 2
u_slicek.done_in, drain_in (k = 0 to 2)  u_slice(k+1).done_out[2:0],
                                         drain_out[2:0]
u_slicek.credit_in[2:0] (k = 0 to 2)     u_slice(k+1).credit_out
u_slice3.credit_in                       u_copy.credit_out
u_copy.lane_in                           u_slice3.lane_out
u_copy.table_in                          {u_slice3.disp_out[103:72],
                                         u_slice3.disp_out[14:0]}
front-end done lane j, drain lane j      u_slice0.done_out[j], drain_out[j]
u_slice0.lane_in                         tied low
u_slice3.done_in, u_slice3.drain_in      tied low
credit_in[3] of u_slice0 to u_slice2     tied low
=======================================  ======================================

Left open are lane_out lane 3 of u_slice0 to u_slice2, done_out[3] and
drain_out[3] of u_slice1 to u_slice3, credit_out of u_slice0 and every bit of
u_slice3.disp_out outside the table fields.

Long buses
----------

Headers enter on the west and copies leave on the east, so the dispatch bus
and the copy lanes cross the slice row. A bus that passes a slice is
registered once in it.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Through each slice
     - Direction
   * - dispatch
     - DISP_W (328)
     - disp_in to disp_out, one station
     - west to east
   * - copy lanes
     - LANE_W (332) each
     - lane_in lanes 0 to 2 to lane_out lanes 1 to 3, one station each
     - west to east
   * - done, drain
     - 1 each
     - done_in[0:2] to done_out[1:3], drain alike
     - east to west
   * - credits
     - 1 each
     - credit_in[1:3] to credit_out[0:2]
     - east to west
   * - table fields to u_copy
     - TW_W (47)
     - from slice 3's disp_out
     - west to east
   * - copy egress
     - COPY_W (360) plus 2
     - u_copy to the top's east pins
     - east

Each slice thus carries 1,333 registered feedthrough bits (328, 3 x 332 and
nine pulse lanes). A channel between slices holds 1,333 wires, and the one
between u_slice3 and u_copy 1,379.

Pins and slots
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Partition edge
     - Ports
     - Pins
   * - slice west
     - disp_in, lane_in, done_out, drain_out, credit_out
     - 328 + 996 + 4 + 4 + 3 = 1,335
   * - slice east
     - disp_out, lane_out, done_in, drain_in, credit_in
     - 328 + 1,328 + 3 + 3 + 4 = 1,666
   * - slice north
     - clock, reset, scan
     - 19
   * - u_copy west
     - lane_in, table_in, credit_out
     - 1,328 + 47 + 4 = 1,379
   * - u_copy east
     - copy_valid, copy_ready, copy_desc
     - 362
   * - u_copy north
     - clock, reset, scan
     - 19

Pins of the west and east edges use every second track of M6 over the full
height, and of M4 outside the band of the mask RAMs, which reach 84 um down
from the north edge. The platform's tracks have a pitch of 64 nm on M6 and
48 nm on M4, as in the technology LEF. Over 145 um this gives:

- Every second M6 track, at 128 nm, gives 1,132 slots.
- Every second M4 track, at 96 nm over the southern 61 um, gives 635 slots.
- Together they give 1,767 slots a side.

The slice's east edge uses 1,666 of them (94%), with 101 to spare. The
height that just holds it is 139.4 um, and the pins, not the area, set the
partition height at 145 um. The M6 straps of the slice grid stop short of the
west and east pin bands, because straps that reached the edges would take
about 210 slots.

A bus bit has its pins at the same height on the west and east edges, so
a channel wire is straight. lane_in lane j sits at the height of
lane_out lane j+1, done_in[j] at that of done_out[j+1], and credit_in[j+1] at
that of credit_out[j]. Feedthroughs run on M6 and, in the southern band, on
M4. Station registers sit in the standard-cell area beside and below the
macros. u_copy's west pins follow slice 3's east pins, and its label RAM sits
in its north band, clear of the M4 slots.

Latency and throughput
----------------------

Every register on the path from hdr_data to copy_desc adds one cycle. On an
idle design the path of slice k holds these registers:

=======================  ===================================  =====  =====  =====
Section                  Registers                            Slice  Slice  Slice
                                                              k      0      3
=======================  ===================================  =====  =====  =====
front end                F0 skid entry, F1, F2, F3 dispatch   4      4      4
dispatch stations        disp_out of slices 0 to k            k + 1  1      4
queue bypass             loop's packet registers, B and p     1      1      1
loop                     neighbor RAM (L0), mask RAMs (L1),   4      4      4
                         copy bits (L2), lane 0 (L3)
copy stations            lane stations of slices k+1 to 3     3 - k  3      0
copy builder             lane FIFO entry (C0), label read     4      4      4
                         (C1), descriptor (C2), egress (C3)
total                                                         17     17     17
=======================  ===================================  =====  =====  =====

The count is the same for every slice, and each partition's idle path has a
fixed count, so the sum cannot drift with placement.

The edge that accepts a header is the edge that writes the first of these
registers, the F0 skid entry, and the edge that writes the seventeenth, the
egress register, raises copy_valid. copy_valid of the first copy therefore
rises 16 cycles after the accept edge, and a receiver with copy_ready high
takes the copy 17 cycles after it. The testbench counts from the accept edge
to the edge that raises copy_valid. Its latency run (+test=latency at commit
3933f8b) measured 16 cycles on each of the four slices, a spread of 0, and 4
cycles between successive copies of one packet. Both counts are within the
specification's limit of 20. In the release 1.6 run at commit 0bdbc46 the
bench of every part's top measured the same (Release 1.6 sign-off runs,
section Figures by configuration).

Throughput:

- Headers. The front end accepts one header a cycle. The slices take one
  single-iteration packet every 4 cycles each, which is also one a cycle.
  The requirement is one every 2 cycles.
- Copies. Four slices at one copy an iteration give 1.0 copy a cycle,
  against the 0.8 required (900 M copies/s at 1.125 GHz). u_copy pops one
  descriptor a cycle. A label-table write costs it one cycle, and with table
  words spaced at least 8 cycles apart 0.875 descriptors a cycle remain.
- The dispatch bus moves one word a cycle, and the copy egress one
  descriptor a cycle.

The workload run (+test=workload at commit 3933f8b) measured 1,000 copies
and 665 headers per 1,000 cycles, against 800 and 500 required, and so did
every part's top in the release 1.6 run.

Sizes
-----

We count cells at three points of each layout: the synthesized netlist,
the layout after the placement stage, which adds the port buffers and the
placement's repair buffers, and the routed layout, which adds the clock
trees and the hold cells. Counts leave out taps, fillers, decaps and SRAM
macros, and the whole design counts the slice four times. The routed count
is the one that the README, the target check ("cells as placed") and the
hold-cell count call placed cells.

The released design at 1.125 GHz is release 1.2, with 13 SRAM macros:

==========================  =======  ===========  =========  ======  ==========
Level                       Plan     Synthesized  After      Routed  Hold cells
                                                  placement
==========================  =======  ===========  =========  ======  ==========
bfe_top, own logic          13,000   10,756       13,464     15,333  801
bfe_slice, each             20,000   12,876       17,188     17,990  641
bfe_copy                    18,000   9,640        11,975     12,574  350
whole design, four slices   111,000  71,900       94,191     99,867  3,715
==========================  =======  ===========  =========  ======  ==========

The counts come from the layouts of the release 1.6 run at commit 0bdbc46,
which rebuilt release 1.2's layouts byte for byte (Release 1.6 sign-off
runs, section Cell counts). The top's synthesized and placed counts are
those of the 1.0 top, whose routed layout the ECOs edit. Release 1.1's ECO
added 117 cells to it (92 of them spare cells), and release 1.2's
metal-only ECO added none. Synthesized alone, release 1.2's RTL gives the
top 10,786 cells, which the ECO uses only to find its netlist edits. The
top's count holds ten tie cells from the RTL freeze, which tied u_slice0's
scan inputs low.

The parts of releases 1.3 to 1.6 come from the same RTL, with the patches
of their releases, and count as
follows for the whole design (the same section gives each level):

=====================================  ===========  =========  =======  ==========
Part                                   Synthesized  After      Routed   Hold cells
                                                    placement
=====================================  ===========  =========  =======  ==========
1.2 GHz grade (release 1.3)            71,841       94,984     101,905  3,821
low-power part (release 1.4)           72,531       95,112     101,568  3,309
compact part (release 1.5)             72,531       94,267     104,138  3,108
memory derivative (release 1.6)        71,839       93,685     101,434  3,757
=====================================  ===========  =========  =======  ==========

Synthesized, release 1.2 is 35% under the plan of 111,000 cells, and routed
it is 10% under (99,867 cells). The parts lie 6% to 9% under the plan when
routed. Both partitions are mostly registers (the slice holds 5,291 flops of
its 12,876 cells and the copy builder 5,516 of its 9,640), and their wide
logic is AND and AND-NOT of 256-bit words, selects and a find-first-set,
which maps into few complex gates. Placement adds about 22,300 cells, most
of them buffers on the port bits and repair buffers (a slice takes 1,336
input and 1,667 output port buffers and 1,383 repair buffers).

Hold cells are 3.7% of release 1.2's routed cells. Every level is closed
against a minimum input delay of 0, and the 3,715 hold cells fall into
these classes of the hold-cell count (``make metal-hold-cells``): 1,216 on
the slices' output ports, 921 on SRAM inputs, 832 behind input ports (750
of them at the top's own ports), 537 on scan inputs and 209 on other paths.
The top's 801 are 5.2% of its routed cells, over the 5% target, and that
item is open (README, section Status). The other parts' tops keep 4.3% to
6.1%.

The trial of commit 2b357d3 (run signoff-1, round 4), before the hold-cell
closure, counted 119,871 routed cells with 22,961 hold cells:

==========================  ===========  =======  ==========
Level                       Synthesized  Routed   Hold cells
==========================  ===========  =======  ==========
bfe_top, own logic          10,756       18,421   3,951
bfe_slice, each             12,876       21,236   3,685
bfe_copy                    9,640        16,506   4,270
whole design, four slices   71,900       119,871  22,961
==========================  ===========  =======  ==========

A fifth of those routed cells were hold cells, 51% of them behind port
inputs and 19% on scan paths into SI pins. Keeping each clock gate's flops
together in the scan chains had already taken the hold cells from 31,875 to
22,961, and a trial on the slice with a minimum input delay of 13 ps and a
minimum output delay of -10 ps on its bus ports removed only 114 of its
4,988 hold cells, so we kept the zero budgets. The runs note Sign-off 2
gives the hold-cell closure that led to the released counts.

The slice queue depth is the sizing parameter, and may be 4, 5 or 6. One
entry costs about 660 cells a slice in synthesis, so the whole range moves
the total by only 5,300 cells. We chose QUEUE_DEPTH = 6, the largest depth
and the one nearest 111,000 cells.

SLVT cells are limited to 32% of all cells. RVT is the first flavor, for the
registers and clock buffers, with LVT and SLVT for paths that need them.

Floorplan
---------

Partition outlines
~~~~~~~~~~~~~~~~~~

Both partitions are 537 rows (144.990 um) high, which the pins set (see Pins
and slots). Rows stop one row short of the north and south edges, so the core
is 144.45 um high. The core width is the area of the floorplan (synthesized
cells with scan flops swapped in, port buffers, taps and macros) over 56% of
that height, rounded up to a multiple of 0.432 um. A pin band of 2.16 um on
the west and east edges gives the die width.

======================  ======================================  ====================
Item                    bfe_slice                               bfe_copy
======================  ======================================  ====================
macros (LEF size)       2 x 16.72 x 84.00 and 16.72 x 42.00 um  8.36 x 42.00 um
macro area              2 x 1,404.48 + 702.24 = 3,511.2 um2     351.1 um2
cells, buffers, taps    2,658.8 um2                             2,467.0 um2
core at 56%             76.464 x 144.45 um (11,045.2 um2)       34.992 x 144.45 um
                                                                (5,054.6 um2)
starting utilization    55.9%                                   55.8%
outline                 80.784 x 144.990 um                     39.312 x 144.990 um
======================  ======================================  ====================

The areas and utilizations are those of the run checks-targets (Checks 3,
section Starting utilization and outline) at commit 28f31cb, and the outlines
those of the layouts of the run layout-results at commit fa992e6. The copy
builder is 39.3 um wide against the plan's 46 um, because its netlist holds
9,640 cells against the estimate of 18,000. The outlines are fixed at RTL
freeze from the synthesized netlist, by the same sum.

In release 1.2's slice the three RAMs sit side by side along the north edge, in
orientation N or FN only. The mask halves are mirrored so that their pins (on
one side edge, M4) face the loop logic between them. The 61 um band south of
the mask RAMs holds the queue and most station registers. The memory
derivative's floorplan is given in Quintet-BFE release 1.6, section Slice
floorplan.

Top outline
~~~~~~~~~~~

=============================================  ==================  =========
Region, west to east                           x, um               Width, um
=============================================  ==================  =========
front end, AHB slave in its north-west corner  0 to 25.056         25.056
u_slice0                                       25.056 to 105.840   80.784
u_slice1, after a channel                      114.048 to 194.832  80.784
u_slice2, after a channel                      203.040 to 283.824  80.784
u_slice3, after a channel                      292.032 to 372.816  80.784
u_copy, after a channel                        381.024 to 420.336  39.312
east margin                                    420.336 to 424.656  4.320
=============================================  ==================  =========

The four channels are 8.208 um wide, within the specification's limit of
10 um. The partitions span y = 3.84 to 148.83 um. Above them a 6.15 um north
strip carries the clock trunk, stage A of the reset tree, scan_en and the scan
hops between partitions. Long east-west routes of the top run only there,
because M7 is vertical and the partitions own M1 to M6 below it. The outline is
424.656 x 154.980 um, 2.74:1 with the long side east to west (run
layout-results at commit fa992e6).

================  =============================================================
Top edge          Ports
================  =============================================================
west              hdr_valid, hdr_ready, hdr_data, hdr_handle (546 pins, M4 and
                  M6)
east              copy_valid, copy_ready, copy_desc (362 pins, M4 and M6)
north, west half  AHB-Lite (93 pins, grouped above the front end), fabric_clk,
                  fabric_rst_n
north             core_clk at the middle of the edge, core_rst_n, scan_en,
                  scan_in[8:0], scan_out[8:0]
================  =============================================================

Layers and power
----------------

Partitions route M1 to M6 and have their supply pins on M6. The top routes
M1 to M7. M8 and M9 carry power only.

- A partition grid has M1 and M2 rails and M5 vertical and M6 horizontal
  straps. The M6 straps stop short of the west and east pin bands.
- The top adds M7 straps over the partitions' M6 straps, and a mesh of M8
  and M9.
- For IR the chip's bumps are taken as VDD and VSS landings on M9, each rail
  on a 40 um grid. VDD landings are at x = 20 + 40i and y = 20 + 40j um, VSS
  landings 20 um further east. A landing is modeled as the M9 strap points
  of its rail inside a 12 um square. Each square must therefore hold M9
  straps of its rail.
- The memory derivative's top puts both rails in the same columns, VDD at
  y = 20 + 40j and VSS at y = 40 + 40j um (Quintet-BFE release 1.6, section
  Top).

The static drop is at most 2% of the supply on each rail. Drops of the levels
add. The top takes 1.2% (from the bumps to the partition pins and the top's
cells) and each partition 0.8% (from its M6 pins to its cells). For IR the
macros draw 2.5 mW a 256x128, 1.5 mW a 256x64 and 1 mW a 256x32, which is
6.5 mW a slice and 27 mW in all (the memory derivative's table takes the
halves' 5.0 mW). Logic power comes from the workload run.

Clock trees and scan
--------------------

Each partition builds a tree from its north clock pin. SRAM clock pins
hang on the register tree, not on a separate macro tree. The top's tree runs
from core_clk along the north strip and drives the front end and the
partitions' clock pins, balanced to the insertion delays in the partitions'
timing views. u_copy's egress registers are balanced with the top's own port
registers, because the copy port budgets count from the top's clock. fabric_clk
has a small tree in the front end region.

Registers with an enable and 32 bits or more are clock gated through
bfe_clock_gate, whose ICGx1_ASAP7_75t_R takes scan_en on SE. These are the
header skid buffer, the queue entries, the lane FIFO entries, the egress skid
buffer and the configuration and staging registers.

========  ===  =====  ==================================
Port      Dir  Width  Description
========  ===  =====  ==================================
scan_en   in   1      shift enable, low in function mode
scan_in   in   9      chains 0 to 8
scan_out  out  9      chains 0 to 8
========  ===  =====  ==================================

Chains 0 to 7 run through the top's core flops, then u_slice0 to u_slice3,
then u_copy. Each partition ends its chains in a lockup latch (DLLx1) at its
scan output, which gives half a shift cycle of hold margin between
partitions. Chain 8 holds the fabric-domain flops. The reset synchronizers
stay off the chains, and no chain ends on the first stage of a synchronizer.
In release 1.2's layouts chains 0 to 7 hold 30,514 core scan flops, 3,812
to 3,817 a chain, and chain 8 holds 85 (scan shift check of the release 1.6
run, Release 1.6 sign-off runs, section Scan chains). ASAP7's
scan flop has only an inverted output, and data inverts at each stage of a
chain.

The RTL ties every partition's scan_in and every scan_out low, and the
layout stitches the chains. An AND gate with scan_en stands at the end of
every chain, before each scan_out pin, and before u_slice0's scan_in pins,
where the top's own flops hand over. With scan_en low every scan output and
every partition's scan input is therefore 0, as in the RTL, and the
functional mode has no path through the chains.

Verification
------------

A Python reference model (model/) takes the configuration, the tables and the
headers, and gives the descriptor sequence of each packet. The top-level
testbench is self-checking and written from this specification and
Quintet-BFE interface, independently of the RTL. It compares each packet's
sequence with the model, checks order within a packet and within a slice,
and checks the port rules. The partitions are tested where they stand, by the
top's testbench.

====================  =========================================================
Run                   Covers
====================  =========================================================
+test=parse           Label stack depths 0 to 5, BSL 64, 128 and 256, drop
                      reasons 1 to 4, label-block lookup and commits, refused
                      commits, register access rules.
+test=version         The version check, one part for each case CR-1 to CR-17
                      of Design review, each ending with a CASE line in the
                      log: every nonzero version at every stack depth with
                      each BSL, version bits beside the BIER label's own,
                      every nibble, the version with every set of other
                      causes, bad and good headers back to back and stalled
                      by copy_ready, table writes and commits between them,
                      66,000 BAD_VERSION drops with HEADERS and DROPS read
                      during them, and core resets with a bad header in
                      flight. +max_errors=N sets how many errors end the run
                      (10 by default).
+test=order           The order of the drop reasons, one part for each case
                      CR-23 to CR-32 of Design review, each ending with a CASE
                      line: BAD_VERSION with BSL_MISMATCH, with TTL_EXPIRED
                      and with both at every stack depth with each BSL,
                      unknown labels and headers without an S bit that carry
                      a nonzero version, the edges of the version field, bad
                      and good headers back to back and stalled by
                      copy_ready, table commands and commits of the block's
                      BSL code between them, HEADERS and DROPS during a flood
                      of such drops, and core resets with one in flight. It
                      fails on the RTL of release 1.1. +max_errors=N as for
                      +test=version.
+test=vectors         Stimulus and expected descriptors written by the
                      reference model into tests/cases, with directed tables
                      for invalid neighbor entries, masks with bits outside B,
                      empty bitstrings and NO_LABEL on the last copy, and
                      headers with a nonzero version alone and with the other
                      causes.
+test=tables          Table writes of all three targets during multi-copy
                      traffic, including label writes under full copy rate with
                      each write's effect checked, and a table change through a
                      spare partition with its INFLIGHT count drained while
                      copy_ready is held low.
+test=core_reset      Core reset alone in mid-traffic and mid-broadcast, with
                      tables rewritten, an AHB access pending at the reset,
                      short reset pulses, and a header and an AHB access in the
                      first cycle after the reset ends.
+test=fabric_reset    Fabric reset alone during AHB writes and reads while
                      traffic runs, short pulses, and an AHB access in the
                      first cycle after it ends.
+test=backpressure    copy_ready low for long and random stretches, held
                      descriptors, credit stalls and their release.
+test=latency         Four isolated headers, one for each slice by the rotating
                      pointer, and a multi-copy packet on an idle design.
+test=workload        Sustained traffic on all four slices, with the header and
                      copy rates measured over one window. Its activity gives
                      power.
+test=random +seed=1  Random configurations, tables, headers, table writes and
                      copy_ready.
+test=random +seed=2  The same with another seed.
====================  =========================================================

The runs print these figures, which the goals of the sign-off limits hold:

========================  ========  ============  =============================
Figure                    Run       Goal          Meaning
========================  ========  ============  =============================
copies_per_kcycle         workload  at least 800  copies out per 1,000 cycles
                                                  over the window
headers_per_kcycle        workload  at least 500  headers accepted per 1,000
                                                  cycles over the window
first_copy_cycles         latency   at most 20    largest header-to-first-copy
                                                  count over the four slices
first_copy_spread_cycles  latency   0             largest minus smallest of
                                                  those counts
loop_cycles               latency   at most 5     cycles between successive
                                                  copies of one packet, design
                                                  otherwise idle and copy_ready
                                                  high
========================  ========  ============  =============================

Mutants run from the first landing whose testbench passes, and coverage from
RTL freeze. Beyond the sign-off command, project scripts run a shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the levels at both corners,
and the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers). The last netlist of the CI flow is
proved equal to the RTL.

RTL freeze
----------

The RTL is frozen at the state of commit 8ee0105, whose change tied
u_slice0's scan inputs low, as the sign-off equivalence called for. The last
functional change came before it, at commit dbc501f.
A later RTL change needs a reason from a report, a review or a failing test,
and the run record that gives it.

Release 1.1 changes the front end after freeze, for the change request that
adds the version check (section Front end). As for any change after a
hand-off, rtl/ and the testbench stay as released in 1.0, so that the flow
still rebuilds the 1.0 top, and the change is the first patch in eco/
(bad_version.patch) that make applies to a copy of them. Later releases add
their patches after it in the same way: reason_order.patch (1.2),
macro_clock_gates.patch (1.4) and mask_ram_256.patch (1.6). The routed 1.0 top then takes the change by
ECO (Quintet-BFE release 1.1). The partitions' modules are unchanged, and the
only change to bfe_pkg is the code of the new drop reason, which the
partitions carry as data. The cases reviewed for the change are in Design
review.

The outlines were fixed from the frozen netlist as Partition outlines
describes, and the top outline from them:

==========  ======================  =========  ===========
Level       Outline, um             Die, um2   Starting
                                               utilization
==========  ======================  =========  ===========
bfe_slice   80.784 x 144.990        11,712.9   55.9%
bfe_copy    39.312 x 144.990        5,699.8    55.8%
bfe_top     424.656 x 154.980       65,813.2   -
==========  ======================  =========  ===========

Memory derivative (m256 part)
-----------------------------

The m256 part is the low-power part of Quintet-BFE release 1.4 with the
forwarding-mask table of each slice in one fakeram7_256x256 in place of the
two fakeram_256x128 halves. Its RTL is release 1.2's with both release
patches, the RAM clock gates and the mask table change applied after them
(``make GRADE=m256``). The front end, the copy builder and the rest of the
slice are the low-power part's, and the part reuses that part's copy builder
layout.

What is seen at the ports does not change:

- Table rows are written over AHB-Lite as Quintet-BFE interface, section
  Table rows, describes.
- A loop iteration takes 4 cycles.
- The first copy of a packet leaves 16 cycles after its header is accepted,
  on every slice, so the spread is 0.
- Headers and copies move at the rates of section Latency and throughput.

The bench runs of the part's slice and top configurations measured 16
cycles with a spread of 0, 4 cycles an iteration, and 1,000 copies and 665
headers per 1,000 cycles.

Mask table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per slice
     - Address
     - Row
   * - forwarding mask
     - fakeram7_256x256 (u_mask.u_macro)
     - 1
     - {table, neighbor}
     - mask bit positions 1 to 256

The macro is 33.25 x 84.00 um and has its 523 signal pins on one 84 um edge,
on M4. These are 256 read and 256 write data pins, 8 address pins, we_in,
ce_in and clk, with the read pins in the lowest 37 um. Its typical view
gives 218 ps from clk to rd_out and 50 ps of setup, as the halves' views did,
so L1 and L2 keep the timing of section Loop.

In L1 the loop drives the one table address {table, n}, and L2 takes the
256-bit row as M. A TARGET_MASK word is written as one whole row in a single
cycle, with no read in it, the next cycle in which the loop does not read the
table. A write therefore still waits at most one cycle and never stalls the
loop.

The table has one clock gate, u_mask.u_clock_gate, beside the macro in
bfe_mask_ram. Its enable is mask_busy || mask_pending. It opens for every L1
cycle of a lookup, because ce_in waits on the neighbor row's valid bit, and
for a waiting write. The wrapper's assertion ce_in_clock_open fails when
ce_in is high in a cycle whose clock edge the gate holds back. ``make
GRADE=m256 macro-gates`` runs the bench's tables and workload runs with it,
and three planted faults must fail there:

- macro-gates-bad opens the neighbor RAM's gate for reads alone.
- macro-gates-mask-bad opens the table's gate for lookups alone
  (mask_busy), so that every table write meets a shut gate. The assertion
  fails in u_mask, and the bench sees none of the written rows on
  copy_desc.
- macro-gates-label-bad opens the copy builder's label RAM gate for table
  writes alone, so that every lookup meets a shut gate.

``make GRADE=m256 gate-activity`` counts each of the part's 9 gates' open
and access cycles in the workload run, and fails where a gate opens in over
5% more cycles than its RAM is accessed. gate-activity-bad holds the
neighbor RAM gates open and must fail.

Limits
~~~~~~

The part is held to the specification's locked limits for its slice and
top. They are release 1.0's without the outlines, with the macro power of
the new table.

.. list-table::
   :header-rows: 1

   * - Limit
     - bfe_slice
     - bfe_top
   * - Cells of the size check (synthesized at most 1.5 times), twice the
       plan of section Levels and instances
     - 40,000
     - 26,000
   * - Static IR drop on each rail
     - 0.8%
     - 1.2%
   * - Routing
     - M1 to M6, supply on M6
     - M1 to M7, supply on M9
   * - Clocks in function mode
     - core_clk 0.889 ns
     - core_clk 0.889 ns, fabric_clk 1.667 ns
   * - Clocks in shift mode
     - core_clk 10 ns
     - core_clk and fabric_clk 10 ns
   * - Uncertainty, setup and hold
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - Longest set_max_delay
     - none
     - 0.889 ns
   * - Macro power for IR, at full rate
     - fakeram7_256x256 5.0 mW, fakeram_256x64 1.5 mW
     - none
   * - Bench goals
     - none
     - copies at least 800 and headers at least 500 per 1,000 cycles, first
       copy at most 20 cycles, spread 0, loop at most 5 cycles

The table reads the 256 mask bits of both halves in one access, so its
power at full rate is taken as theirs, 2 x 2.5 mW. A slice thus still draws
6.5 mW of macro power for IR, and the share of the drop between the levels
is that of section Layers and power. The top's limits also hold its edge
budgets in function mode (hdr 400 ps, copy 355 ps, AHB-Lite 833 ps) and the
scan ports' 4 ns in shift mode. The slice keeps release 1.2's port budgets
(Partition port budgets, section Port groups).

Goals of the part
~~~~~~~~~~~~~~~~~

The part keeps release 1.4's outlines, and its sign-off configurations add
these goals of its own:

==============================  ======================================
Goal                            Bound
==============================  ======================================
bfe_slice die area              at most 11,713 um2 (80.784 x 144.990 um)
bfe_top die area                at most 65,814 um2 (424.656 x 154.980 um)
power_mw, whole design          at most 62 mW at TT on the bench workload
==============================  ======================================

Open
----

- Loop and RAM timing rests on typical-only SRAM views, and those figures are
  estimates.
- Power and IR figures rest on the macro power that the sign-off
  configuration states for the SRAMs, since their views hold none.

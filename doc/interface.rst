Quintet-BFE interface
=====================

Quintet-BFE takes one 512-bit header window at a time on its west edge, finds
the BIER bitstring behind the MPLS label stack, and sends one copy descriptor
for every neighbor that the bitstring reaches on its east edge. Software sets
it up over a 32-bit AHB-Lite slave on the north edge. This note gives what is
seen at the ports and in the registers, and is the reference for the
testbench and the reference model.

Bit 0 is the least significant bit of every field. A field written as
``name[a:b]`` sits at those bits of its bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - Core clock, 1.125 GHz (889 ps). Header, dispatch and copy logic.
   * - fabric_clk
     - in
     - Fabric clock, 600 MHz (1.667 ns), asynchronous to core_clk. AHB-Lite.
   * - core_rst_n
     - in
     - Core-domain reset, active low, asynchronous assertion.
   * - fabric_rst_n
     - in
     - Fabric-domain reset, active low, asynchronous assertion.

Each reset is synchronized to its own clock. The internal reset of a domain
stays asserted for at least 16 cycles of that domain's clock after the pin is
released, however short the pulse on the pin was. At the ports, a domain is
in reset from the fall of its pin until its internal reset ends. In silicon
the ports follow the fall within one core period, so a transfer can still take
place at an edge that comes sooner after it. The same holds for the first
edge after a pin's fall in section Resets of one domain alone. Both pins may
be asserted and released in any order.

Header ingress
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - hdr_valid
     - in
     - A header window is offered.
   * - hdr_ready
     - out
     - From a register, held low while the core domain is in reset. The
       window is accepted on a rising core_clk edge with hdr_valid and
       hdr_ready both high.
   * - hdr_data[511:0]
     - in
     - Header window. hdr_data[511:504] is the first byte on the wire.
   * - hdr_handle[31:0]
     - in
     - Packet handle, returned unchanged in every descriptor of the packet.

hdr_ready is low while the core domain is in reset, and while the front end
has no room. hdr_valid may be held high for any time. It may also fall, and
hdr_data and hdr_handle may change, before the window is accepted. A header
can be accepted in every cycle as long as a slice can take it.

Window format
~~~~~~~~~~~~~

The window starts with the MPLS label stack. Entry i (0 to 5) is
``hdr_data[511-32*i -: 32]`` and holds label[31:12], traffic class[11:9],
the bottom-of-stack bit S[8] and TTL[7:0]. The BIER label is the first of
entries 0 to 5 whose S bit is set. The entries above it are popped and
ignored. The BIER header follows the BIER label entry directly, as RFC 8296
gives it:

.. list-table::
   :header-rows: 1

   * - Word after the BIER label
     - Contents
   * - 1
     - nibble[31:28], version[27:24], BSL[23:20], entropy[19:0]
   * - 2
     - OAM, reserved, DSCP, protocol, BFIR-id (not used)
   * - 3 to 10
     - bitstring field, 256 bits, first bit on the wire most significant

The BIER label entry with its 320 following bits always fits in the window,
because the last entry searched ends 192 bits into it. The version field is
checked, and a header whose version is not 0 is dropped (see Drops). The
nibble is not checked. The BSL field codes 1, 2 and 3 stand for 64, 128 and
256 bits. The bitstring is the first BSL bits of the bitstring field,
right-aligned. Bit 0 of the aligned bitstring is BIER bit position 1, and bit
255 is position 256. Bits of the field beyond the BSL are ignored.

Label blocks
~~~~~~~~~~~~

The BIER label is looked up in eight label blocks. Block b matches when it is
valid and ``base_label <= label < base_label + count``. The set identifier is
``label - base_label`` and the table partition is ``base_table + set
identifier``. A block whose range passes 0xFFFFF holds only the labels
from base_label to 0xFFFFF and never wraps to label 0. Commits that would let two valid blocks match one label, or a
table partition above 7, are refused (see the register map), so at most one
block matches.

Drops
~~~~~

A header becomes a front-end drop when any cause of codes 1 to 4 or 6
applies. Its reason is the first cause that applies in the order of the
table:

.. list-table::
   :header-rows: 1

   * - Order
     - Code
     - Name
     - Cause
   * - 1
     - 1
     - NO_BOS
     - No S bit in entries 0 to 5.
   * - 2
     - 2
     - UNKNOWN_LABEL
     - The BIER label matches no valid label block.
   * - 3
     - 6
     - BAD_VERSION
     - The version field of the BIER header is not 0.
   * - 4
     - 3
     - BSL_MISMATCH
     - The header's 4-bit BSL field differs from the matching block's BSL code.
   * - 5
     - 4
     - TTL_EXPIRED
     - The BIER label entry's TTL is 0 or 1.
   * - 
     - 5
     - NO_LABEL
     - Set by the copy builder: a copy whose label-table entry is not valid.

Codes 1 to 4 and 6 give one drop descriptor for the header. Code 5 replaces
one copy descriptor by a drop descriptor (see copy egress).

A header whose version is not 0 is therefore always dropped, and its reason
is BAD_VERSION unless NO_BOS or UNKNOWN_LABEL applies. The BSL field belongs
to the BIER header, whose layout the version defines, so with an unknown
version it is not compared. Without an S bit there is no BIER header, so the
bits behind the entries give NO_BOS whatever they hold.

Code 6 is new in release 1.1. Release 1.0 does not read the version field
and forwards such a header. Release 1.1 ranks BAD_VERSION last, after
BSL_MISMATCH and TTL_EXPIRED. Release 1.2 ranks it as above, and so do the
parts of releases 1.3 to 1.6, which are built from its RTL. The codes and
the set of dropped headers are the same from release 1.1 on.

Copy egress
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - copy_valid
     - out
     - From a register, held low while the core domain is in reset. A
       descriptor is on copy_desc.
   * - copy_ready
     - in
     - The receiver takes the descriptor on a rising core_clk edge with
       copy_valid and copy_ready both high.
   * - copy_desc[359:0]
     - out
     - Registered copy descriptor.

copy_valid is low while the core domain is in reset. Once raised, copy_valid
and copy_desc hold until the descriptor is taken or the core domain enters
reset. copy_ready may be low for any number of cycles. One descriptor can
leave in every cycle.

copy_desc is not cleared. Outside reset it changes only at an edge after
which copy_valid is high. Its register has no reset, so copy_desc is unknown
after power-up until the first descriptor, and it may change while the core
domain is in reset. The receiver must ignore copy_desc while copy_valid is
low.

Descriptor format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Copy (kind 1)
     - End (kind 2)
     - Drop (kind 3)
   * - [1:0]
     - kind
     - 1
     - 2
     - 3
   * - [2]
     - last
     - last descriptor of the packet
     - always 1
     - 1 for a front-end drop; the copy's last flag for NO_LABEL
   * - [5:3]
     - reason
     - 0
     - 0
     - drop reason code
   * - [13:6]
     - egress port
     - from the label table
     - 0
     - 0
   * - [33:14]
     - label
     - neighbor's BIER label, from the label table
     - 0
     - 0
   * - [41:34]
     - TTL
     - BIER label TTL minus 1
     - TTL minus 1
     - front-end drop: the BIER label entry's TTL (0 for NO_BOS);
       NO_LABEL: TTL minus 1
   * - [43:42]
     - BSL
     - block's BSL code
     - block's BSL code
     - block's BSL code for NO_LABEL, else 0
   * - [48:44]
     - neighbor
     - neighbor index
     - 0
     - neighbor index for NO_LABEL, else 0
   * - [51:49]
     - table
     - table partition
     - table partition
     - table partition for NO_LABEL, else 0
   * - [71:52]
     - entropy
     - from the BIER header
     - from the BIER header
     - from the BIER header (0 for NO_BOS)
   * - [103:72]
     - handle
     - hdr_handle
     - hdr_handle
     - hdr_handle
   * - [359:104]
     - bitstring
     - copy bits: the packet's remaining bitstring AND the neighbor's mask
     - 0
     - copy bits for NO_LABEL, else 0

Every accepted header gives either one front-end drop (last = 1), or a
sequence of copies and NO_LABEL drops in which exactly the final descriptor
has last = 1. When the final loop iteration of a packet sends no copy, or the
bitstring is zero, the sequence ends with an end descriptor. A drop for
NO_LABEL keeps the last flag of the copy that it replaces.

Copy order and rules
~~~~~~~~~~~~~~~~~~~~

The slice handles a packet in iterations. Each iteration takes the lowest set
bit of the remaining bitstring B (bit position p + 1 for bit p), reads the
neighbor-index entry of ``{table, p[7:3]}`` byte ``p[2:0]``, and then:

- On a valid entry with neighbor n, the mask M is the 256-bit row
  ``{table, n}`` of the mask table. The copy bits are ``B & M``, and B
  becomes ``B & ~(M | bit p)``. A copy to neighbor n is sent when the copy
  bits are not zero.
- On an entry that is not valid, no copy is sent, and only bit p is cleared.

The packet ends when B is zero. The descriptors of one packet leave in
iteration order. Descriptors of packets handled by one slice leave in the
order in which the packets were accepted. Descriptors of packets on different
slices interleave in any order. The slice that takes a packet is chosen by
load, so the order between two packets is free unless both went to one slice.

The TTL of every copy and end descriptor is the header's BIER TTL minus 1.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ahb_hsel
     - in
     - Slave select.
   * - ahb_haddr[11:0]
     - in
     - Byte address.
   * - ahb_htrans[1:0]
     - in
     - NONSEQ and SEQ start a transfer. IDLE and BUSY are answered OKAY with
       no wait state.
   * - ahb_hwrite
     - in
     - Write when high.
   * - ahb_hsize[2:0]
     - in
     - Only 2 (32 bits) is supported. Another size gets an ERROR response and
       has no effect.
   * - ahb_hburst[2:0], ahb_hprot[3:0]
     - in
     - Not used. Bursts are served as single transfers.
   * - ahb_hwdata[31:0]
     - in
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - Bus ready; an address phase is taken when it is high.
   * - ahb_hreadyout
     - out
     - From a register, held low while the fabric domain is in reset. Low
       inserts wait states.
   * - ahb_hrdata[31:0]
     - out
     - Registered read data, valid in the last cycle of the data phase.
   * - ahb_hresp
     - out
     - Registered. 0 OKAY, 1 ERROR (two-cycle response).

Addresses must be word aligned, and ahb_haddr[1:0] is ignored. ID, STATUS and
unmapped addresses are answered on the fabric side with no wait state.
ahb_hreadyout is low while the fabric domain is in reset, so no transfer
completes and no address phase is taken then. An address phase that meets
ahb_hready high from another slave in that time is not taken either, and its
data phase later ends with OKAY and no effect. A fabric that can do this must
give this slave ahb_hready low until ahb_hreadyout rises after a fabric reset.

Wait states of core registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access to a core register crosses to the core clock and back through a
four-phase handshake (Quintet-BFE specification, section Core-in-reset flag
and the AHB handshake):

- The fabric side raises the request one fabric cycle after the address phase
  of a read, and two after that of a write, which first takes ahb_hwdata.
- The request passes two core flops. The core then performs the access and
  raises the acknowledge.
- The acknowledge passes two fabric flops, and ahb_hreadyout rises at the
  next edge.

The wait states are therefore 2 plus the fabric cycles from the address phase
to the first fabric edge after the acknowledge rises. A read is acknowledged
more than four core cycles after its request rises, and a write more than
three, though the request of a write comes one fabric cycle later. Either way
the acknowledge rises more than three fabric cycles (5.0 ns) after the
address phase, so the first fabric edge after it is the fourth at the
earliest. Every core-register access therefore takes at least 6 wait states.
At 833 ps (1.2 GHz grade) the least is 5.

At the specified clock periods the count depends, within the bounds below, on
the phase of the two clocks. The core cycles run from the first core edge
that samples the request to the edge that raises the acknowledge.

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycles
     - Wait states, alone
     - Wait states, right after another core access
   * - Read
     - 4
     - 6
     - 8
   * - Read while a counter carry is on its way
     - 5 to 7
     - 6 to 8
     - 8 to 10
   * - Write of a staging register (or a write that has no effect, such as
       TBL_CMD with target 3 or a write to a read-only register)
     - 3
     - 6 or 7
     - 7 or 8
   * - TBL_CMD, target 0 to 2
     - 5
     - 7 or 8
     - 8 or 9
   * - LB_COMMIT
     - 13
     - 11 or 12
     - 12 or 13

An access counts as alone when the acknowledge of the previous core access
has already been seen low. An access right after an ERROR response counts as
alone, except that a read right after a refused commit takes one wait state
more. When its address phase comes at the edge that ends the previous core
access, the fabric side must first see that acknowledge fall, which delays
the request by two cycles for a read and one for a write.
A refused commit adds one wait state, the first cycle of its two-cycle ERROR
response. The figures take each synchronizer flop to capture a level at the
first edge after it changes, as in simulation. A flop that resolves late can
add one cycle to a crossing.

The testbench fails an OKAY answer from a core register that comes after
fewer than 6 wait states. In the testbench runs +test=parse, +test=tables,
+test=core_reset and +test=random +seed=1, on the RTL and testbench of commit
3933f8b, OKAY answers from core registers took 6 to 13 wait states (13 only
for LB_COMMIT), and refused commits took 12 to 14.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x51BF0001.
   * - 0x004
     - STATUS
     - RO
     - [0] core registers unavailable: the core domain is in reset, or its
       side of the handshake has not yet seen the request low since its
       reset ended. [0] is 1 from one core and three fabric cycles after
       core_rst_n falls. [31:1] read 0.
   * - 0x010
     - LB_STAGE_BASE
     - RW
     - [19:0] base label of the staged label block.
   * - 0x014
     - LB_STAGE_CFG
     - RW
     - [3:0] count (1 to 8), [5:4] BSL code, [15:8] sub-domain,
       [18:16] base table, [31] valid.
   * - 0x018
     - LB_COMMIT
     - WO
     - [2:0] block index. Copies the staged block into that block.
   * - 0x040 + 8 b
     - LB_BASE_b
     - RO
     - Base label of block b (0 to 7), as LB_STAGE_BASE. The other bits read
       0.
   * - 0x044 + 8 b
     - LB_CFG_b
     - RO
     - Configuration of block b, as LB_STAGE_CFG. The other bits read 0.
   * - 0x080 + 4 w
     - TBL_DATA_w
     - RW
     - Table staging row, bits [32w+31:32w], w = 0 to 7.
   * - 0x0A0
     - TBL_CMD
     - WO
     - [7:0] row, [9:8] target: 0 neighbor index, 1 mask, 2 label.
       Writes the staging row into that row of every slice, or of the
       copy builder. Target 3 writes nothing.
   * - 0x0C0 + 4 t
     - INFLIGHT_t
     - RO
     - [7:0] packets in flight in table partition t (0 to 7).
   * - 0x100
     - HEADERS
     - RO
     - Headers accepted, modulo 2^32.
   * - 0x104
     - DROPS
     - RO
     - Front-end drops (reasons 1 to 4 and 6), modulo 2^32.

A core reset clears the staging registers (LB_STAGE_BASE, LB_STAGE_CFG and
TBL_DATA_w) to 0. After a core reset they read as 0 until they are written
again, even when a write to one of them met the reset, whatever its response.
Write-only registers read as 0. Writes to read-only registers are ignored,
with an OKAY response. Unmapped addresses read as 0 and ignore writes, with an
OKAY response. Read-write registers return what was written.

A commit with valid = 1 gets an ERROR response and changes nothing when the
count is 0 or above 8, when base table plus count is above 8, when the BSL
code is 0, or when its label range overlaps the range of another valid block.
The block being replaced is not counted as another. A commit with valid = 0
always succeeds and disables the block.

Table rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Row address
     - Staging bits used
     - Row contents
   * - 0 neighbor index
     - {table[2:0], position[7:3]}
     - [63:0]
     - eight entries; entry e at [8e+7:8e] is {valid, reserved[1:0],
       neighbor[4:0]} for bit p with p[2:0] = e
   * - 1 mask
     - {table[2:0], neighbor[4:0]}
     - [255:0]
     - forwarding bit mask, bit 0 = bit position 1
   * - 2 label
     - {table[2:0], neighbor[4:0]}
     - [31:0]
     - {valid[31], reserved[30:28], egress port[27:20], label[19:0]}

Tables are write-only over AHB. A TBL_CMD write with target 0 to 2 completes
when the front end has accepted the command. The row is then written into
every slice, or into the copy builder, within 30 core cycles. Table commands
leave the front end at most one every 8 core cycles.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - scan_en
     - in
     - Scan enable. Low in functional operation. It acts only at the rising
       edges of core_clk and fabric_clk, through the clock gates' latches and
       the scan flops, so a pulse that is low at every rising edge of both
       clocks changes no register.
   * - scan_in[8:0]
     - in
     - Scan chain inputs. Chains 0 to 7 are core-domain chains, chain 8 is
       the fabric-domain chain.
   * - scan_out[8:0]
     - out
     - Scan chain outputs.

Scan shift runs at up to 100 MHz on both clocks. The chains are inserted in
the layout, so the RTL drives scan_out low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and a packet reading that row
     - Each RAM read sees the whole old row or the whole new row. Both mask
       halves are written in the same cycle (the memory derivative writes
       its one mask row in one cycle). A packet whose iterations
       straddle a write can see the old row in one iteration and the new row
       in a later one. Software changes a table in use by writing a spare
       table partition, committing the label block to it, and waiting for the
       old partition's INFLIGHT count to reach 0.
   * - Label-table write and copies waiting for their label
     - The write takes the label RAM in the cycle after it arrives at the copy
       builder. Copies read before it see the old row, and later ones the new
       row. Up to four copies that read the label table before the write can
       leave after it, while the egress is stalled.
   * - Label-block commit and headers
     - The commit takes effect between two headers. A header sees the whole
       old block or the whole new block.
   * - INFLIGHT count and a packet's last descriptor
     - The count of a table partition goes up when a packet of that partition
       is dispatched, and down only after the packet's last descriptor has
       read the label table. A count of 0 read over AHB means that no
       descriptor of the partition will read any table again, even while
       copy_ready is low.
   * - Two AHB accesses
     - They take effect in bus order.
   * - Drops inside a packet
     - A NO_LABEL drop takes the place of its copy in the sequence.

INFLIGHT counts every packet with a table partition, that is, every accepted
header that is not a front-end drop.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - At the first core edge after core_rst_n falls, the registers of the
       core's access sequence enter reset, so the core performs and
       acknowledges no AHB access from then on. Every other core-domain
       register, in the top and in the partitions, enters reset through the
       reset tree a few edges later, and all leave reset in the same cycle.
       Packets in flight are lost. Label blocks become invalid, and the staging
       registers, the counters and the INFLIGHT counts become 0. The table RAM
       contents are undefined, because a broadcast may have reached only some
       partitions: software rewrites every table. An AHB access to a core
       register while the core domain is in reset, or one that the core domain
       has not performed when core_rst_n falls, gets an ERROR response and has
       no effect after the reset. One that it performed before can still end
       with OKAY within one core and three fabric cycles of the pin's fall, and
       the reset then clears its effect. A write answered ERROR this way can
       reach its register before the reset does, and the reset then clears that
       register. The fabric side keeps running.
   * - fabric_rst_n alone
     - At the first fabric edge after fabric_rst_n falls, the AHB slave
       returns to idle, drops its request to the core and clears ahb_hresp.
       The core domain keeps forwarding. An access cut by the reset either
       takes its whole effect or none. The held address, data and control of
       an access are not reset, so the core domain never sees a changed
       access.

After a core reset, a header is accepted in the first cycle in which
hdr_ready is high, and core registers are served from the first access that
starts after STATUS[0] has returned to 0. An access to a core register that
starts while STATUS[0] is 1 gets an ERROR response and has no effect. After a
fabric reset, an address phase that the master has held through the reset is
taken, like any other, in the first cycle in which ahb_hreadyout is high, and
that access is served normally.

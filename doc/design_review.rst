Design review
=============

The plan of Quintet-BFE, which is now the Quintet-BFE specification, was
reviewed twice before any design work. The reviewers had no part in the plan
and had only the requirements and the plan. Both reviews were done by
reading. The reviewers worked concrete cases through the plan by hand and
recomputed its budgets, and nothing was simulated, synthesized or placed.
Each finding was shown with a failing case, and the plan was fixed before the
RTL was written. No requirement was eased.

Rows DR-1 to DR-11 come from the first review and R2-1 to R2-3 from the
second. The runs named are the testbench runs of Quintet-BFE specification,
section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - B holds positions 1 and 3. The neighbor-index entry of position 1 is
       invalid with a neighbor field of 0, and neighbor 0 is valid with mask
       {3}. The loop still reads mask row 0, sends no copy and clears both
       bits, so neighbor 0 never gets its copy.
     - An invalid entry counts as a zero mask. Only the found bit is cleared
       and no copy is sent.
     - +test=vectors, with this table checked against the model
   * - DR-2
     - serious
     - Four slices loop on multi-copy packets, so u_copy reads its
       single-port label RAM in every cycle for a long stretch. A label write
       finds no free cycle, the next write overwrites it, and copies after a
       label-block switch read stale rows.
     - A pending label write takes the RAM in the next cycle, and the arbiter
       pops nothing then. With writes at most one in 8 cycles, 0.875
       descriptors a cycle remain.
     - +test=tables, each write's effect checked under full copy rate
   * - DR-3
     - serious
     - A table broadcast has reached slice 0 when core_rst_n falls, but not
       slice 3 or u_copy, so the slices' tables differ afterwards. Top flops
       cleared asynchronously while slice 0's station samples F3 can also
       leave it a half-cleared word.
     - Only the reset synchronizers reset asynchronously. One pipelined
       synchronous reset tree takes the whole core domain in and out of
       reset in the same cycle. Tables are undefined after a core reset and
       software rewrites them.
     - +test=core_reset, in mid-traffic and mid-broadcast. Four-state
       simulation after reset
   * - DR-4
     - serious
     - With toggle signals that reset to 0, a core reset after an odd number
       of accesses leaves request and acknowledge unequal, and the core
       replays the last table command with cleared data. A fabric reset
       during a write loses it or returns stale read data. A fabric reset
       while both toggles are 1 starts an access that nobody issued.
     - A four-phase handshake on levels, low in reset and when idle. The
       fabric side raises a request only after seeing the acknowledge low.
       The core acts only after seeing the request low since its reset. The
       core-in-reset flag makes the fabric side answer ERROR.
     - +test=core_reset, +test=fabric_reset, sign-off crossings check
   * - DR-5
     - minor
     - The tie-offs tied slice 3's credit_in low, which stops every slice
       after three descriptors, and left credit_in[3] of slices 0 to 2
       undriven.
     - Tie-offs as in Quintet-BFE specification, section Top-level
       connections.
     - +test=latency, a copy from every slice. +test=workload, all four
       lanes busy
   * - DR-6
     - minor
     - A label block with base table 6 and count 4 runs past table
       partition 7 into other blocks' tables. Two valid blocks over one label
       hit twice in F2.
     - Such a commit gets ERROR and changes nothing.
     - +test=parse
   * - DR-7
     - minor
     - A copy whose label entry is invalid becomes a drop. A packet can then
       show copy, drop, copy, and the last flag is lost when the last copy is
       the one dropped.
     - The NO_LABEL drop keeps the copy's last flag, and the interface
       states the sequence.
     - +test=vectors
   * - DR-8
     - minor
     - A neighbor-index row rewritten between two iterations of one packet
       maps positions differently in each, and the packet loses a copy.
       Software cannot tell when an old table partition is drained.
     - The guarantee is stated for each RAM read. The front end counts
       packets in flight for each table partition, readable over AHB, and
       software updates through a spare partition.
     - +test=tables
   * - DR-9
     - minor
     - The review took the top's port budgets to include clock insertion and
       estimated a miss at hdr_ready. Budgets count from the mean clock
       arrival, so that miss does not stand. What stands is that the egress
       registers sit inside u_copy, away from the top's port registers.
     - The top's tree balances u_copy's egress registers with its own port
       registers, and u_copy's copy port budgets derive from the top's
       (Partition port budgets, section Copy egress).
     - Sign-off sdc and clocks checks of the top, flat timing at both corners
   * - DR-10
     - minor
     - Partitions 145 um high and a 6 um north strip do not fit a top 150 um
       high.
     - The top outline is about 445 x 155 um.
     - Floorplan target script in CI
   * - DR-11
     - minor
     - The slice's east edge needs about 1,660 pins against 1,767 slots on
       every second M6 and M4 track, and stock M6 straps reaching the edge
       take about 210 of them.
     - The slice's M6 straps stop short of the west and east pin bands.
     - Pin placement and global route of the slice, no overflow at the edges
   * - R2-1
     - serious
     - INFLIGHT was released by the done pulse, when a packet leaves the
       loop. With copy_ready held low, the packet's last copies still wait in
       u_copy. Software reads 0 for the old partition and rewrites its label
       rows, and the waiting copies read the new labels.
     - Drain pulses, sent when the credit of a packet's last descriptor
       comes back, pop a FIFO of {counted, table} for each slice in the front
       end, and only they decrement INFLIGHT.
     - +test=tables
   * - R2-2
     - serious
     - A fabric reset during an AHB write clears the held address and data
       after the core has seen the request but before it reads them, so the
       core writes other data to another register. After a short fabric
       reset the fabric side can also start the next access while the core
       still reads the old one.
     - The held registers have no reset, and the fabric reset is stretched
       to 16 fabric cycles, so the fabric side sees the core's true
       acknowledge before it starts an access.
     - +test=fabric_reset
   * - R2-3
     - serious
     - A request raised just before a short core reset is still crossing
       when the core leaves reset. The core reads the old low level, arms,
       and then acts on the request, which the fabric side has answered with
       ERROR because the core-in-reset flag rose.
     - The core reset is stretched to 16 core cycles, longer than the
       handshake's round trip, so the core reads the true request level when
       its reset ends.
     - +test=core_reset, short pulses with an access pending

The first review also worked through the following and found them sound: the
label stack depth with BSL 256, the drop of TTL 0 and 1, the QUEUE_DEPTH + 1
load limit, lane credits, the latency count and its equality over the slices,
table-write waits in the slices, a long copy_ready stall and its release,
scan chains by clock domain with lockup latches, loop stage timing at SS with
the derate for typical-only RAM views (estimated at 540 to 710 ps), the cell
and area sums, and the IR split.

A later change to the architecture gets the same kind of review, and its
findings are added to this table.

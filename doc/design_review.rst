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
second. Rows RV-1 to RV-12 come from the later review of the RAM clock gates
and the mask table, in the section of that name. The runs named are the testbench runs of Quintet-BFE specification,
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
   * - RV-1 to RV-7
     - no fault
     - Gate enable timing, a table write meeting a lookup, reset, scan,
       the label RAM under back-pressure, the 256-bit row and the
       single macro's timing
     - Each holds as built (section RAM clock gates and mask table)
     - macro-gates, macro-gates-bad, macro-gates-mask-bad, +test=core_reset
       and +test=backpressure, static timing of the release 1.6 run
   * - RV-8, RV-9
     - minor
     - The label RAM gate stays open while the egress buffer is full, and
       the mask table gate opens for lookups of invalid neighbor entries
     - Power only, within the goal. Left as released
     - gate-activity with GATE_ACTIVITY_RUN=backpressure or random
   * - RV-10, RV-11
     - minor
     - No planted fault on the label RAM gate, and nothing failed on a gate
       that never closes
     - macro-gates-label-bad and gate-activity added
     - The new targets, in CI on the low-power part
   * - RV-12
     - note
     - The kit's RAM models OR the write data into the row, the bench's
       models write it plainly
     - The bench's models are the project's reference for the macros
     - By reading

The first review also worked through the following and found them sound: the
label stack depth with BSL 256, the drop of TTL 0 and 1, the QUEUE_DEPTH + 1
load limit, lane credits, the latency count and its equality over the slices,
table-write waits in the slices, a long copy_ready stall and its release,
scan chains by clock domain with lockup latches, loop stage timing at SS with
the derate for typical-only RAM views (estimated at 540 to 710 ps), the cell
and area sums, and the IR split.

A later change to the architecture gets the same kind of review, and its
findings are added to this table.

The parts of releases 1.3 to 1.6 change no function at the ports. Two of
them change the RTL around the SRAM macros: the RAM clock gates of release
1.4, which gate every macro's clock, and the mask table of release 1.6.
Section RAM clock gates and mask table below reviews both, and rows RV-1 to
RV-12 of the table above sum up its findings.

Change request for release 1.1
------------------------------

Release 1.1 adds the check of the BIER header's version field (Quintet-BFE
interface, section Drops). A header whose version is not 0 becomes a
front-end drop with reason 6, BAD_VERSION, unless a lower code applies. The
change is to the front end's RTL after freeze.

The change was reviewed by a reader who had no part in it. The review read
the change request, the interface, the specification, the RTL of the front
end and of both partitions, the reference model and the testbench, and
looked for failing cases of the change. The cases were also run in
throwaway simulations outside the repository: the front end alone against
its own predictor, and a copy of the top testbench with the version rule
added. Nothing from those simulations is kept. No fault was found in the
RTL. The faults found were in the documents and the testbench, which still
described release 1.0 (CR-19, CR-20). Both are fixed.

Each row below is one case of the review, with its number. Severity is "no
fault" where the case found none. Rows that a simulation can test are
covered by a part of +test=version of the same number, which prints a line
``CASE CR-n done`` when it ends. Every part also checks each descriptor
against the testbench's prediction, field by field. With the front-end RTL
of release 1.0, +test=version and +test=vectors both fail. Run on that RTL
with +max_errors=1000000, parts CR-1 to CR-3, CR-7 to CR-10, CR-12 to
CR-14, CR-16 and CR-17 of +test=version report errors, and the run ends at
the watchdog in CR-15, before CR-11.
Parts CR-4 to CR-6 pass, because release 1.0 already dropped their headers
with the lower code.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case looked for
     - How it is settled
     - Covered by
   * - CR-1
     - no fault
     - The worked example: label 100 at entry 0, TTL 64, version 1, BSL
       256. It must give one drop with reason 6, TTL 64, its entropy and
       handle and all else 0, no copy, and HEADERS and DROPS one higher,
       while INFLIGHT_0 stays 0.
     - F1 selects the version with the same one-hot AND-OR as the BSL field,
       and F3 gives code 6 when no lower cause is set.
     - Part CR-1: the descriptor against the word worked out by
       hand, INFLIGHT_0 read while the drop waits on copy_desc
   * - CR-2
     - no fault
     - Versions 1 to 15, single bits included, at entries 0 to 5 with BSL
       64, 128 and 256. A wrong offset or a field narrower than 4 bits
       forwards the header.
     - The select takes bits 27:24 of the word after the BIER label entry.
     - Part CR-2, from idle and back to back
   * - CR-3
     - no fault
     - Version 0 with nonzero bits where the version of the entry above or
       below would sit: label bits 15:12 of popped labels and of labels
       5A123h and FFFFFh, and bits 27:24 of the word after word 1. A
       missing mask or an entry off by one drops the header.
     - The AND-OR is masked by the one-hot vector of F0.
     - Part CR-3, every depth, with version 0 and nonzero
   * - CR-4
     - no fault
     - No S bit in entries 0 to 5, and nonzero bits at every version
       place. The header must give NO_BOS with TTL and entropy 0.
     - Without an S bit nothing is selected, and code 1 wins anyway.
     - Part CR-4
   * - CR-5
     - no fault
     - UNKNOWN_LABEL with a nonzero version must give 2.
     - F3 takes the lowest set code.
     - Part CR-5, labels next to each block with every version, and
       label 102 of the worked example by hand
   * - CR-6
     - no fault
     - BSL_MISMATCH with a nonzero version, with a header BSL field of
       another valid code, of 0 and of 4 to 15. An invalid code that
       aliases on its low bits gives 6.
     - The BSL compare takes all 4 bits of the field.
     - Part CR-6, every other field on each block
   * - CR-7
     - no fault
     - TTL 0 or 1 with a nonzero version must give 4, with the same word as
       version 0. TTL 2 gives 6.
     - F3 takes the lowest set code.
     - Part CR-7, each version with TTL 0 and 1, the worked example by hand
   * - CR-8
     - no fault
     - Pairs and triples of UNKNOWN_LABEL, BSL_MISMATCH and TTL_EXPIRED with
       every version. An encoder that takes the highest code gives 6.
     - The encoder runs from code 6 down and the last match is kept.
     - Part CR-8, every subset with every version
   * - CR-9
     - no fault
     - Every nibble with every version. A select at the nibble's offset
       drops good headers and forwards bad ones.
     - The nibble is not selected.
     - Part CR-9
   * - CR-10
     - no fault
     - Bad and good headers back to back, held in F1 to F3 while the slices
       are full. A flag register that loads while its stage holds gives the
       held header the next header's flag.
     - Both flag registers are on their stage's gated clock, with the
       header's other fields.
     - Part CR-10: groups in consecutive cycles, stalled groups, runs of 40 bad
       and 40 good, the headers of CR-1 to CR-9 shuffled at copy_ready 100,
       30 and 5%
   * - CR-11
     - no fault
     - A core reset with a bad header in F0 to F3, a slice or u_copy, then
       a header in the first cycle after the reset. The flag registers have
       no reset.
     - The stage valid bits reset, and each header loads its own flag.
     - Part CR-11: a header offered 0 to 7 cycles after the reset pin falls,
       resets 0 to 7 and 10 cycles after a bad header's accept, counters
       read after each
   * - CR-12
     - no fault
     - Table commands between bad and good headers take the dispatch slot
       and delay the header one cycle. Its reason must not change.
     - The table grant only holds the header in F3.
     - Part CR-12: random traffic with 30% nonzero versions and the
       other causes, 48 table commands of all three targets
   * - CR-13
     - no fault
     - A commit switches off the block of a bad header's label at about its
       accept. Reason 6 (old block) and 2 (new block) are both correct, in
       the order of the commits.
     - The commit takes effect between two headers.
     - Part CR-13: six commits under a stream of headers, either block taken
       during a commit, order checked at the end of the run
   * - CR-14
     - no fault
     - A reason-6 drop that keeps its table, BSL or bits, is counted in
       INFLIGHT, or is not counted as a packet in the slice loads.
     - F3 clears table, BSL and bitstring of any drop and does not count it
       in INFLIGHT, and the slice writes none of them into a drop.
     - Every planned drop checked against the descriptor table. Part CR-14:
       INFLIGHT read while drops wait, as many drops taken before the stall
       as one-copy packets
   * - CR-15
     - no fault
     - HEADERS and DROPS under a flood of reason-6 drops past 2^16.
     - The drop event does not depend on the reason.
     - Part CR-15: 66,000 drops, the counters read during and after
   * - CR-16
     - no fault
     - A partition that decodes the reason or carries fewer than 3 bits of
       it.
     - By reading the partitions' RTL, see below.
     - Part CR-16 on all four slices, every drop of the other parts. The
       patched bench also passed once on the slice and copy-builder
       configurations; their release runs keep the bench of 1.0
   * - CR-17
     - no fault
     - Code 5 from the front end.
     - Cause bit 4 is tied to 0 in the patched bfe_frontend_lookup.
     - Part CR-17: NO_LABEL drops of good packets between reason-6 drops.
       +test=parse
   * - CR-18
     - no fault
     - A stage or handshake register added, changing throughput or latency.
     - F1 and F2 gain one flag register each, and no stage.
     - +test=latency and +test=workload: first copy after 16 cycles with a
       spread of 0, loop 4 cycles, 1000 copies and 665 headers per 1000
       cycles, as in release 1.0. Timing: sign-off of bfe_top-eco and
       flat timing (Quintet-BFE release 1.1, section Timing and results)
   * - CR-19
     - minor
     - The interface and specification still described release 1.0: no
       version rule, DROPS for reasons 1 to 4, and +test=parse said to
       cover every front-end reason.
     - Fixed in Quintet-BFE interface, sections Window format, Drops and
       Register map, and in Quintet-BFE specification, sections Front end and
       Verification.
     - By reading
   * - CR-20
     - serious
     - The testbench did not see the change: windows carried version 0, the
       prediction ignored it, and a flag stuck at 0 passed +test=parse,
       +test=random and +test=vectors. The new vectors fail with the old
       prediction.
     - Windows take a version and nibble, the prediction has the rule, and
       the vectors are written again by the reference model.
     - +test=version, +test=vectors, both failing on the RTL of release 1.0
   * - CR-21
     - no fault
     - Process: the RTL is frozen, and release 1.0 was signed off.
     - Release 1.1 is built as an ECO on the release 1.0 top. The frozen
       RTL and tests stay as released, and the RTL and test edits are a
       patch that the build applies to a copy.
     - Sign-off of bfe_top-eco (Quintet-BFE release 1.1)
   * - CR-22
     - cosmetic
     - The new port lines of u_label and u_lookup break the alignment of
       the others.
     - Aligned in the patched bfe_frontend.
     - By reading

Release 1.2 changes the outcome of CR-5 to CR-8: a header with a nonzero
version and BSL_MISMATCH or TTL_EXPIRED now gives 6, and the encoder takes
the first set cause in the order of Quintet-BFE interface, section Drops,
rather than the lowest code. Parts CR-6 to CR-8 of +test=version expect
the order of release 1.2, so with the testbench of release 1.2 they fail on
the RTL of release 1.1, and part CR-6 also fails on that of release 1.0.

The partitions need no change, because they carry the 3-bit reason as data
and decode no code of it. bfe_slice takes it from the dispatch word into
station_job.reason (rtl/bfe_slice.sv, line 201). bfe_slice_loop registers it
with the packet (rtl/bfe_slice_loop.sv, line 101) and writes it into the
lane word of a drop (line 199), where table, BSL and neighbor stay 0.
bfe_copy_label_stage writes NO_LABEL for a copy without a valid label and
otherwise copies the lane's reason into the descriptor
(rtl/bfe_copy_label_stage.sv, lines 95 to 99). bfe_copy takes only the
table-write fields of slice 3's dispatch word (rtl/bfe_copy.sv, line 15).
No other file of either partition reads a reason field. The partitions'
layouts and views are those of release 1.0, and their sign-off runs for
release 1.1 use the bench of 1.0.

Change request for release 1.2
------------------------------

Release 1.2 changes only the order of the drop reasons (Quintet-BFE
interface, section Drops). The reason of a front-end drop is the first cause
that applies in the order NO_BOS, UNKNOWN_LABEL, BAD_VERSION, BSL_MISMATCH,
TTL_EXPIRED, and the codes keep their values. Which headers are dropped, the
counters and every other field stay as in release 1.1. The change is the F3
encoder, the reference model's order and the vectors that the model writes.

The change was reviewed by a reader who had no part in it, and who then
wrote a directed part of the testbench for each case. The review read the
change request, the interface, the specification, the front end's RTL, the
reference model and the testbench, and worked each pair and triple of causes
with BAD_VERSION through the F2 cause bits and the encoder, at each BIER
label position and BSL. A throwaway simulation of the encoder alone with all
32 cause vectors was also run outside the repository, and nothing from it is
kept. No fault was found in the RTL or the model. The faults were in the
testbench, which still predicted the order of release 1.1 (CR-35), and in
the documents (CR-36, CR-37). All three are fixed.

Rows that a simulation can test are covered by a part of +test=order of the
same number, which prints ``CASE CR-n done`` when it ends. With the RTL of
release 1.1, +test=order fails with 788 errors (+max_errors=1000): parts
CR-23 to CR-25 and CR-28 to CR-32 report errors, each a reason of 3 or 4
where 6 is expected. Parts CR-26 and CR-27 pass there, as they must,
because they guard the outcomes that did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case looked for
     - How it is settled
     - Covered by
   * - CR-23
     - no fault
     - BAD_VERSION with BSL_MISMATCH. The worked example with BSL field 2
       (label 100 at entry 0, TTL 64, version 1) must give one drop with
       reason 6, TTL 64, its entropy and handle, and all else 0. Release 1.1
       gives 3. The same at every depth on each BSL, with the fifteen other
       BSL fields (0 and 4 to 15 among them) and the fifteen versions in turn.
     - F3 takes the first cause that is set in the order 1, 2, 6, 3, 4. The
       BSL compare still takes all four bits of the field, but BAD_VERSION
       comes first.
     - Part CR-23 of +test=order, the example word worked out by hand. Every
       header of the part fails on the RTL of release 1.1, with reason 3
   * - CR-24
     - no fault
     - BAD_VERSION with TTL 0 or 1 must give 6 and keep the TTL of the label
       entry. Version 0 with TTL 0 or 1 still gives 4, and TTL 2 with version
       8 gives 6. Release 1.1 gives 4 for the first.
     - The TTL field of a front-end drop is the label entry's TTL whatever the
       reason, and F3 tests BAD_VERSION before TTL_EXPIRED.
     - Part CR-24: every depth on each BSL with TTL 0 and 1, and five example
       words by hand. Fails on 1.1 for every header with a version, with
       reason 4
   * - CR-25
     - no fault
     - BAD_VERSION with both BSL_MISMATCH and TTL_EXPIRED, among them BSL field
       0 with TTL 0 and version 15. An encoder that keeps BSL_MISMATCH ahead
       of the version gives 3.
     - As CR-23.
     - Part CR-25: every depth on each BSL with TTL 0 and 1, two example words
       by hand. Fails on 1.1 with reason 3
   * - CR-26
     - no fault
     - An unknown label with a nonzero version, alone, with BSL_MISMATCH, with
       TTL_EXPIRED, and with both, which is all four causes at once. Labels on
       either side of each block at every depth, next to labels 5A123h and
       FFFFFh, and label 102 of the worked example with TTL 1, version 1 and
       BSL field 2. An order with BAD_VERSION ahead of UNKNOWN_LABEL gives 6.
     - UNKNOWN_LABEL stays second. Without a matching block F2 also sets the
       BSL_MISMATCH cause, which the order hides.
     - Part CR-26, the example word by hand. Passes on 1.1, as it should, and
       fails when BAD_VERSION is moved ahead of UNKNOWN_LABEL in the encoder
   * - CR-27
     - no fault
     - No S bit in entries 0 to 5, with nonzero version bits behind every
       entry, entries that hold valid labels with TTL 0 or 1, a BIER label
       with a bad version in entry 6 or 7, and all-zero and all-one windows.
       Without an S bit F1 selects nothing, so F2 sees label 0, and a valid
       block on label 0 matches it. The header must still give 1 with TTL and
       entropy 0, and must not count in INFLIGHT.
     - NO_BOS is first. The one-hot select gives version 0 without an S bit,
       so the bad-version flag is never set together with NO_BOS, and an
       encoder with BAD_VERSION ahead of NO_BOS cannot be seen at the ports.
       A drop is not counted in INFLIGHT, whatever block matched.
     - Part CR-27, with block 7 on label 0 and INFLIGHT_0 read while the drops
       wait on copy_desc. Passes on 1.1. Fails when drops are counted in
       INFLIGHT
   * - CR-28
     - no fault
     - The new order makes both edges of the version field visible on headers
       with another cause. Version 0 beside a BSL field with bit 23 set must
       give 3, where a select one bit low gives 6. Version 0 with nibble bit
       28 set and the block's BSL must be forwarded, where a select one bit
       high drops it. Also versions 1 and 8 alone, BSL field 0 with and
       without a version, fields equal to the block's code on their two low
       bits, and BSL_MISMATCH with TTL_EXPIRED at version 0, which must still
       give 3.
     - F1 selects bits 27:24 of the word after the label entry, and
       BSL_MISMATCH and TTL_EXPIRED keep their order of release 1.1.
     - Part CR-28, every depth on each BSL. On 1.1 only BSL field 0 with a
       version fails. Fails with the select moved one bit either way
   * - CR-29
     - no fault
     - Headers with the new outcome back to back with good headers, and held
       in F1 to F3 while the slices are full. A stage that holds its header
       while the next header's causes load gives the held header a wrong
       reason.
     - The causes are registered with the header on each stage's gated
       clock, and the encoder reads only the F2 results of the header in F3.
     - Part CR-29: groups of five in consecutive cycles, 16 groups stalled
       behind copy_ready held low, and 300 headers of CR-23 to CR-28 in
       random order at copy_ready 100, 30 and 5%. Fails on 1.1
   * - CR-30
     - no fault
     - Table commands take the dispatch slot and hold a header one cycle in
       F3. A commit changes the BSL code of a bad header's block at about its
       accept. In 1.1 its reason was 6 or 3, depending on the block it saw.
       In 1.2 it must be 6 under either block, and a good header gives a
       packet or 3.
     - The table grant only delays the header in F3. BAD_VERSION ranks ahead
       of the BSL compare, so a commit that changes only the BSL code no
       longer changes a bad header's reason.
     - Part CR-30: 16 table commands of all three targets during 256 headers
       of CR-23 to CR-28, then eight commits of block 6 during 240 headers of
       its label, each prediction of a header taken during a commit checked.
       Fails on 1.1
   * - CR-31
     - no fault
     - HEADERS and DROPS under a flood of drops with reason 6 (with
       TTL_EXPIRED, and with BSL_MISMATCH and TTL_EXPIRED), reason 2 with all
       the other causes, and reason 1.
     - The drop event is a dispatched drop and does not depend on the reason.
     - Part CR-31: 300 drops at one a cycle across a carry of both counters,
       read during and after. On 1.1 only the reasons fail, and both counters
       read right
   * - CR-32
     - no fault
     - A core reset with a drop that has BAD_VERSION and BSL_MISMATCH or
       TTL_EXPIRED in F0 to F3, a slice or u_copy, then a header with every
       cause but NO_BOS in the first cycle after the reset. No block is valid
       then, so it must give 2. Block 0 is committed again and the order is
       checked once more.
     - The stage valid bits reset, each header loads its own causes, and the
       encoder holds no state.
     - Part CR-32: a header offered 0 to 7 cycles after the reset pin falls,
       resets 0 to 7, 10 and 14 cycles after a bad header's accept, counters
       read after each. Fails on 1.1
   * - CR-33
     - no fault
     - The 32 cause vectors that F2 can hand to F3 (bit 4 is tied to 0),
       among them those that the ports cannot make, such as UNKNOWN_LABEL
       without BSL_MISMATCH, or NO_BOS with BAD_VERSION.
     - The encoder gives the first cause in the order of Quintet-BFE
       interface, section Drops, for all 32, and marks the header a drop for
       any cause.
     - A simulation of bfe_frontend_dispatch alone, outside the repository,
       which finds 3 wrong reasons of 32 in the encoder of 1.1. +test=order
       for the vectors that the ports can make
   * - CR-34
     - no fault
     - A change outside the F3 encoder: a stage, a register or a partition
       touched, or throughput or latency moved.
     - The 1.2 sources differ from those of 1.1 only in the encoder of
       bfe_frontend_dispatch, the reference model's order and the vectors
       that the model writes. The partitions carry the reason as data and
       are unchanged.
     - +test=latency and +test=workload give the same figures on 1.1 and
       1.2: first copy after 16 cycles, spread 0, loop 4 cycles, 1000 copies
       and 665 headers per 1000 cycles
   * - CR-35
     - serious
     - The testbench still predicted the order of release 1.1, and parts CR-6
       to CR-8 of +test=version expected it. On the 1.2 RTL +test=version
       failed in part CR-6, and +test=vectors failed at descriptor 1038,
       where the model gives reason 6 and the bench 3.
     - The prediction tests the version after UNKNOWN_LABEL and before
       BSL_MISMATCH and TTL_EXPIRED. Parts CR-6 to CR-8 expect the new order,
       and CR-6 also sends each field with version 0, so that a BSL compare
       narrower than 4 bits still shows. After a wrong descriptor the bench
       still counts a predicted drop in DROPS, so that a wrong reason fails
       once and not again at every later read of the counter.
     - +test=version, +test=vectors and +test=order pass on 1.2 and fail on
       1.1
   * - CR-36
     - cosmetic
     - Quintet-BFE interface, section Drops, and the comment on the encoder in
       bfe_frontend_dispatch call the order the one in which a parser meets
       the fields. The TTL is in the BIER label entry, ahead of word 1 on the
       wire. For the header of CR-24 at entry 0 a parser meets TTL 1 in
       hdr_data[487:480] before version 1 in hdr_data[475:472], yet the
       reason is BAD_VERSION.
     - Reworded: the reason is the first cause that applies in the order of
       the table. The reason given for BAD_VERSION ahead of BSL_MISMATCH,
       that the version defines the layout of the BIER header, stands. The
       encoder's logic is right, and only its comment changed.
     - By reading
   * - CR-37
     - minor
     - Rows CR-5 to CR-8 and the note above them, in section Change request
       for release 1.1, give the outcomes of release 1.1. CR-7 says that TTL 0 or 1 with a nonzero version must give
       4, CR-5 and CR-7 that F3 takes the lowest set code, CR-8 that the
       encoder runs from code 6 down, and the note that parts CR-4 to CR-6
       pass on the RTL of release 1.0. With the 1.2 testbench parts CR-6 and
       CR-7 expect 6, and part CR-6 fails on the 1.0 RTL with 60 errors.
     - A note under the rows gives the 1.2 outcome of CR-5 to CR-8 and says
       which parts of +test=version fail on the RTL of 1.0 and 1.1 with the
       1.2 testbench.
     - By reading. +test=version on the RTL of 1.0 and 1.1

The partitions need no change for the same reason as in release 1.1 (see
the paragraph under the table above): they carry the reason as data and
decode no code of it. Their layouts and views are those of release 1.0, and
their sign-off runs for release 1.2 use the bench of 1.0.

RAM clock gates and mask table
------------------------------

Release 1.4 puts a clock gate ahead of every SRAM macro of the low-power
part, and the compact part and the memory derivative carry the same gates.
The neighbor RAM's gate opens for a lookup read or a waiting neighbor write,
the mask RAMs' gate for every L1 cycle of a lookup (mask_busy) or a waiting
mask write, and the label RAM's gate for a table write or a copy waiting at
a lane head. Each enable comes from registers through one or two gates, and
scan_en opens every gate. Each RAM wrapper asserts that its macro never sees
ce_in in a cycle whose edge the gate holds back (ce_in_clock_open). Release
1.6, the memory derivative, puts each slice's mask table into one
fakeram7_256x256 in place of the two 256x128 halves, with the same
{table, neighbor} address and the same gate.

Both changes were reviewed by a reader who had no part in them. The review
read the specification, the interface, this note, the release notes of 1.4
and 1.6, the budget note, both patches and the patched RTL of the
low-power part and the memory derivative, the bench's RAM and clock gate
models, the bench and the RAM gate tests. It worked the cases of the rows
below through the RTL, starting with ordinary traffic, and then ran the
doubtful ones:

- the top bench on the memory derivative's RTL, which carries both
  changes, with +test=core_reset, +test=backpressure and +test=random
  (seed 1). All three passed with no assertion failure.
- a throwaway differential bench of the slice outside the repository:
  release 1.2's slice, the low-power slice and the memory derivative's
  slice side by side on one random stream, with table writes aimed at the
  rows being read, credits held back for 5,000 cycles, a core reset one
  cycle after a mask write and 40 cycles of scan shift. Over four seeds of
  about 10,000 descriptors each the outputs never differed. In one scan
  shift cycle release 1.2 showed X on lane 0 where both gated slices
  showed 0.
- a throwaway differential bench of the copy builder, release 1.2's against
  the low-power part's, over 22,300 cycles with 2,018 label writes,
  copy_ready at 0% to 100% and a reset. The outputs never differed.

Nothing from the differential benches is kept. The review ran no synthesis,
layout, static timing or power analysis: its timing and power figures come
from the reports of the release 1.6 sign-off run (commit 0bdbc46). It did
not run the design on the kit's own RAM models, and it did not cover the
front-end patches of releases 1.1 and 1.2, which the sections above review.

No serious fault was found. Two findings cost power in traffic that the
workload does not have (RV-8, RV-9), and two were gaps in the tests
(RV-10, RV-11), which are now closed. A finding that needs the RTL of a
released part to change is left as released, because such a change is a
release of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case looked for
     - How it is settled
     - Covered by
   * - RV-1
     - no fault
     - A gate enabled in the last cycle before a read. neighbor_read rises
       at the edge that starts cycle N. The gate's latch is open in the low
       half of N and holds the enable through the edge that ends N, which
       is the edge that samples ce_in, the address and we_in set in N.
     - The enable is needed in the access cycle itself, as with any clock
       gate, not a cycle earlier. At SS in the release 1.6 run the label
       gate's enable has +172.36 ps (low-power copy builder), and no slice
       gate enable is among the 500 worst endpoints, which end at
       +133.00 ps (low-power slice) and +168.83 ps (memory derivative). The
       gate's setup is 71 ps (Partition port budgets, Flop figures).
     - ce_in_clock_open in macro-gates (tables and workload runs), with the
       planted faults of macro-gates-bad, macro-gates-mask-bad and
       macro-gates-label-bad
   * - RV-2
     - no fault
     - A table write meets a lookup, and one row is read and written in
       consecutive cycles. A neighbor word is captured in N, the loop reads
       in N+1 while the write waits (neighbor_pending), and the write takes
       the edge that ends N+2. A read of the row in N+3 sees the new row. A
       write in the cycle after a read changes rd_out only at its end, after
       the row was used.
     - The gate's enable holds ce_in in each such cycle. The write registers
       hold until the write, and table words come at least 8 cycles apart,
       so the registers that the neighbor and mask tables share are not
       overwritten first. The differential bench met 12 to 17 reads after a
       write and 20 to 36 writes after a read of one neighbor row a seed.
     - +test=tables in macro-gates, with the assertion
   * - RV-3
     - no fault
     - Reset and the gate's latch through it. Until reset reaches the
       slice's stage registers the enable is X, and the macro sees an edge
       with ce_in X. In mid-traffic a pending write meets the reset.
     - The bench's model writes nothing with ce_in X. One cycle after reset
       every enable term is 0, and the next low phase loads 0 into each
       latch. A pending write is dropped as in release 1.2, whose tables are
       undefined after a core reset (DR-3).
     - +test=core_reset, run in the review on the memory derivative's RTL
   * - RV-4
     - no fault
     - Scan shift and capture. scan_en opens every gate, and ce_in and
       we_in come from shifting registers, so the macros read and write
       random rows during shift.
     - Release 1.2's free-running RAM clocks disturb the tables in the same
       way, and software writes the tables after test in either case. In
       capture scan_en is low and the enables come from the loaded
       registers.
     - The scan_en pulses of +test=backpressure
   * - RV-5
     - no fault
     - A copy waits at a lane head while the egress buffer is full. The
       label gate opens in every such cycle with no ce_in, and the pop comes
       in the cycle that egress_full falls.
     - A grant needs a waiting copy, so ce_in always finds the gate open.
       The label stage uses the read word in its read cycle alone and keeps
       it in its hold register after that.
     - +test=backpressure with u_label_ram.ce_in_clock_open, and
       macro-gates-label-bad
   * - RV-6
     - no fault
     - The 256-bit row. A mask word for row {table, neighbor} must write
       all 256 bits, and a read must return bit k for position k+1 as the
       two halves did in [127:0] and [255:128].
     - The macro has no write mask (its pins are addr_in[7:0],
       wd_in[255:0], rd_out[255:0], we_in, ce_in and clk), so every write is
       a whole row and there is no read-modify-write. The address is the
       same 8 bits.
     - macro-gates on the memory derivative (tables and workload runs), and
       +test=vectors in its sign-off bench
   * - RV-7
     - no fault
     - L1 and L2 on the single macro: the neighbor row and the byte select
       drive mask_read and the address into one macro, whose 256 read bits
       feed L2.
     - At SS in the release 1.6 run u_mask.u_macro/ce_in has +145.87 ps,
       and the slice met timing. The part's power on the workload is
       50.282 mW against its goal of 62 mW.
     - Sign-off runs bfe_slice-m256 and bfe_top-m256
   * - RV-8
     - minor
     - The label RAM gate stays open while the egress buffer is full, with
       no access. In ``make GRADE=lp gate-activity
       GATE_ACTIVITY_RUN=backpressure`` (commit c8e9757) it is open in
       16,019 of 21,285 cycles for 3,592 accesses.
     - Power only. Release 1.4 measured the label macro at 2.09 mW with its
       gate against 3.16 mW without, so a long stall costs at most about
       1 mW, and on the workload the gate opens for accesses alone. Adding
       the registered egress_full to the enable would close it, and is left
       as released.
     - gate-activity with GATE_ACTIVITY_RUN=backpressure, which fails on
       this gate
   * - RV-9
     - minor
     - The mask table gate opens in every L1 of a lookup, also where the
       neighbor entry is invalid and no mask row is read. In
       ``make GRADE=lp gate-activity GATE_ACTIVITY_RUN=random`` slice 0's
       mask gates open in 1,470 cycles for 831 accesses.
     - Power only, and on the workload the gate opens for accesses alone.
       Gating on the read itself would put the neighbor RAM's clock to
       output and the byte select on the gate's enable, which needs a timing
       run first. Left as released.
     - gate-activity with GATE_ACTIVITY_RUN=random, which fails on these
       gates
   * - RV-10
     - minor
     - No planted fault covered the label RAM's gate, so
       u_label_ram.ce_in_clock_open had never been seen to fail.
     - macro-gates-label-bad opens the gate for table writes alone. The
       tables run then fails with the assertion and BENCH FAIL.
     - macro-gates-label-bad, in CI and in the parts' own checks
   * - RV-11
     - minor
     - A gate that never closes fails nothing but the power goal, and a
       label gate held open stays well inside it.
     - gate-activity counts each gate's open and access cycles in the
       workload run and fails where a gate opens in over 5% more cycles
       than its RAM is accessed. With the neighbor gates held open it fails
       at 10,010 open cycles for 1,642 accesses.
     - gate-activity and gate-activity-bad, in CI and in the parts' own
       checks
   * - RV-12
     - note
     - The kit's behavioural RAM models OR the write data into the row. The
       bench's models, which the locked bench and the sign-off runs use,
       write it plainly. Both drive rd_out to X after an edge without ce_in.
     - The bench's models are the project's reference for the macros, with
       the plain write of a real SRAM. The mask table change treats both
       kinds alike.
     - By reading

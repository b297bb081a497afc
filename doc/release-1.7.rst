Quintet-BFE release 1.7
=======================

Release 1.7 repairs reset entry in all five parts. Both reset pins assert
asynchronously, but before this release only the two reset synchronizers
took the reset at once. hdr_ready, copy_valid, ahb_hreadyout, the AHB
address-phase acceptance and the core-in-reset flag took it through the
reset stages behind them, so the ports kept working for two to four edges
after a pin fell. A short fabric reset could lose a write that was then
answered OKAY, and a core reset took up to three headers and offered up to
four descriptors while the logic behind them was already being reset. Each
part takes the repair as a functional ECO on its routed top. No partition
changes.

RTL
---

The repair is eco/reset_entry.patch, applied after each part's own patches.
Each synchronizer's output asserts with its pin, so the repair takes the
reset from there:

.. list-table::
   :header-rows: 1

   * - Signal
     - Release 1.6.1
     - Release 1.7
   * - hdr_ready
     - register, cleared from the core reset's stage A
     - the same register ANDed with the inverted core synchronizer output
   * - hdr_valid into the front end
     - the port
     - gated the same way, so the front end takes no header in reset
   * - copy_valid
     - the copy builder's egress register, cleared from its stage B
     - that register ANDed with the inverted core synchronizer output
   * - copy_ready into the copy builder
     - the port
     - gated the same way, so the egress buffer holds in reset
   * - ahb_hreadyout
     - register, cleared from the fabric slave's first reset stage
     - that register ANDed with the inverted fabric synchronizer output
   * - AHB address phase, slave state, request, ahb_hresp
     - reset from the slave's second stage
     - no address phase is taken while the fabric synchronizer output is
       high, and the others are reset from the first fabric edge
   * - Core-in-reset flag and the core's access sequence
     - reset from the core's stage B
     - reset from the first core edge, so no access is performed or
       acknowledged once the pin has fallen

Release from reset, the 16-cycle stretch and every cycle count are those of
release 1.6.1: each synchronizer output falls before the registers that it
gates leave reset. The top's constraints bound the pins' paths through the
synchronizers to one core period, as they bounded the pins' own wires
before, so in silicon each port follows its pin within that bound.

Testbench
---------

The same patch changes the bench (Quintet-BFE interface, sections Clocks and
resets and Resets of one domain alone, give what it checks):

- hdr_ready and copy_valid are checked at every rising core edge from the
  first one after core_rst_n falls, and ahb_hreadyout at every rising
  fabric edge from the first one after fabric_rst_n falls, until each
  internal reset ends. Transfers are booked at the rising edge from the
  values that the edge samples, so a transfer at such an edge is a failure.
- The bench drives reset pulses shorter than one cycle, at a chosen offset
  from a rising edge.
- The new test reset_entry pulses core_rst_n for 50 ps at eight phases in
  traffic, with headers offered every cycle and copy_ready high, with a
  STATUS read timed for one core and three fabric cycles after the fall and
  a write pending across the pulse, and once for a long pulse. It then
  pulses fabric_rst_n for 50 ps at eight phases with a NONSEQ write of
  LB_STAGE_BASE in its address phase at the first edge after the fall, and
  with a write in the first cycle in which ahb_hreadyout is high, each read
  back. The sign-off bench allows twelve runs, so the core_reset run ends
  with the core half and the fabric_reset run with the fabric half, and
  +test=reset_entry runs both (``make reset-entry``).
- While a fabric reset is on, the bench's bus ready follows ahb_hreadyout,
  as on a bus that waits for this slave (Quintet-BFE interface, section
  AHB-Lite slave).

The run is in the sign-off bench of every part, through each part's design
descriptions, and in the benches of the release 1.2 part's partitions,
which read the part's patched copy.

Layouts
-------

Each part's top of release 1.6.1 is rebuilt by its own stages and must equal
the released DEF byte for byte (``make entry-base-check`` and ``make
GRADE=PART entry-base-check``). The patch script finds the netlist edits
that take the routed top to the synthesized repair, and the ECO stages place
the new gates in free sites, reroute the nets that they touch and repair
timing on them alone. Every start cell keeps its master and place, the
clock tree keeps its cells and sinks, and the partitions are untouched. Each
ECO top has its own sign-off configuration with a [frozen] table against the
part's top of release 1.6.1, and those configurations replace the part's
top in the fourteen that ``make signoff`` runs:

.. list-table::
   :header-rows: 1

   * - Part
     - Configuration
     - Base (DEF sha256)
   * - Release 1.2 part
     - bfe_top-entry
     - release 1.2's top, 0d0e442700c7
   * - 1.2 GHz grade
     - bfe_top-1200-entry
     - bfe_top-1200's top, b481e7599299
   * - Low-power part
     - bfe_top-lp-entry
     - bfe_top-lp's top, 33af48126182
   * - Compact part
     - bfe_top-compact-entry
     - bfe_top-compact's top, d3b20eaecef9
   * - Memory derivative
     - bfe_top-m256-entry
     - bfe_top-m256's top, 88944d311a48

The ECO scripts take options that the repair needed, and without them they
rebuild the ECOs of releases 1.1 and 1.2 byte for byte:

- The patch script's --narrow option gives each differing endpoint a copy
  of its logic in the synthesized netlist, a port through its output
  buffer, where the script otherwise rewrites nets inside the old logic.
  The rewrites had closed a loop, and chained new logic behind old logic
  until an AHB address took about 1 ns to reach the request register. The
  repair's logic differs from the old in rare input patterns (an address
  phase in the cycle in which the reset pin falls, say), which 4,096
  random patterns often miss, and such a function can pass for another or
  for a constant. With --narrow the script matches nets on 16,384 patterns
  (--width), never reuses a net that is rare on them or that reads a
  register or port outside the new net's support, must hold on 16 fresh
  sets of patterns in a row, mending again where one shows a miss, lists
  no alternative copies of a net for the layout to choose from, and drops
  the cells that a later edit left without loads. The equivalence check
  proves each routed netlist against the repaired RTL.
- With NARROW_PLACE=1 the ECO stage places a gate by the pins of its own
  nets, a partition pin where it lies, and leaves out a net that joins more
  than two new gates, so that the gates on copy_valid and copy_ready stand
  at the copy builder's pins and not halfway to the reset synchronizer.
- With REPAIR_DESIGN=1 the ECO's repair lifts the fillers and buffers the
  touched nets for slew and capacitance before it repairs timing, which
  gives each reset synchronizer's output a buffer tree to the far gates.
- The ECO stage adds no spare cells on a base that has them (SPARES=0) and
  sets the supply connection rules, which a base read back from DEF lacks.

.. list-table:: The release 1.7 ECO tops, as built for the release run
   :header-rows: 1

   * - Part
     - Cells added
     - Start cells removed
     - Setup func SS / shift SS, ps
     - Hold func FF, ps
     - Hold cells
   * - Release 1.2 part
     - 162 and 9 buffers
     - 115
     - +32.1 / +364.0
     - +7.1
     - 790 (5.1%)
   * - 1.2 GHz grade
     - 160 and 14 buffers
     - 117
     - +24.4 / +320.5
     - +5.8
     - 845 (5.5%)
   * - Low-power part
     - 159 and 9 buffers
     - 111
     - +29.7 / +337.1
     - +7.1
     - 755 (4.9%)
   * - Compact part
     - 159 and 15 buffers
     - 105
     - +34.3 / +358.9
     - +8.3
     - 668 (4.2%)
   * - Memory derivative
     - 159 and 9 buffers
     - 109
     - +29.3 / +338.6
     - +2.9
     - 949 (6.1%)

The slack figures are the layout flow's timing of each final database
(flow/stages/timing.tcl, one corner a session), and the hold cells those of
``make entry-hold-cells`` and ``make GRADE=PART hold-cells``. The sign-off
figures are in the runs note Release 1.7 sign-off runs. Each routed netlist
was proved equivalent to the repaired RTL (``make eq-bfe_top_entry`` and
``make GRADE=PART eq-bfe_top_entry``, EQUIVALENT for all five). The ECO's
gates sit in the front end's north strip beside the AHB slave and the
configuration registers, with the copy_valid and copy_ready gates at the
copy builder's east pins:

.. image:: pictures/bfe_top_entry_cells.png
   :width: 100%

The picture shows the new cells of the release 1.2 part's top (``make
entry-picture``, layouts of commit 1f53069).

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make reset-entry-bad`` (core half)
     - the repaired bench on release 1.6.1's RTL
     - fails: "hdr_ready 1 at core edge 1 after core_rst_n fell" and
       "copy_valid 1 at core edge 1 after core_rst_n fell"
   * - ``make reset-entry-bad`` (fabric half)
     - the same
     - fails: "ahb_hreadyout 1 at fabric edge 1 after fabric_rst_n fell"
       and "read of 010 gave 00011000, expected 00033000"
   * - The bench's runs core_reset, fabric_reset, version and order
     - release 1.6.1's RTL
     - each fails at the first edge after a pin falls (copy_valid, or
       ahb_hreadyout at fabric edge 2, or hdr_ready)
   * - ``make entry-base-check-bad`` (and with GRADE)
     - the base DEF with one component moved
     - fails: the rebuilt top is not the released one
   * - ``make eq-bfe_top_entry``
     - the ECO patch matched on 4,096 patterns, before --narrow's checks
     - NOT-EQUIVALENT at ahb_hreadyout, which led to the pattern sets
   * - Faults of bfe_top-entry
     - base DEF with u_copy moved, scan input of u_config.offline tied
       low, top capacitance doubled
     - each fails in the sign-off run (runs note Release 1.7 sign-off runs)

Mutants
-------

The sign-off command draws its own mutants of each configuration's RTL. In
the release runs of the five tops the only survivor is mutant 15, HEADERS
bit 31 held at 0, as in every release before (the counter's unit bench
kills it, README section Status), and no control mutant survives (control
score 100%, the sample's mutant 95 set aside by its rule). In the release
1.6.1 runs of bfe_top-metal and bfe_top-1200 control mutant 94 had
survived. The hand-made mutants of the repair are in What stays open.

Interface and specification
---------------------------

The interface and the specification state reset entry as the repair makes
it (Quintet-BFE interface, sections Clocks and resets, Header ingress, Copy
egress, AHB-Lite slave and Resets of one domain alone, and the
specification, sections Reset synchronizers, Core reset tree and
Core-in-reset flag and the AHB handshake). Twelve other statements were
made exact: every read of a core register waits for a counter carry, a
TBL_CMD with target 3 is a write with no effect, the wait after an ERROR
response, at 833 ps the least wait is 5 states,
STATUS[0] is 1 from one core and three fabric cycles after core_rst_n
falls and [31:1] read 0, LB_BASE_b and LB_CFG_b read 0 outside their
fields, writes to read-only registers are ignored with OKAY, a bad hsize
has no effect, hdr_valid may fall before its window is accepted,
copy_desc may change in a core reset, and up to four copies read before a
label write can leave after it while the egress stalls.

Sign-off
--------

The sign-off command ran with the release bars on the fourteen
configurations, one at a time, on the layouts built from the release flow
(runs note Release 1.7 sign-off runs). All fourteen gave SIGNOFF PASS: the
nine partition configurations with 31 checks and the figures of release
1.6.1, and the five ECO tops with 32, their [frozen] tables among them. The
new top configurations had no row in runs/signoff.csv, so bfe_top-entry's
first release run failed its record check alone, and each then recorded
its figures in a run of its own before its release run. bfe_top-1200-entry
first failed its faults check alone, on the copy builder fault that looked
for a FIXED instance (What stays open). A fresh clone rebuilt every routed
DEF byte for byte, wrote the five packages and rejected both bad inputs of
each, and the CI command passed in a fresh clone of the release flow.

What stays open
---------------

- The three tops over the 5% hold-cell target keep their rows in
  signoff/pending under the new configurations' names (790, 845 and 949
  hold cells).
- The AHB slave takes no address phase while the fabric domain is in reset.
  On a bus that gives it ahb_hready from another slave then, such an
  address phase is lost and its data phase ends with OKAY after the reset.
  The interface now asks the fabric to hold this slave's ahb_hready low
  until ahb_hreadyout rises, as the bench's bus does.
- The simulation has no gate delays, so how late the ports follow a pin's
  fall in silicon (Quintet-BFE interface, section Clocks and resets) rests
  on the constraint on the gating paths alone.
- The bench's reset_entry test does not kill six hand-made mutants of the
  repair, which no port shows: the hdr_valid gate (headers taken inside in
  the first edges are flushed before anything leaves), the address-phase
  gate and the slave's state reset (each covers the other while
  ahb_hreadyout is low), the request's reset (the core performs a cut
  access whole, which the interface allows), the start gate, and the
  sequence reset (the flag wins the race to the fabric side).
- The bench holds a core register's OKAY answer only to its least wait (6
  states) and a time-out, so the extra wait state of a read right after a
  refused commit (Quintet-BFE interface, section Wait states of core
  registers) is not checked by any test.
- The ECO patch is matched on random patterns and is proved only by the
  equivalence check after layout. The patch script's report counts the
  pattern sets that it held on.
- The ECO writes the partitions' placement status as PLACED at their
  places, where the parts' tops of release 1.6.1 have FIXED, as the ECO of
  release 1.1 did. The copy builder fault of the four part tops first
  edited only a FIXED instance and so failed bfe_top-1200-entry's faults
  check, and now moves the PLACED one.

Checks 2: four-state reset check of the top
===========================================

``make xcheck`` runs a short testbench of its own (``bfe_xcheck_tb``) in the
simulator in four states from X, on the RTL, on the synthesized netlists and
on the final netlists, each with the partitions' own netlists and the macro
models of the testbench. Every input holds a known value from time 0, and
``ahb_hready`` follows ``ahb_hreadyout`` but stays known when that output is
not. The bench:

- holds both resets for 24 core cycles and opens its check window 24 cycles
  after time 0, while both domains are still in reset,
- releases the core reset and, three fabric cycles later, the fabric reset,
- reads ID, STATUS and HEADERS, commits one label block and writes one
  neighbor-index, one mask and one label row,
- sends a header that gives one copy and three that give drops (unknown
  label, no bottom of stack, TTL 1), and expects exactly one copy and three
  drops,
- asserts the core reset alone two cycles after two more headers, sends one
  header after it and expects exactly one descriptor,
- asserts the fabric reset alone and reads ID and HEADERS after it.

In the middle of every cycle of its clock, ``hdr_ready``, ``copy_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and the core chains' ``scan_out`` must be
known, and ``copy_desc`` must be known while ``copy_valid`` is high. Read data
must be known at the end of every read answered OKAY. The receiver stalls one
cycle in four. Each run takes 2 to 4 s.

.. list-table::
   :header-rows: 1

   * - Design
     - Core cycles checked
     - Unknown outputs
     - Verdict
   * - RTL
     - 509
     - 0
     - PASS
   * - Synthesized netlists
     - 509
     - 0
     - PASS
   * - Final netlists
     - 509
     - 0
     - PASS
   * - RTL, header buffer without its count reset
     - 40
     - 10 (``hdr_ready``, from cycle 55)
     - FAIL, as expected

The bad input (``make xcheck-bad``) is a copy of ``bfe_frontend_buffer.sv``,
in the check's own folder, whose reset of the count and pointers never
applies. ``hdr_ready`` stays low while the early reset stage holds it, and
becomes unknown in the first cycle after it, because it is computed from the
unknown count::

    XCHECK FAIL at 48.895 ns, core cycle 55: hdr_ready is unknown (x)
    XCHECK FAIL: stopped after 10 unknown outputs

A run passes only on the bench's own PASS line with exit status 0, and a run
that must fail passes only when the bench reports the unknown output, so a
compile error is never taken for either.

Fabric chain output
-------------------

In the final netlist ``scan_out[8]`` was unknown in 82 core cycles::

    XCHECK NOTE: scan_out[8] was unknown in 82 core cycles

Chain 8 has no output gate, and it ends on ``u_ahb_slave.held_wdata[10]``,
which has no reset by design, so the pin shows that register until the first
AHB write. The RTL ties ``scan_out`` low. The pin is a test output, so the
bench counts it apart and does not fail on it. Gating it like the core chains
would make it known in the functional mode.

Not checked
-----------

- The RAM rows read are the ones the bench wrote. Rows never written read as
  unknown in the models, and a packet that reads one gives unknown
  descriptors, as the interface allows after a core reset.
- Cell delays are off, so a glitch or a race between the two clocks is not
  seen.

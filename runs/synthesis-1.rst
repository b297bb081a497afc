Synthesis 1: first netlists of every level
==========================================

We synthesized each partition alone and the top with ``bfe_slice`` and
``bfe_copy`` as black boxes, at SS with RVT, LVT and SLVT cells offered and
the fakeram views last, against the flow constraints of each level (functional
clocks, scan enable free). Registers keep their names and polarity, plain flops
map to DFFHQN for the later swap to SDFH, and the instantiated clock gates
stay. The slice was built at its default queue depth of 6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - SLVT share
     - Clock gates
     - Worst register path, estimated slack
   * - bfe_top
     - 10,492
     - 3,799
     - 1,823
     - 0.8%
     - 29
     - 10 ps
   * - bfe_slice
     - 12,734
     - 5,226
     - 5,584
     - 13.3%
     - 17
     - 3 ps
   * - bfe_copy
     - 9,640
     - 5,516
     - 2,363
     - 0.3%
     - 18
     - 13 ps

Area includes the macros (two fakeram_256x128 and one fakeram_256x64 per
slice, one fakeram7_256x32 in the copy builder). The whole design holds
10,492 + 4 x 12,734 + 9,640 = 71,068 synthesized cells, before the scan swap,
taps and repair buffers. The placed slice holds 17,142 cells with its taps.
Every flop of a partition drives its readers through QN, so pass-through
stations such as ``disp_data`` to ``disp_out`` cost one inverter a bit.

From ``build/bfe_slice/synth/vt.rpt`` and ``cells.rpt``::

    RVT     10658  83.7%
    LVT       383   3.0%
    SLVT     1690  13.3%
     4975     1450.710   DFFHQNx1_ASAP7_75t_R

Worst paths
-----------

The estimate includes wires and the clock tree but not the derates or
placement, so each of these will miss after placement unless the RTL gains a
register on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Arrival / required (ps)
   * - bfe_slice
     - ``disp_data`` (dispatch station) through the first-set search into
       ``u_loop.position`` on the queue bypass
     - 831 / 835
   * - bfe_slice
     - ``u_loop.remaining`` to the enables of the queue slots' clock gates
     - 667 / 672
   * - bfe_copy
     - lane FIFO ``occupancy`` through the arbiter to the label RAM address
     - 796 / 809
   * - bfe_top
     - ``u_frontend.u_label.out_label`` to ``u_frontend.u_lookup.out_reason``
       (label block compare)
     - 842 / 852
   * - bfe_top
     - ``u_config.probe`` to ``u_config.overlap`` (label range overlap)
     - 824 / 835
   * - bfe_top
     - 32-bit ``u_config.headers`` and ``drops`` counters
     - 832 / 843

Checks
------

- The equivalence check proved each synthesized netlist equal to the RTL with
  ``scan_en`` held at 0, and the placed slice netlist with its scan flops as
  well.
- The early sign-off run passed lock, sdc, constrained and exceptions on every
  level (``signoff run --early`` on the synthesized netlists, and on the placed
  DEF of the slice). The top was judged with the partitions' placement views.
  These runs took stand-in design descriptions outside the repository.
- The crossings check, run on an unplaced DEF of the top netlist, found every
  crossing listed after one name was corrected (the core-in-reset flag is
  ``u_config.offline``).

Not checked
-----------

- All figures are estimates: the SRAM views are typical only, clocks are
  ideal, and hold is not timed at synthesis.
- The top's paths into and out of the partitions were not timed at
  synthesis, where the partitions are black boxes.
- The design and bench checks did not run, because the design descriptions
  under ``designs/`` do not exist yet.

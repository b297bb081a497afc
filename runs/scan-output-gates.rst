Scan 2: gated scan outputs and half-period scan budgets
=======================================================

Each core chain ends in a lockup latch (DLLx1) that opens while ``core_clk`` is
low, so the path from the latch to ``scan_out`` starts on the falling edge. In
the functional mode it met no 445 ps output budget (-131.3 ps in the slice and
-130.6 ps in the copy builder at placement, -148.1 ps and -144.9 ps routed),
although the chains carry no function there. The latch does not depend on
``scan_en``, so holding ``scan_en`` at 0 did not remove the path either. At the
top, ``scan_en`` missed its 445 ps budget by 169.3 ps into ``u_copy``, whose
own enable tree takes about 340 ps, and the top's equivalence failed at
``u_slice0.scan_in[7]``.

Fix
---

- The stitch places an AND2x2 (``scan_out_gate_K``) beside each ``scan_out``
  pin of a chain that ends in a lockup latch, between the chain and the port
  buffer, with the buffered ``scan_en`` as its second input. At the top the
  core chains get the gate behind ``u_copy``'s ``scan_out``. Chain 8 has no
  latch and no gate. With ``scan_en`` held at 0 the port is a constant, so the
  functional mode has no path to time, and the netlist now matches the RTL's
  tied-low ``scan_out``. The gate is listed in ``scan_chains.tsv`` as kind
  ``gate``.
- The constraints give the scan ports the budgets below. The half period after
  the falling edge, 417 ps after the uncertainty, is split as 167 ps on the
  latch side (latch, gate and port buffer, about 130 ps at SS), 28 ps of
  channel wire as on the other ports, and 222 ps on the flop side. The flop side
  also holds the hold delay cells that the zero minimum budget calls for, about
  165 ps at SS.
- The equivalence setup ties the partitions' ``scan_in`` pins low in both the
  reference and the netlist.
- The shift check holds ``scan_en`` low for 4 cycles after the shift, and every
  gated ``scan_out`` must read 0 in all of them.
- The floorplan check accepts a flop without scan only where the stitch's chain
  report lists it as a synchronizer first stage (DFFHQN) or as a reset
  synchronizer flop with an asynchronous reset (DFFASRHQN).

.. list-table:: Scan port budgets (ps, against the mean clock arrival)
   :header-rows: 1

   * - Port
     - Level
     - Functional, flow (scan_en free)
     - Functional, scan_en held at 0
     - Shift
   * - ``scan_in``
     - partitions
     - 640
     - 640
     - 4,000
   * - ``scan_out``
     - partitions
     - 250
     - 445, constant
     - 4,000
   * - ``scan_en``
     - partitions
     - 445
     - 445, no path
     - 4,000
   * - ``scan_in[7:0]``
     - top
     - 445
     - 445
     - 4,000
   * - ``scan_out[7:0]``
     - top
     - 0
     - 445, constant
     - 4,000
   * - ``scan_en``
     - top
     - 0
     - 445, no path
     - 4,000

At the top, ``scan_out`` is sampled outside the block only at the shift clock
and ``scan_en`` changes only between shift and capture, so neither takes an
outside delay at the functional period. The top's tree then reaches the
partitions' ``scan_en`` pins well inside their own 445 ps. Where ``scan_en`` is
held, the ports keep the 445 ps budget that the sign-off configuration sets
for every functional port.

A first split gave each side 195 ps (``scan_in`` at 667 ps, ``scan_out`` at
222 ps). The routed slice then missed at a first flop of a chain, behind two
hold cells::

                      667.0  880.1 v input external delay
     1    1.0   15.7    1.9  882.0 v scan_in[5] (in)
     1    0.7   29.0   79.8  961.8 v hold6181/Y (HB3xp67_ASAP7_75t_R)
     1    0.8   30.0   85.0 1046.8 v hold6182/Y (HB3xp67_ASAP7_75t_R)
                             -7.83   slack (VIOLATED)

With 640 ps the same endpoint has 18.3 ps to spare.

Results
-------

We placed the slice with ``make place-bfe_slice``, which also times it in both
modes at SS and FF. The routed partitions and the top come from a full run of
the same flow inputs in a separate build folder, with the RTL of a few commits
earlier. The flow reading is the level's own constraints with ``scan_en`` free,
as the flow repairs against them. The functional and shift readings are the
mode files, with ``scan_en`` held.

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - Level and stage
     - Reading
     - Before
     - After
   * - bfe_slice, placed
     - flow
     - -131.3 (``scan_out``)
     - +34.2 (``lane_out[1088]``), ``scan_out`` +35.1
   * - bfe_slice, placed
     - functional
     - -131.3 (``scan_out``)
     - +34.2 (``lane_out[1088]``)
   * - bfe_slice, placed
     - shift
     -
     - +840.6 (``scan_out[7]``)
   * - bfe_copy, placed
     - flow
     - -130.6 (``scan_out``)
     - +32.3 (``scan_out[4]``)
   * - bfe_slice, routed
     - functional
     - -148.1 (``scan_out``)
     - +18.3 (``scan_in[5]``)
   * - bfe_copy, routed
     - functional
     - -144.9 (``scan_out``)
     - +33.4
   * - bfe_top, placed
     - flow
     - -503.8 (``scan_out``)
     - -200.6 (``scan_out``)
   * - bfe_top, placed, away from ``scan_out``
     - flow
     - -169.3 (``u_copy/scan_en``)
     - +21.6 (``u_copy/scan_en``)
   * - bfe_top, after the clock tree
     - flow
     -
     - +15.1 (``scan_out[6]``)
   * - bfe_top, routed
     - functional
     -
     - +53.1 (``u_slice2/scan_in[5]``)
   * - bfe_top, routed
     - shift
     -
     - +526.5

The slice's ``scan_out`` path in the flow reading now reads::

                 0.0  444.5  444.5   clock core_clk (fall edge)
     1    0.6   16.4   64.4  508.9 v scan_lockup_7/Q (DLLx1_ASAP7_75t_R)
     1    0.8   12.4   33.3  542.2 v scan_out_gate_7/Y (AND2x2_ASAP7_75t_R)
     1    5.5   29.6   34.1  576.2 v _19085_/Y (BUFx2_ASAP7_75t_L)
                     -250.0  612.0   output external delay
                               35.1   slack (MET)

The path from ``scan_en`` through the gate has 60.2 ps, because the gate hangs
on the first buffer of the enable tree, and ``scan_in`` has 131.0 ps before
the hold cells go in. In the functional mode file ``scan_out`` no longer
appears among the endpoints. In shift mode the scan ports keep 4,000 ps each
way, as the top's locked limits ask. Hold at placement reads -9.2 ps at SS and
-10.8 ps at FF on ``SI`` pins with ideal clocks, as before the change, and the
clock tree stage repairs it.

Checks after the change:

- ``make scan-check-bfe_slice``: PASS, 8 chains of 661 or 662 flops, every
  gated ``scan_out`` at 0 with ``scan_en`` low. ``make scan-check-cut`` still
  catches the cut link. The copy builder and the top with its partitions also
  pass.
- ``make eq-bfe_slice EQ_STAGE=place``: EQUIVALENT.
- ``make eq-bfe_top EQ_STAGE=place``, in the separate build folder:
  EQUIVALENT, with the five partitions' ``scan_in`` tied low on both sides. A
  copy of that netlist with one AND2 of the AHB slave changed to an OR2 gives
  NOT-EQUIVALENT, first at ``ahb_hreadyout``. The top's netlist in the main
  build was not checked again.
- The early sign-off runs of the placed slice and the placed top, in the
  separate build folder, pass their ``sdc``, ``constrained`` and
  ``exceptions`` checks with these budgets.
- The floorplan check passes on all three placed levels, and its bad-input
  test still fails where it should.

Open
----

- The top's placement still reads -200.6 ps on ``scan_out``, because the
  placement stage does no timing repair and the chains cross from ``u_copy``
  back to pins at the west end. Repair after the clock tree closes it. Pins
  above ``u_copy`` would take the crossing away.
- At the top, the hops from one slice's ``scan_out`` to the next slice's
  ``scan_in`` are timed through the partitions' timing views, which cannot show
  that the gates hold ``scan_out`` at 0. They are the top's worst functional
  paths, with 53.1 ps to spare.
- The top figures rest on partition views of typical-only SRAM models and are
  estimates. No full sign-off run was made, and flat timing across the levels
  was not run.

Sign-off 1: whole runs of every level
=====================================

We ran the sign-off command in full on bfe_slice, bfe_copy and bfe_top, one
level at a time, partitions first (``signoff run signoff/NAME.toml``, slice
and copy builder with 8 cores, the top with 6). Each run judges the routed
GDS, DEF and netlist in the func and shift modes at SS, TT and FF, the
testbench and its mutants on the RTL, and the gate-level simulation of the
synthesized and the final netlists. The layouts came from ``make layout``,
which took 2 min 42 s for all three levels on 4 threads from an empty build
folder.

It took four rounds. The faults that the first two found, and their fixes,
are below. The third round, at commit abda790, passed on every level. The
fourth changed the order of the scan chains to save hold cells, and passed
again at commit 2b357d3. Its figures are the README's.

Round 1
-------

- bfe_slice failed eight checks for one reason. The RAM clock hookup gave a
  buffer and its net the same name, so the final netlist did not read
  (``Cannot add cell `\u_mask_high.u_macro_clock' because a signal with the
  same name was already created``). The buffer now has a name of its own.
  The next run passed (27 checks).
- bfe_copy failed gatesim. From a random start state the slice's
  credit_overflow assertion fired at time 0, before any reset had reached
  either side, and the egress monitor took a descriptor in the first cycle::

    [0] %Error: bfe_slice_output.sv:135: Assertion failed in
        bfe_tb.dut.u_slice1.u_output.credit_overflow: 'assert' failed.
    BENCH FAIL at 0.889 ns (core cycle 1): descriptor for no accepted header

  The testbench now turns the design's assertions on at the first release
  of core_rst_n, and reads no egress output until the power-up reset has
  reached the registers. Later resets are checked as before.
- bfe_copy also failed structure on three unread inputs, table_in[6:4]. They
  carry the table partition field of slice 3's disp_out, which a table word
  does not use, and are listed under ``[[allow]]`` with that reason.
- bfe_top failed structure on 13 unread inputs (AHB address bits 1:0,
  htrans[0], hburst, hprot and the first label entry's traffic class), now
  listed with reasons. It failed equiv and rtl at u_slice0's scan inputs,
  which carried the top's chain where the RTL fed them from the scan_in
  ports. It also failed drc on two M4.S.2 markers inside u_copy::

    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at
    (396.60, 132.73) in bfe_top, (396.63, 132.73) in bfe_top

  An M5 strap ran 48 nm inside the label RAM's west edge, and its M4 via pads
  stood 32 nm from the RAM's pin wires. The deck runs on sampled windows, so
  we checked M4 horizontal spacing over the whole GDS of each level with a
  KLayout script of our own (not committed), which found five such places,
  all in u_copy. The RAM now steps west until no strap edge lies within
  0.1 um west or 0.3 um east of its edge, and the same script found none
  after the change.

Round 2
-------

- bfe_top failed equiv and rtl again, at the same pins. A gate with scan_en
  before u_slice0's scan inputs made them 0 in the layout, but the RTL still
  fed them from the scan_in ports, which the comparison leaves free. The RTL
  now ties them low, as it ties every scan output, and the layout's stitch
  takes the chain from the port. This was the last RTL change (commit
  8ee0105).
- bfe_top failed ir::

    fail drop/VDD: 1.3976 % (at most 1.2), 9.78 mV at clkbuf_4_0__f_core_clk
    (22.95, 106.92)

  The worst drops lay in the east half of the front end, where the rows ran
  up to 5.4 um to the nearest M7 strap pair. A second set of pairs now stands
  halfway between the first over the front-end region.
- The fabric chain's scan_out now has a gate too, so that no scan output
  shows an unknown register after power-up.

Round 3
-------

Every level passed at commit abda790.

.. list-table:: Sign-off figures, round 3 (slack in ps)
   :header-rows: 1

   * - Figure
     - bfe_slice
     - bfe_copy
     - bfe_top
   * - Checks passed
     - 27
     - 27
     - 29
   * - Setup, func SS
     - +19.7
     - +8.7
     - +43.6
   * - Hold, func FF
     - +14.5
     - +13.4
     - +14.5
   * - Setup, shift SS
     - +845.1
     - +850.6
     - +520.4
   * - Hold, shift FF
     - +14.5
     - +13.4
     - +14.5
   * - Power, mW (TT)
     - 18.0
     - 7.1
     - 83.8, with each partition at its own run's figure
   * - Static IR drop, VDD
     - 0.53% (limit 0.8%)
     - 0.27% (limit 0.8%)
     - 1.07% (limit 1.2%)
   * - Placed cells
     - 22,520
     - 18,411
     - 20,167
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.8%, 99.7%
   * - Mutants killed, all and control
     - 100%, 100%
     - 100%, 100%
     - 93.3%, 100%

The partitions' verdicts read ``SIGNOFF PASS bfe_slice: 27 passed`` and
``SIGNOFF PASS bfe_copy: 27 passed``, each with frozen, antenna, rebuilt,
levels, goals, faults and record not applicable. The top's verdict line::

    SIGNOFF PASS bfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's two surviving mutants are the one that holds bit 31 of the HEADERS
counter at 0, which only 2^31 headers could show, and the one that clocks one
queue entry of u_slice1 on the falling edge. In a simulation without delays
that entry then takes the same values half a cycle early, which shows only if
the entry were read at the edge that writes it. We argue that the load limit
never lets a full queue take a packet in the cycle its head leaves, but this
is reasoning, not a proof. Both survivors leave the top above the
specification's bar and are listed in the README.

Own checks on the same layouts (``make own-checks scan-check``):

- Flat timing: setup +45.4 ps at func SS, hold +6.6 ps at func FF, shift
  +523.0 ps and +6.4 ps. The bad inputs (a cut SPEF, a tightened period)
  failed as expected.
- Four-state reset check: PASS on the RTL, the synthesized and the final
  netlists, with no note on scan_out[8] now. The bad input failed.
- Scan shift check: PASS on every level, and the cut chain failed.
- Targets: PASS. SLVT is 14.2% of 128,658 cells, starting utilization 55.9%
  and 55.8%, the top 2.74:1 with channels of 8.208 um.

Hold cells
----------

A quarter of the round 3 cells were hold cells (31,875). We counted them by
the pin that each chain of hold cells ends on, with an odb script run on the
final databases (not committed): 45% ended on SI pins of scan flops, and 38%
sat behind port inputs. The same script split the slice's scan hops by the
clock gate behind each end: 2,088 of 2,923 hops between two gates' branches
had hold cells, and 2 of 2,354 hops within one branch.

Two trials on the budgets, in a separate build folder and not committed, left
the zero minimum delays in place:

.. list-table:: Budget trials on the partitions (hold cells)
   :header-rows: 1

   * - Trial
     - Minimum delays
     - bfe_slice
     - bfe_copy
   * - none, round 3
     - 0 on every port
     - 4,988
     - 6,167
   * - 1, round 3 chains
     - slice bus inputs 13 ps, bus outputs -10 ps
     - 4,874
     - not run
   * - 2, round 4 chains
     - slice bus inputs 25 ps, outputs -30 ps; copy lane and table inputs
       20 ps, credit outputs -30 ps
     - 3,586 (against 3,685)
     - 4,047 (against 4,270)

The port-input hold cells stay because the gated port registers are clocked
20 to 25 ps after the mean arrival that the budgets count from, and their
hold time and the 8 ps uncertainty come on top.

Round 4
-------

The stitch now keeps the flops behind one clock gate together inside each
window of four serpentine bands (commit 2b357d3). No RTL or constraint
changed. Hold cells fell from 31,875 to 22,961 and placed cells from 128,658
to 119,871:

.. list-table:: Cells and hold cells, round 3 against round 4
   :header-rows: 1

   * - Level
     - Cells, round 3
     - Cells, round 4
     - Hold cells, round 3
     - Hold cells, round 4
     - Scan hops between gates, round 4
   * - bfe_slice
     - 22,520
     - 21,236
     - 4,988
     - 3,685
     - 676 (468 with hold cells)
   * - bfe_copy
     - 18,411
     - 16,506
     - 6,167
     - 4,270
     - 2,005 (1,147)
   * - bfe_top
     - 20,167
     - 18,421
     - 5,756
     - 3,951
     - 835 (586)

Every level passed again, and runs/signoff.csv holds these figures, written
by ``--record``:

.. list-table:: Sign-off figures, round 4 (slack in ps)
   :header-rows: 1

   * - Figure
     - bfe_slice
     - bfe_copy
     - bfe_top
   * - Checks passed
     - 27
     - 27
     - 29
   * - Setup, func SS
     - +14.6
     - +14.6
     - +36.9
   * - Hold, func FF
     - +13.1
     - +13.7
     - +17.9
   * - Setup, shift SS
     - +836.2
     - +847.6
     - +504.6
   * - Static IR drop, VDD
     - 0.32%
     - 0.27%
     - 1.08%
   * - Power, mW (TT)
     - 18.0
     - 7.1
     - 83.9

Own checks on the round 4 layouts: flat timing +30.9 ps setup at func SS and
+8.7 ps hold at func FF (shift +499.7 and +8.5 ps), the four-state reset
check, the scan shift check and the targets all pass (SLVT 15.5% of 119,871
cells), and each bad input fails. The top's mutants are as in round 3.

The top's checks in round 4, as printed but without their times::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS bfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit b1c1d19, with an empty build
folder, rebuilt every level, ran the own checks and the scan shift check, and
gave SIGNOFF PASS on bfe_slice, bfe_copy and bfe_top, with each record check
within the committed figures. It took 27 minutes. ``.ci/run`` in another
fresh clone of the same commit, with an empty HOME, passed.

The deck's windows were also drawn with ``--seed 2`` and ``--seed 3`` on the
slice and the copy builder (``--only drc``), and every draw passed. The top's windows were drawn once more with ``--seed 2`` (138 other windows
of its 688), and that draw passed too.

Not checked
-----------

- The deck runs on a sample of windows (138 of 688 at the top). Beyond it, we
  searched only M4 horizontal spacing over the whole of each GDS, with the
  diagnostic script of round 1, which found nothing in the round 3 and
  round 4 layouts.
- ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and vias
  to the cells' pins and extracted no devices.
- The SRAM views are typical only, and their power is the configuration's
  figure, so RAM paths, power and IR drop are estimates.

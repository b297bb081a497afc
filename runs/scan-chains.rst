Scan 1: chains stitched after global placement
==============================================

The flops become SDFH at the floorplan, and the placement stage stitches them
right after the first global placement (``flow/lib/scan_stitch.tcl``, with
each level's chain settings in ``flow/LEVEL/scan.tcl``). Each partition has
eight core chains whose lengths differ by one flop at most. A chain takes a
stripe of the flops, west to east, runs south through the western half of the
stripe and back north through the eastern half, since every scan pin is on the
north edge, and ends in a lockup latch (DLLx1, open while ``core_clk`` is low)
placed beside its ``scan_out`` pin. At the top, chains 0 to 7 run through an
eighth of the top's core flops and a lockup latch beside the ``scan_in`` pins of
``u_slice0``, then through the four slices and ``u_copy``, whose ``scan_out[k]``
drives the top's ``scan_out[k]``. Chain 8 holds the fabric-domain flops and
needs no latch. SDFH has only QN, so a chain with an odd number of flops
returns its pattern inverted.

Some flops stay out of the chains:

- The 32 flops of the two 16-stage reset synchronizers keep their asynchronous
  set (DFFASRHQNx1), which no scan flop has. The reset pins are held inactive
  while the chains shift, so the synchronizers settle to 0 after 16 clocks.
- The first stage of each two-flop synchronizer (``u_config.u_request_sync``,
  ``u_ahb_slave.u_acknowledge_sync``, ``u_ahb_slave.u_offline_sync``) is found
  as a flop whose data comes from a register of the other clock and which feeds
  only the next flop of its own clock. It goes back to a DFFHQNx1, so it samples
  the crossing in every mode and no chain can end on it. The held access and
  response registers also take data from the other clock, but they feed logic
  and stay in the chains.

Placement repair builds the ``scan_en`` tree after the stitch. At placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers and inverters
     - Sinks (SE pins, clock gates, partitions)
     - Largest fanout
     - Worst slew at a sink (limit 320 ps)
   * - bfe_slice
     - 329
     - 5,308
     - 64
     - 172.5 ps
   * - bfe_copy
     - 339
     - 5,534
     - 32
     - 161.5 ps
   * - bfe_top
     - 204
     - 3,939
     - 48
     - 200.8 ps

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Estimated wire a chain
   * - bfe_slice
     - 0 to 7
     - 661 or 662 (5,291 in all)
     - 947 to 1,023 um
   * - bfe_copy
     - 0 to 7
     - 689 or 690 (5,516 in all)
     - 894 to 976 um
   * - bfe_top, own flops
     - 0 to 7
     - 477 or 478 (3,822 in all)
     - 1,379 to 1,712 um
   * - bfe_top, own flops
     - 8
     - 85
     - 177 um
   * - bfe_top with the partitions
     - 0 to 7
     - 3,810 to 3,816
     -

The top's wire includes the return from ``u_copy`` to the ``scan_out`` pins at
the west end, about 375 um a chain. Chain 7 of the top is the longest, because
its stripe takes the reset tree's partition registers, which stand in the north
strip beside the partitions.

Shift check
-----------

``make scan-check-LEVEL`` writes the placed netlist of the level, and for the
top those of the partitions too, and runs it in the simulator in four states
from X with the kit's cell models, ``scan_en`` high and the resets inactive. A
pseudo-random bit stream goes into every ``scan_in``, and each ``scan_out`` must
repeat it after exactly the chain's count of flops, inverted when that count is
odd, for the last 256 cycles and every cycle after the first bit arrives. The
check also counts the scan flops, lockup latches and plain flops of each
netlist against the chain tables.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Cycles
     - Result
   * - bfe_slice
     - 8
     - 926
     - PASS, 5,291 of 5,291 scan flops in chains
   * - bfe_copy
     - 8
     - 954
     - PASS, 5,516 of 5,516
   * - bfe_top with its partitions
     - 9
     - 4,080
     - PASS, 3,907 of 3,907 in the top, 35 flops without scan

``make scan-check-cut`` ties low the scan input of flop 300 of chain 3 in a
copy of the slice's netlist, and passes only if the check fails there::

    scan: the scan input of u_queue.slot[1].data[203]$_DFF_P_ (chain 3, flop 300) is tied low in build/scan/cut/bfe_slice_cut.v
    3      bfe_slice 661    661         -         -  FAIL
    FAIL: chain 3: scan_out never repeats scan_in (first known bit at cycle 361, last bits 0000000000000000)
    scan shift check: FAIL
    the cut link was caught

The simulation has no delays, so it shows the order, length and polarity of
each chain, not its timing. The kit has models for its RVT cells only, and the
LVT and SLVT cells run on the RVT models under their names.

Equivalence
-----------

The placed netlists of both partitions are equivalent to the RTL with
``scan_en`` held at 0 (``make eq-bfe_slice EQ_STAGE=place``, and the same for
``bfe_copy``). The top is not, because the partitions are compared at their
pins and ``u_slice0``'s ``scan_in`` now comes from the top's lockup latches::

    Found difference for PO: u_slice0.scan_in[7] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

With the partitions' ``scan_in`` pins tied low in both the reference and the
netlist, which ``scan_en`` at 0 allows, the same job is equivalent. The
equivalence setup of the top has to do this before the top can pass.

Timing at placement
-------------------

Each level was placed twice from the same floorplan, with and without the
stitch, and timed at the functional period with ``scan_en`` free, as the
flow's constraints time it, with ideal clocks. The partitions' views at the top
are those of the stitched partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup before
     - Worst setup after
     - Worst setup away from scan_out
     - Worst hold before
     - Worst hold after
   * - bfe_slice
     - +35.0 ps
     - -131.3 ps
     - +34.2 ps
     - +8.4 ps
     - -9.3 ps
   * - bfe_copy
     - +106.2 ps
     - -130.6 ps
     - +105.8 ps
     - +11.8 ps
     - -8.9 ps
   * - bfe_top
     - -169.3 ps
     - -503.8 ps
     - -169.3 ps
     - +9.5 ps
     - +0.6 ps

Stitching costs the other paths nothing. The new misses are all on
``scan_out``. The lockup latch opens on the falling edge, so in the functional
mode the path to ``scan_out`` starts half a period late, and the output budget
of 445 ps cannot hold it::

                 0.0  444.5  444.5   clock core_clk (fall edge)
     1    0.9   19.8   66.9  511.4 v scan_lockup_4/Q (DLLx1_ASAP7_75t_R)
     1    5.4   29.1   36.2  547.7 v _19082_/Y (BUFx2_ASAP7_75t_L)
                     -445.0  417.0   output external delay
                             -131.25   slack (VIOLATED)

The routed partitions with these chains read -148.1 ps (slice) and -144.9 ps
(copy builder) there at SS in the functional mode, with ``scan_en`` held at 0,
since the latch does not depend on it. At the top the path from ``u_copy``
crosses the die back to the west end and misses by about 504 ps. In shift mode
the routed partitions have 852.4 ps and 855.6 ps to spare at SS. The new hold
misses are on SI pins with ideal clocks. After the clock tree and hold repair
the routed slice holds with 9.2 ps and the copy builder with 6.6 ps at FF in
shift mode. The top's misses away from ``scan_out`` are on ``scan_en`` into the
partitions and are there without the stitch too.

Open
----

- ``scan_out`` in the functional mode needs a budget for a path that starts on
  the falling edge, or no functional check, because the chains carry no
  function there. The constraints still give it 445 ps.
- ``scan_en`` at the functional period misses at the top by up to 169.3 ps into
  ``u_copy``. Signoff holds it constant in the functional mode, so only the
  flow's own timing sees it.
- The top's equivalence and the floorplan check's chain rule, which counts the
  three synchronizer first stages as plain flops, need the changes above.
- Not run: the early sign-off run, which stops for want of the design file, and
  the crossings check, which needs the final layout.

Sign-off 2: hold cells, clock balance and the surviving mutants
================================================================

The layouts of Sign-off 1 (round 4, commit 2b357d3) passed every check, but
22,961 of their 119,871 placed cells were hold cells, the partitions' registers
arrived 12 to 33 ps ahead of the top's own, and two of the top's mutants
survived. This record follows the causes, the trial builds that sorted them
out, and the whole sign-off runs of the result. RTL did not change. Trial
builds ran in scratch work trees with their own build folders, on the same
netlists, and are not committed.

Hold budgets
------------

The partitions' minimum input and output delays were 0 ps from the mean clock
arrival. A receiving port register behind a clock gate is clocked after the
reference register, and the early and late derates and the 8 ps uncertainty
come on top, so nearly every port input took hold cells. We measured the
launch side on the round 4 layouts, as the hold slack of each output at FF
with a minimum output delay of 0 (the figures are in Partition port budgets,
Hold). Each bus now holds a share of that launch: the driver guarantees it
with a negative minimum output delay, and the receiver takes the share plus
the 8 ps that the driver's own check already counts. The sign-off
configurations carry the same minimums per port group. The first whole run of
the slice failed sdc until they did::

    fail input_delay/func: ... disp_in[0], disp_in[100], disp_in[101] and 325 more: [0.053, 0.445] ns
    against the mean clock arrival at SS (min at most 0, max at least 0.445)

Trial builds of both partitions, hold cells in the final databases:

.. list-table:: Partition trials (hold cells)
   :header-rows: 1

   * - Trial
     - bfe_slice
     - bfe_copy
   * - round 4
     - 3,685
     - 4,270
   * - tree skew limit 10 ps, nothing else
     - 3,311
     - not run
   * - shares from the launch (lanes 15 ps), hold margin 10 ps
     - 3,259
     - 4,436
   * - the same, hold margin 5 ps
     - 3,031
     - 2,797
   * - shares 55/30/45/40/45 ps (dispatch, lanes, done, drain, credits)
     - 2,856
     - 2,316
   * - lanes 40 ps, tree skew limit 20 ps
     - 2,629
     - 1,114
   * - lane 0 at 25 ps, the other lanes at 40 ps
     - 2,540
     - 1,615
   * - shares 45/35/40/35/40, lane 0 at 20 ps
     - 2,740
     - 2,097
   * - shares 45/30/40/35/40, receivers add the 8 ps uncertainty
     - 2,256
     - 1,349
   * - the same, constraints read again once parasitics stand
     - 2,250
     - 1,126
   * - the same, hold repair pads only the ends under the margin
     - 688
     - 884
   * - the same, lanes 40 ps (final)
     - 641
     - 350

The largest step was not a budget. On the top's global routes the hold
repair reported 17 ends under the 5 ps margin and then put in 1,421 hold
cells: by default it also pads ends that already meet the margin. The flow's
hold repair now pads only the ends under the margin (a hook in tools/). The
layout stages also read the constraints again once parasitics are estimated
or extracted, because the port budgets count from the register nearest the
mean arrival, which the constraints pick from the timing as it stands.

Gated branches
--------------

The tree builder reported 8.6 ps of skew in round 4, counting the clock gates'
branches apart. Flat timing now writes the mean arrival of every clock gate's
registers (branches.tsv) and the spread of those means by level. In round 4
the slice's branches lay 15.6 ps apart at FF and the copy builder's 9.3 ps, and
a scan hop from an early branch to a late one took hold cells. With the
partitions' trees built to a skew limit of 20 ps in place of 30, the spread is
10.2 ps (slice) and 5.7 ps (copy builder) at FF in the final layouts. A limit
of 10 ps brought the slice to 7 ps, but its insertion grew by 20 ps and setup
fell, so we kept 20. The chains stay ordered by gate.

Clock balance
-------------

In round 4 the slices' registers arrived 33 ps (SS) and 19 ps (FF) before the
top's, and u_copy's 22 and 12 ps before. The tree builder clocks a
partition's pin early by about its clock to output, not by its insertion.
Each partition's timing view now carries its mean register arrival as the
clock pin's tree path, and after the tree is built the top's flow measures
each partition's arrival (pin plus view) against the top's mean. Where a
partition comes late, each branch that leaves its clock path towards the top's
registers takes a delay buffer; where it comes early, delay buffers go before
its pin. In the final layout the first rule delayed two branches. An attempt
to feed late partitions from earlier tree nets instead made them later, since
those nets lie far from the pins, and was dropped.

.. list-table:: Mean register arrival against the top's, flat timing, func mode (ps)
   :header-rows: 1

   * - Partition
     - Round 4, SS
     - Round 4, FF
     - Final, SS
     - Final, FF
   * - u_slice0 to u_slice3
     - -33.8 to -32.6
     - -19.1 to -17.6
     - +3.3 to +4.4
     - +2.1 to +3.5
   * - u_copy
     - -21.9
     - -12.1
     - -6.3
     - -7.2

The target check now fails where a partition lies over 10 ps from the top
at either corner. It failed on the round 4 layouts, and on an intermediate
top whose slices came up to 17.5 ps late.

Surviving mutants
-----------------

The sign-off command forbids a bench from reaching inside the design (its
``bench/inside`` rule), so the bench cannot preload the HEADERS counter or
assert on queue registers by name. We tried the preload in a scratch copy and
the design check failed on it.

- The queue entry clocked on the falling edge (top mutant 19) is now killed
  through the ports. A bench section pulses scan_en between rising edges while
  the queues are full and a label write leaves a foreign word on the dispatch
  stations. A clock gate takes scan_en only while its clock is low, so on the
  correct design nothing changes, and the gate of the mutated entry opens on
  the falling edge and takes the station's word. The interface now states
  that scan_en acts only at rising edges. On a scratch copy with slot 3's gate
  on the inverted clock, the new section failed and the old bench passed.
- HEADERS bit 31 held at 0 (top mutant 15) still survives in the sign-off
  run: the counter is read-only over AHB-Lite and 2^31 headers are out of
  reach. A unit bench of our own (``make counter-test``, in CI) preloads the
  counter's segments below the carry into bit 31 and the wrap, counts through
  them in three spacings and checks every settled value. On a copy with bit 31
  held at 0 (``make counter-test-bad``) it fails::

    COUNTER FAIL at cycle 1293: settled cycle: value 00000003, expected 80000003

Whole runs
----------

Two rounds of whole runs, one level at a time, partitions first. Round 5, at
commit a6f3013 (shares with the receivers' 8 ps, before the repair hook),
passed on every level: slice 28 checks, setup +24.2 ps, hold +13.1 ps; copy
builder 28, +24.0 and +8.7 ps; top 29, +14.2 and +14.2 ps. Round 6 is the
final one and its figures are the README's.

Round 6 passed on every level, on the layouts of commit d6c2618 (the slice in
6 min, the copy builder in 7, the top in 15). The slice and the copy builder
now pass 28 checks, since the die-area goal joined their limits. Against
round 4 of Sign-off 1:

.. list-table:: Round 4 against round 6
   :header-rows: 1

   * - Figure
     - bfe_slice, 4
     - bfe_slice, 6
     - bfe_copy, 4
     - bfe_copy, 6
     - bfe_top, 4
     - bfe_top, 6
   * - Checks passed
     - 27
     - 28
     - 27
     - 28
     - 29
     - 29
   * - Setup, func SS (ps)
     - +14.6
     - +39.9
     - +14.6
     - +35.8
     - +36.9
     - +49.4
   * - Hold, func and shift FF (ps)
     - +13.1
     - +8.2
     - +13.7
     - +7.3
     - +17.9
     - +7.8
   * - Static IR drop, VDD
     - 0.32%
     - 0.42%
     - 0.27%
     - 0.33%
     - 1.08%
     - 0.91%
   * - Power at TT (mW)
     - 18.0
     - 18.2
     - 7.1
     - 7.1
     - 83.9
     - 84.7
   * - Placed cells
     - 21,236
     - 17,990
     - 16,506
     - 12,574
     - 18,421
     - 15,216
   * - Hold cells
     - 3,685
     - 641
     - 4,270
     - 350
     - 3,951
     - 801
   * - Cell area (um2)
     - 3,270.8
     - 3,048.4
     - 2,982.6
     - 2,719.5
     - 2,732.5
     - 2,542.9

The top's power counts each partition at its own run's figure. The top's
VSS rail drops 1.09% (limit 1.2%). Setup gained where the hold cells left the
port paths: the copy builder's worst functional path, lane_in to a lane
FIFO's occupancy, has +39.2 ps at SS in the sign-off run, and the tightest
paths of both partitions are now scan_in to the first flop's SI, which func
mode times with the 640 ps scan budget. The top's verdict line::

    SIGNOFF PASS bfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutants: 29 of 30 caught, 20 of 20 control; the survivor is 15::

    survivor 15 (all): rtl/bfe_config_counter.sv:30: u_config.u_headers.g_segment[3].part[7]
    stuck at 0 in 'part <= part + 1'b1;'

Own checks on the round 6 layouts (``make own-checks scan-check hold-cells
hold-cells-bad counter-test counter-test-bad bus-plan``): flat timing passes
at func SS (setup +52.3 ps) and FF (hold +10.1 ps) and in shift (+489.5 and
+10.1 ps), the target check passes with the clock balance above, the scan shift
check passes on every level, the counter bench passes, and each bad input
fails. ``make hold-cells`` fails on the top alone:

.. list-table:: Hold cells by class, round 6 (make hold-cells)
   :header-rows: 1

   * - Level
     - Placed cells
     - Hold cells
     - Share
     - Port input
     - Scan input
     - RAM input
     - Port output
     - Other
   * - bfe_slice
     - 17,990
     - 641
     - 3.6%
     - 14
     - 52
     - 223
     - 304
     - 48
   * - bfe_copy
     - 12,574
     - 350
     - 2.8%
     - 26
     - 292
     - 29
     - 0
     - 3
   * - bfe_top
     - 15,216
     - 801
     - 5.3%
     - 750
     - 37
     - 0
     - 0
     - 14

The top's remainder sits behind its own input ports (headers and AHB-Lite),
whose minimum input delay of 0 is the specification's, against gated capture
registers clocked after the reference register. The slice's RAM inputs keep
223 cells, because the RAM views ask 50 ps of hold and the RAMs are clocked
from a leaf late in the tree, which their write paths need for setup.

Rebuilt from a clean checkout
-----------------------------

``make -j3 THREADS=4 signoff`` in a fresh clone of commit 237ea45, with an
empty build folder, rebuilt every level, ran the own checks and the scan
shift check, and gave SIGNOFF PASS on bfe_slice (28), bfe_copy (28) and
bfe_top (29), each with its record check within the committed figures, in
31 minutes (exit 0). The first attempt, at commit 2564a19, stopped at once:
no rule named the final stage's SPEF, which the flat timing netlists wait
for, so make could not order them behind the layout. Commit 237ea45 adds it.

Not checked
-----------

- The trial builds were judged by their own final timing and hold-cell
  counts, not by the sign-off command.
- DRC is judged on the command's sampled windows, as in Sign-off 1.

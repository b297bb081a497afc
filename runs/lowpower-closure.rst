Low-power part: closure runs
============================

The low-power part is release 1.2 with its RAM clocks gated (eco/
macro_clock_gates.patch), built by ``make GRADE=lp`` at 889 ps in the
outlines of 1.0. This note gives the layouts that led to the committed flow
settings, in the order they were run, each with the cause found in its
reports and the fix that went into the next run. The figures are the flow's
own timing at the final stage (SS setup, FF hold) unless a sign-off run is
named. The runs were made at THREADS=4 in build/grade_lp and in scratch
copies of it; only the last one is committed.

Gate drive and the top's clock tree
-----------------------------------

The first layout kept the RTL's ICGx1 in front of each RAM and hung it
where release 1.2 hangs the RAM's own copy of a leaf buffer. The partitions
closed (+20.0 and +29.3 ps), but the top fell from +50.4 to +11.1 ps and its
tree grew from 10 to 17 levels (348 buffers against 277). The partitions'
timing views had the cause: their max_clock_tree_path rose from 229 to
385 ps (slice) and from 180 to 341 ps (copy builder), because the ICGx1
took 197 ps at SS to drive the RAM's 25 fF clock pin::

   24.6  146.8 ^ u_loop.u_packet_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  197.1 1250.2 ^ u_neighbor_ram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The top's tree builder balanced its registers to that latest sink, 140 ps
later than release 1.2's, and each partition then took the limit of six
delay buffers on its clock pin, which cost the half-period scan hops
between partitions 40 ps. A rerun of the same top with release 1.2's views
gave 11 levels and no delay buffer, which confirmed it. The flow now swaps
a RAM's gate for ICGx8DC_ASAP7_75t_SL (about 31 ps into 35 fF at SS): the
views came back to 234 and 187 ps, and each partition took one buffer.

Where the gate stands
---------------------

Hung at the leaf's own input, the gate clocked the RAMs 29 to 31 ps after
the slice's mean register arrival (release 1.2: 7 to 11 ps), and hold
repair put 521 cells on the RAMs' inputs against 223. One buffer higher up
the tree the RAMs are clocked a few ps ahead of their registers, and the
slice's RAM input hold cells fell to 259 (281 in the committed layout).

Setup margin at the top
-----------------------

With the gates fixed the top read +2.9 ps: a lockup latch at the west end
of chain 7 fed from the last flop of that chain, which timing-driven
placement had moved 318 um east to its partition's reset pin, through six
slew buffers. Repair had stopped at zero slack. The part asks repair for
25 ps of setup margin at every level (setup_margin), which the
specification's 20 ps for metal ECOs calls for, and the top rose to +32.6 ps
in the flow and +46.5 ps at sign-off.

Hold cells at the top
---------------------

With release 1.2's top clock settings the top took 1,843 hold cells, 11.2%
of its placed cells, 1,699 of them on the input ports. The grade's settings
(header entries' gates one buffer up the tree, 10 ps skew limit) brought
that to 845 (5.5%), and the committed layout, with the partition clock
margin below, has 756 (4.9%, 645 on the input ports), under the 5% target.

Static IR drop of the slice
---------------------------

The slice's sign-off run failed IR at 0.90% (VSS) and 0.83% (VDD) against
0.8%, at clkbuf_4_1__f_core_clk (45.144, 97.2 um). That is the west end of
the channel between the two mask RAMs, whose rails reach the first M5 strap
pair 3.7 um in, since the straps in the RAMs' halos stop there (the same
spot set the 0.42% of release 1.2 and the 0.33% of the grade). The part's
slice moves the M5 straps (m5_strap_offset 0.95 in place of 2.7) so that
the channel's two pairs stand about 1.9 um inside either end. The slice
then read 0.39%, power 10.54 mW.

Setup of the slice's scan inputs
--------------------------------

The slice's sign-off run gave +18.4 ps against the part's 20 ps, on
scan_in[7] to a lane station's SI pin: release 1.2's zero minimum budget
on scan_in takes hold cells between the pin and its first flop, and the
route stage sizes them to 10 ps of margin (20.0 ps of hold left on that
path at FF). With a hold margin of 3 ps the slice read +24.6 ps of setup
and +5.9 ps of hold at sign-off, and 543 hold cells (3.0%) against 616.

Partition clock arrival
-----------------------

The target check (``make GRADE=lp check-targets``) then failed: the copy
builder's and slice 0's registers arrived 12.4 and 10.8 ps after the top's
at SS against 10 ps. Routing clocks the partitions 16 to 20 ps later
against the top than the tree stage estimates, and a BUFx4f delay step is
15 to 25 ps, so a buffer that leaves a partition just ahead at the tree
stage puts it past the target. The balance now keeps each partition at
least 7 ps ahead (partition_clock_margin) and takes out a buffer that
leaves less. In the committed layout the copy builder takes no buffer and
each slice one, and the check passes with the partitions' registers 5.3 ps
ahead of the top's to 1.4 ps behind at SS, and 6.0 to 0.3 ps ahead at FF.
Flat timing passes at both corners in both modes (func setup +65.8 ps at
SS, hold +7.7 ps at FF).

Partitions' skew bound
----------------------

One layout kept everything above and raised the partitions' -max_skew from
20 to 30 ps (scratch copy, not committed). The slice's tree fell from 360
to 198 buffers. Hold cells rose from 543 to 736 in the slice and from 381
to 492 in the copy builder, flat hold at FF fell from +7.7 to +7.1 ps (func)
and +6.3 ps (shift), and the slice's flow setup rose from +21.2 to
+31.7 ps. A sign-off power run on that slice (``signoff run
signoff/bfe_slice_lp.toml --only power`` in the scratch copy) read
10.31 mW against 10.54 mW, 0.93 mW for the four slices. It was measured
after the release's sign-off runs had started, and is not in the release.

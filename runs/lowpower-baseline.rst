Low-power part: baseline of release 1.2
=======================================

The low-power part gates the clock of each SRAM macro by its accesses. The
macros' Liberty views charge about 1.345 pJ on every clock edge whether ce_in
is high or not, so each of the 13 macros now draws about 3.03 mW of internal
power at 1.125 GHz, however seldom it is read. We took the baseline from the
sign-off runs of release 1.2 in build/signoff (signoff 1.6d, power at TT on
the bench workload, DEFs bfe_slice 247895b52a52, bfe_copy 7c1c4540f07d and
top 0d0e442700c7, as released) with ``make power-detail``, which runs:

::

   python3 scripts/power_detail.py build/signoff/bfe_slice build/signoff/bfe_copy build/signoff/bfe_top-metal

Its groups are those of ``make power-breakdown``, and it fails unless every
split below adds up to its group and to the report within 1e-6 mW. The RAM
figures rest on the abstract fakeram views and on the stated macro power, so
they are estimates.

Where the power is
------------------

The whole design in mW, with each partition instance opened:

::

   group           top own  slices x4  copy builder   design  share
   RAMs              0.000     64.390         4.165   68.554  80.9%
   clock network     1.405      2.996         0.894    5.295   6.3%
   registers         2.350      3.096         1.569    7.014   8.3%
   other logic       0.956      2.368         0.509    3.833   4.5%
   sum               4.710     72.849         7.137   84.696

The 68.554 mW of the RAMs is 39.393 mW of internal power, 0.486 mW of
switching, 1.676 mW of leakage and the 27.000 mW that power.macro_mw adds.
One instance of each macro, in mW, with the activity of its ce_in pin:

::

   level      instance                internal  switching  leakage  stated  total  ce_in /ns  ce_in duty  pJ/edge
   bfe_slice  u_mask_high.u_macro        3.031      0.067    0.129   2.500  5.727     0.3654      0.1624   1.3471
   bfe_slice  u_mask_low.u_macro         3.031      0.050    0.129   2.500  5.709     0.3654      0.1624   1.3471
   bfe_slice  u_neighbor_ram.u_macro     3.031      0.002    0.129   1.500  4.662     0.3690      0.1640   1.3472
   bfe_copy   u_label_ram.u_ram          3.026      0.010    0.129   1.000  4.165     0.0045      0.6451   1.3450

Every macro clock toggles 2.2496 times per ns (duty 0.499). It comes from
core_clk through one BUFx4f beside the macro (0.017 mW each), with no clock
gate on the way. The energy per edge is the internal power over that toggle
rate, which is the view's clock energy plus a little for the other pins.
The activity run has no cell delays, so ce_in changes only at clock edges
and its duty is also the share of cycles in which it is high. The slices' neighbor reads (4 x 0.164) are close to the
label RAM's reads (0.645), because each copy makes one of each.

The clock network and the registers by clock gating, in mW, with each
partition counted once, and the design's leakage by threshold voltage:

::

   level           ICGs     mW  buffers     mW  gated regs     mW  free regs     mW
   bfe_slice         17  0.010      230  0.739        5224  0.661         75  0.113
   bfe_copy          18  0.012      230  0.882        5465  1.476         59  0.093
   bfe_top-metal     27  0.015      285  1.390        3161  1.254        805  1.095
   design           113  0.066     1435  5.229       29522  5.376       1164  1.638

   flavor    cells  % of std cells  leakage  % of leakage
   RVT       79104            79.2   0.0135           0.6
   LVT        3074             3.1   0.0034           0.2
   SLVT      17689            17.7   0.3955          18.9
   macros       13                   1.6757          80.3
   sum                               2.0880

No tree contains an inverter. A register counts as gated when an ICG lies
between the clock port and its clock pin at either level. The top's figures
include 64 gated and 39 free-running registers on fabric_clk, and 673 of its
805 free-running registers are in u_config (0.925 mW). The SLVT share is
19.5% in the slice, 16.4% in the copy builder and 10.2% in the top.

What gating predicts
--------------------

Four fifths of the power is in the RAMs, and their 39.4 mW of Liberty power
is nearly all clock. Once gated, a macro's clock toggles only in the cycles
in which its gate is open, so its internal power scales with the gate's
duty. The stated 27.0 mW is the specification's IR figure for each macro at
full rate, which no activity changes, so it stays. From the duties above:

::

   macro (copies)       gate enable                             duty    now   gated  saved, all copies
   slice neighbor (4)   neighbor_read || neighbor_pending      0.164  3.031   0.497  10.13
   slice mask (8)       mask_busy || mask_pending              0.164  3.031   0.497  20.27
   copy label (1)       write_valid | |(pending & head_copy)  >=0.645  3.026  >=1.952  at most 1.07
   design                                                                            at most 31.48

- Each mask read follows its neighbor read by one stage, so the mask gate
  opens for about the neighbor RAM's read duty. Waiting writes add little
  (we_in duty 0.0016 at the mask RAMs, 0.0032 at the neighbor RAM), and the
  mask RAMs' own ce_in duty (0.162) is the lower bound.
- The label RAM's gate opens in every cycle of its ce_in
  (``write_valid | |(grant & head_copy)``) and also while a copy waits at a
  lane head without a grant. Because the copy builder reads in 65% of its
  cycles, it saves 1.07 mW at most.
- At most 31.5 of the 84.7 mW goes (37%), so the design falls to no less
  than 53.2 mW. A lighter load than the bench's saves more.
- The 113 ICGs in place draw 0.066 mW, about 0.6 uW each, so 13 more add
  less than 0.01 mW. The tree buffers keep their 5.23 mW. Only the 13
  macro clock buffers (0.22 mW) follow the gate duty, and only if they are
  placed behind the new gates.
- Registers are not part of this change. 96% of them already stand behind
  ICGs, and the free-running 1.64 mW, mostly u_config, is the next candidate.
- Leakage is 2.09 mW (2.5%), and 80% of it is macro leakage, which clock
  gating does not change. Moving every SLVT cell to RVT would save at most
  0.40 mW.

Not run: no gated layout or power run exists yet, so the savings are
predictions from the duty. The slice's activity is one set, which the top
counts four times. The top's run was made without the release bars and has
the verdict FAIL on one fault test of the project's own
(metal_base_component_moved), while its power check passed.

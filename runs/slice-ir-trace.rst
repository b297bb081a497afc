Slice static IR drop: release 1.2 against the 1.2 GHz grade
============================================================

The slice's sign-off run of release 1.2 reads 0.42% of static drop, and the
grade's 0.33%, although the grade's slice draws more power (18.89 against
18.21 mW). We traced both from their sign-off folders (build/signoff/
bfe_slice and bfe_slice-1200, signoff 1.6d): the ir and power reports, the
per-instance power map and the DEFs. No sign-off was run for this; one VDD
analysis per run was repeated on the sign-off database with a single
buffer's power set to zero.

Both runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Rail, worst drop
     - Worst node
     - Power map
     - Stated macro power
   * - bfe_slice (889 ps)
     - VDD 2.94 mV (0.42%); VSS 2.24 mV (0.32%)
     - u_mask_low.u_macro_clock_buffer (BUFx4f, 16.7 uW) at (45.738,
       142.020), M1 rail
     - 18.212 mW (11.712 cells and views, 6.5 stated)
     - 2.5, 2.5 and 1.5 mW on the three RAMs
   * - bfe_slice-1200 (833 ps)
     - VDD 2.32 mV (0.33%); VSS 2.17 mV (0.31%)
     - the same buffer (BUFx12f, 24.5 uW) at (46.656, 142.560), M1 rail
     - 18.893 mW (12.393 cells and views, 6.5 stated)
     - 2.5, 2.5 and 1.5 mW, unscaled

Both runs feed each rail from the same 27 M6 pin shapes, with the same
grid shape for shape (M5 and M6 straps at a 5.4 um pitch), the same rows,
macro places and orientations, and a power map equal to power/instances.tsv
except on the three RAMs, which carry the stated macro power on top. No
instance is left without activity in either run. We found no fault in
either run's inputs, and both figures stand.

Cause
-----

Both worst nodes lie at the west end of the rows in the channel between
the two mask RAMs (x 44.55 to 53.84 um). The M5 strap at x 42.85 um falls
in u_mask_low's halo and stops below the RAM row, so from there up the
rails of the channel's west end reach the first strap pair at x 48.06 and
48.25 um through a 3.5 to 3.7 um stub of M1 and M2 (about 28 ohm/um).
Whatever clock buffer lands at that end sets the slice's worst drop. In
1.2 the RAM's clock buffer sits 2.5 um out along the stub, and two more
strong tree buffers share it; in the grade the buffer sits 1.6 um out and
no other buffer there draws over 8.5 uW. With that one buffer's power set
to zero, 1.2 read 0.34% and the grade 0.24%. Over the whole grid the grade
is higher, as its power is (mean drop 0.065 against 0.062 mV, RAM pins
about 3.6% higher); only the tail is lower.

The low-power part's slice had a tree buffer at the same end and read
0.90%; it moves the M5 straps (release notes of 1.4) and reads 0.39%.

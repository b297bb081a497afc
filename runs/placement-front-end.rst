Placement 3: the top's logic kept in the front-end region
=========================================================

The top has rows in its front-end region (25 um at the west end), in the
north and south strips that run the whole width, in the east margin beside
``u_copy``, and at first in the channels. With all of them open, the placer
spread the configuration block over the strips: 752 of the 1,577 cells of
``u_config`` stood east of the front end, some as far as x 203 um. The
label-block overlap check then missed by 256 ps in functional mode, 18 gates
deep but with long wires on several of them::

    26.1  103.4  115.4  407.4 v load_slew3971/Y (BUFx3_ASAP7_75t_R)
    12.3  108.8   89.7  913.9 v _23880_/Y (OR5x1_ASAP7_75t_SL)
    10.2  130.7   70.4 1009.3 ^ _23882_/Y (AO21x1_ASAP7_75t_L)
                              -255.6   slack (VIOLATED)

Taking the rows out of the channels and closing only the strips made it
worse once the port buffers were held at their pins. The placer then put the
reset synchronizers and the reset tree's first register in the east margin,
at x 419 um, and the synchronous reset crossed the whole die to the front end
(-498.4 ps at ``u_config.u_inflight.g_count[3].up``).

Fix
---

- The rows in the channels are removed after the rows are cut around the
  partitions, so a channel carries wires only.
- One soft placement blockage covers everything east of the front-end region.
  The placer keeps the front end's logic west of ``u_slice0``, while the
  copy pins' buffers, which are held before placement, and the repair
  buffers may still stand in the strips and the east margin.
- The row halo around the partitions is 1.08 um, so the front-end region
  keeps 24 um of rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top, functional mode
     - Strips open
     - Strips closed, port buffers free
     - Port buffers held, east margin open
     - Everything east of the front end closed
   * - Worst setup (ps)
     - -255.6
     - -133.3
     - -498.4
     - +28.3
   * - TNS (ps)
     - -794.9
     - -354.9
     - -36,550
     - 0
   * - ``u_config`` cells east of x 26 um
     - 752
     - not counted
     - 44
     - 0

Removing the short row pieces that were left in the channels just north and
south of the partitions, and spacing the grid's V6 cuts, then moved the result
to -9.0 ps on the same netlist, on the HEADERS counter (see Placement 1).
Placement varies by about this much between such small changes.

Global placement of the top reached its overflow target of 0.1 only with the
logic kept west: with the reset tree in the east margin it stopped at 0.124.
The strips hold 18 rows in the north and 10 in the south. No clock trunk or
reset tree has been built in them yet.

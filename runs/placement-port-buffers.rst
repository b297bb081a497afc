Placement 2: port buffers beside the partition pins
===================================================

The first top placement, on abstracts of partitions placed without port
buffers, missed by 297 ps on the lane buses in the channels. A channel wire
is 8.2 um long, yet the path from ``u_slice0`` to ``u_slice1`` took 760 ps::

    0.0    0.0 ^ u_slice0/core_clk (bfe_slice)
  410.9  282.5 ^ u_slice0/lane_out[87] (bfe_slice)
  595.9  447.4 ^ rebuffer1940/Y (HB1xp67_ASAP7_75t_R)
   38.8  178.3 ^ rebuffer1941/Y (HB1xp67_ASAP7_75t_R)
   61.3   39.0 ^ rebuffer1942/Y (BUFx5_ASAP7_75t_SL)
  293.0   94.4 ^ u_slice1/lane_in[87] (bfe_slice)
               -296.9   slack (VIOLATED)

Inside the slice, the station register behind ``lane_out[87]`` had been
placed far from the east edge and drove its pin through a long wire, and
the input register behind ``lane_in[87]`` was far from the west edge too. The
abstracts therefore showed a slow, weak output (411 ps of slew into 43 fF)
and a heavy input pin, and the top's repair chained buffers from the delay
cells, which the placement flow had not yet barred.

Fix
---

- Every port of every level gets a buffer (``buffer_ports``), and each buffer
  is placed in the row beside its pin and held there before global
  placement. The station registers stay free, and the port budgets keep
  their paths to the buffers short.
- A tie cell is copied for each of its loads, so the tied inputs of
  ``u_slice0`` get their own cells beside the pins.
- Placement repair chooses from the cells that synthesis may use, without
  the x1p and xp sizes.

A first try that left the new buffers free did not help: the placer moved
the buffer of ``lane_in[454]`` to x 45.7 um, in the loop channel, and that of
``lane_out[454]`` to x 21.8 um, on the wrong side of the slice.

Results
-------

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Before
     - After
   * - ``u_slice0/lane_out[87]`` to ``u_slice1/lane_in[87]``
     - -296.9 ps
     - met
   * - ``u_slice0/lane_out[454]`` to ``u_slice1/lane_in[454]``
     - -133.3 ps (buffers free)
     - +527.2 ps, 20.6 ps slew
   * - ``u_slice3/lane_out[100]`` to ``u_copy/lane_in[100]``
     - not measured
     - +581.0 ps
   * - bfe_slice worst setup, functional
     - +42.8 ps
     - +8.3 ps
   * - port buffers held beside their pins
     - 0
     - 3,003 (slice), 1,740 (copy), 999 (top)

The slice loses 35 ps of its own margin, since the paths from the stations to
the held buffers are now longer, and it still meets. The channel paths are
now plain wires between two buffers.

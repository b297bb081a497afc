Quintet-BFE bus plan
====================

Headers enter on the west edge and copies leave on the east edge, so the
dispatch bus and the four copy lanes cross the row of four slices west to
east, and the done, drain and credit pulses cross it east to west. Every such
bus is registered once in each partition that it passes. Between the
partitions the top holds nothing but plain wires across the 8.208 um
channels. The front end, the copy egress and the reset tree are the other
ends of these buses and are described here too.

How the buses are planned
-------------------------

- One station per partition. A bus bit is registered right behind the
  partition's input pin, and that register drives the output pin on the far
  edge. Every channel segment is then a register, the driving partition's
  output buffer, one channel wire, the receiving partition's input buffer
  and a register. Partition port budgets derives the split of the 889 ps
  over these parts.
- Equal latency. Slice k receives a packet after k + 1 dispatch stations
  (its own included) and its copies pass 3 - k lane stations on their way
  to u_copy, so every slice sees 4 bus stations between the front end and
  the copy builder. Header to first copy is therefore the same count for
  every slice (Quintet-BFE specification, Latency and throughput, which
  also gives the count measured in simulation).
- Pins at the same height. A bit enters a slice and leaves it at the same
  height: disp_in[i] beside disp_out[i], lane_in lane j beside lane_out
  lane j+1, done_in[j] and drain_in[j] beside done_out[j+1] and
  drain_out[j+1], and credit_in[j+1] beside credit_out[j]. u_copy's west
  pins take the slots of slice 3's east pins that drive them, and the top's
  copy pins stand at the height and on the layer of u_copy's east pins.
- Pin layers. Edge pins use every second track of M6 over the full height
  and every second track of M4 below the mask RAM band (Quintet-BFE
  specification, Pins and slots). The lanes take the slots from the north
  edge down to about 22 um, on M6 alone beside the RAMs and on both layers
  below them. The pulses and then the dispatch bus take the southern 22 um
  on M4 and M6.
- No repeaters in the channels. The top's rows in the channels are removed,
  and each partition pin has its own port buffer placed in the row beside
  it, so a channel wire runs from buffer to buffer on the pin's layer.
- Identical instances. The four slices are placed from the one bfe_slice
  master, in one orientation and on one row, so their stations and
  feedthroughs are a single layout, and the tables below describe each of
  them. ``make bus-plan`` reads the four placements from the top's routed
  DEF, lists them under Slice instances and fails if the master, the
  orientation or the row differs between them.
- Tie-offs. Slice 0's lane_in, slice 3's done_in and drain_in and
  credit_in[3] of slices 0 to 2 are tied low. Only the 47 table-write bits
  of slice 3's disp_out go on to u_copy.

The buses and the registers that re-time them, from the RTL:

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Path
     - Registers
   * - ingress
     - 546
     - west pins to the F0 skid buffer
     - u_frontend.u_buffer entries
   * - dispatch
     - 328
     - F3, then slices 0 to 3, west to east
     - F3's disp_body and disp_kind, then disp_data and disp_kind in each
       slice (disp_bytes, take_packet and take_drop sample the same pins)
   * - table writes
     - 47
     - slice 3's disp_out[103:72] and disp_out[14:0] to u_copy's table_in
     - write_row, write_data and write_valid in u_copy
   * - copy lane of slice k
     - 332
     - leaves slice k on lane_out lane 0 and each slice m east of it on
       lane_out lane m - k, and enters u_copy at lane_in position 3 - k
     - u_output.lane_data in slice k, lane_station[m - k - 1] in each
       slice m east of it, a lane FIFO entry in u_copy
   * - done and drain of slice k
     - 1 each
     - slice k's done_out[0] and drain_out[0], east to west to front-end
       lane k
     - done_out and drain_out in each slice passed, done_seen and
       drain_seen in the top
   * - credit of slice k
     - 1
     - u_copy's credit_out[3 - k], east to west to slice k's credit_in[0]
     - credit_out in u_copy and in each slice passed
   * - egress
     - 362
     - u_copy to the east pins
     - u_egress.out_copy and out_valid in u_copy
   * - reset
     - 5
     - u_reset_tree to each partition's core_rst_sync on its north edge
     - partition_reset in the top, reset in each partition

Measured
--------

The figures below come from the routed layouts of commit d6c2618, whose DEF
hashes are given below, and from the flat timing run (``make flat-timing``)
on them, which times the top flat with every partition's final netlist and
SPEF in func and shift mode at SS and FF. The partition figures come from
the one slice layout that all four instances share.

.. bus-plan tables begin

The tables are generated by scripts/bus_plan.py (``make bus-plan``) at commit
1f53069, from the final netlists and routed DEFs in build/ (DEF sha256 bfe_top
7698cd12d680, bfe_slice 247895b52a52, bfe_copy 7c1c4540f07d) and the flat
timing tables in build/checks-entry/flat/.

Buses
~~~~~

Each bus over all its segments: the top's wire and repeaters, and the worst
setup and hold slack in func mode with the segment where it falls.

.. table:: Buses in the top (wire in um, slack in ps)

   ============  ========  ============  ========  ========================  =============  ======================  ============  ====================
   bus           segments  segment bits  top wire  top repeaters             setup func SS  segment                 hold func FF  segment
   ============  ========  ============  ========  ========================  =============  ======================  ============  ====================
   ingress       1         546           12101     554 buf, 5 inv, 680 hold  35.4           ingress                 7.9           ingress
   dispatch      4         1312          16763     99 buf, 328 inv, 1 hold   326.7          dispatch_slice1_slice2  10.6          dispatch_top_slice0
   table writes  1         47            388       none                      259.4          table_slice3_copy       84.4          table_slice3_copy
   copy lanes    4         4316          36049     none                      272.5          lanes_slice3_copy       44.1          lanes_slice1_slice2
   done          4         13            164       1 buf                     490.8          done_slice0_top         57.0          done_slice0_top
   drain         4         13            229       none                      532.7          drain_slice2_slice1     66.5          drain_slice0_top
   credits       4         13            108       none                      286.4          credit_copy_slice3      72.6          credit_slice2_slice1
   egress        1         362           1538      362 buf                   89.6           egress                  21.1          egress
   reset         1         5             177       2 buf, 5 inv              531.2          reset_top_partitions    34.6          reset_top_partitions
   scan          1         40            2612      26 buf                    no path        -                       no path       -
   ============  ========  ============  ========  ========================  =============  ======================  ============  ====================

Timing by segment
~~~~~~~~~~~~~~~~~

Worst slack over the bits of each segment, in ps, from the four flat timing
sessions. A bit that no path crosses in a session is left out of that
session's worst. In func mode these are the scan inputs, the lane bits that
carry the registered tie-off of slice 0's lane_in, whose clock gates stay off,
and 6 pins that no path crosses in any session. The next table counts them.

.. table:: Worst setup and hold slack by segment, flat timing (ps)

   ======================  ====  =============  ============  =============  ============  ==============  =============  ==============  =============
   segment                 bits  setup func SS  hold func SS  setup func FF  hold func FF  setup shift SS  hold shift SS  setup shift FF  hold shift FF
   ======================  ====  =============  ============  =============  ============  ==============  =============  ==============  =============
   ingress                 546   35.4           35.0          239.0          7.9           9146.8          35.3           9350.2          8.0
   dispatch_top_slice0     328   382.9          55.2          625.9          10.6          9493.9          55.2           9736.9          10.6
   dispatch_slice0_slice1  328   331.2          121.9         598.5          56.5          9442.2          121.9          9709.5          56.5
   dispatch_slice1_slice2  328   326.7          117.6         594.9          53.5          9437.7          117.6          9705.9          53.5
   dispatch_slice2_slice3  328   331.0          122.1         598.3          56.7          9442.0          122.1          9709.3          56.7
   table_slice3_copy       47    259.4          147.6         553.8          84.4          9370.4          147.6          9664.8          84.4
   lanes_slice0_slice1     996   349.6          124.5         594.9          47.1          9460.6          113.1          9705.9          47.1
   lanes_slice1_slice2     996   345.0          108.8         591.3          44.1          9456.0          108.8          9702.3          44.1
   lanes_slice2_slice3     996   349.3          113.4         594.7          47.3          9460.3          113.4          9705.7          47.3
   lanes_slice3_copy       1328  272.5          113.7         554.7          46.4          9383.5          113.7          9665.7          46.4
   done_slice1_slice0      3     502.7          173.1         682.5          78.0          9613.7          173.1          9793.5          78.0
   done_slice2_slice1      3     498.4          168.5         679.5          74.4          9609.4          168.5          9790.5          74.4
   done_slice3_slice2      3     503.0          172.8         682.8          77.7          9614.0          172.8          9793.8          77.7
   done_slice0_top         4     490.8          128.1         674.9          57.0          9601.8          128.1          9785.9          57.0
   drain_slice1_slice0     3     536.9          164.1         697.9          76.1          9647.9          164.1          9808.9          76.1
   drain_slice2_slice1     3     532.7          159.5         694.8          72.5          9643.7          159.5          9805.8          72.5
   drain_slice3_slice2     3     537.2          163.8         698.1          75.8          9648.2          163.8          9809.1          75.8
   drain_slice0_top        4     553.5          141.4         702.5          66.5          9664.5          141.4          9813.5          66.5
   credit_slice1_slice0    3     367.1          167.4         611.4          76.2          9478.1          167.4          9722.4          76.2
   credit_slice2_slice1    3     362.8          162.8         608.4          72.6          9473.8          162.8          9719.4          72.6
   credit_slice3_slice2    3     367.4          167.1         611.6          76.0          9478.4          167.1          9722.6          76.0
   credit_copy_slice3      4     286.4          194.1         583.0          81.4          9397.4          194.1          9694.0          81.4
   egress                  362   89.6           66.9          273.7          21.1          9201.0          67.3           9384.8          21.3
   reset_top_partitions    5     531.2          124.8         705.1          34.6          9642.2          124.8          9816.1          34.6
   scan_chains             40    untimed        untimed       untimed        untimed       4604.7          5109.2         4774.5          5046.0
   ======================  ====  =============  ============  =============  ============  ==============  =============  ==============  =============

.. table:: Worst hold bit of each segment at func FF, smallest first (ps)

   ======================  ===============  =======  ======================  =====================================================================================================
   segment                 untimed in func  hold     bit                     path
   ======================  ===============  =======  ======================  =====================================================================================================
   ingress                 3                7.9      hdr_valid               hdr_valid to u_frontend.u_buffer.accepted$_SDFF_PP0_/D
   dispatch_top_slice0     0                10.6     u_slice0/disp_in[119]   u_frontend.u_dispatch.disp_body[119]$_DFF_P_/QN to u_slice0/disp_data[119]$_DFF_P_/D
   egress                  0                21.1     copy_desc[156]          u_copy/u_egress.out_copy[156]$_DFF_P_/QN to copy_desc[156]
   reset_top_partitions    0                34.6     u_slice3/core_rst_sync  u_reset_tree.partition_reset[3]$_DFF_P_/QN to u_slice3/reset$_DFF_P_/D
   lanes_slice1_slice2     0                44.1     u_slice2/lane_in[321]   u_slice1/u_output.lane_data[321]$_DFF_P_/QN to u_slice2/lane_station[0].data[321]$_DFF_P_/D
   lanes_slice3_copy       0                46.4     u_copy/lane_in[1015]    u_slice3/lane_station[2].data[19]$_DFF_P_/QN to u_copy/g_lane[3].u_fifo.g_entry[0].data[19]$_DFF_P_/D
   lanes_slice0_slice1     660              47.1     u_slice1/lane_in[321]   u_slice0/u_output.lane_data[321]$_DFF_P_/QN to u_slice1/lane_station[0].data[321]$_DFF_P_/D
   lanes_slice2_slice3     0                47.3     u_slice3/lane_in[321]   u_slice2/u_output.lane_data[321]$_DFF_P_/QN to u_slice3/lane_station[0].data[321]$_DFF_P_/D
   dispatch_slice1_slice2  0                53.5     u_slice2/disp_in[134]   u_slice1/disp_data[134]$_DFF_P_/QN to u_slice2/disp_data[134]$_DFF_P_/D
   dispatch_slice0_slice1  0                56.5     u_slice1/disp_in[134]   u_slice0/disp_data[134]$_DFF_P_/QN to u_slice1/disp_data[134]$_DFF_P_/D
   dispatch_slice2_slice3  0                56.7     u_slice3/disp_in[134]   u_slice2/disp_data[134]$_DFF_P_/QN to u_slice3/disp_data[134]$_DFF_P_/D
   done_slice0_top         0                57.0     u_slice0/done_out[2]    u_slice0/done_out[2]$_DFF_P_/QN to u_frontend.u_dispatch.done_seen[2]$_DFF_P_/D
   drain_slice0_top        0                66.5     u_slice0/drain_out[0]   u_slice0/drain_out[0]$_DFF_P_/QN to u_config.u_inflight.drain_seen[0]$_DFF_P_/D
   drain_slice2_slice1     0                72.5     u_slice1/drain_in[2]    u_slice2/drain_out[2]$_DFF_P_/QN to u_slice1/drain_out[3]$_DFF_P_/D
   credit_slice2_slice1    0                72.6     u_slice1/credit_in[2]   u_slice2/credit_out[2]$_DFF_P_/QN to u_slice1/credit_out[1]$_DFF_P_/D
   done_slice2_slice1      0                74.4     u_slice1/done_in[2]     u_slice2/done_out[2]$_DFF_P_/QN to u_slice1/done_out[3]$_DFF_P_/D
   drain_slice3_slice2     0                75.8     u_slice2/drain_in[2]    u_slice3/drain_out[2]$_DFF_P_/QN to u_slice2/drain_out[3]$_DFF_P_/D
   credit_slice3_slice2    0                76.0     u_slice2/credit_in[2]   u_slice3/credit_out[2]$_DFF_P_/QN to u_slice2/credit_out[1]$_DFF_P_/D
   drain_slice1_slice0     0                76.1     u_slice0/drain_in[2]    u_slice1/drain_out[2]$_DFF_P_/QN to u_slice0/drain_out[3]$_DFF_P_/D
   credit_slice1_slice0    0                76.2     u_slice0/credit_in[2]   u_slice1/credit_out[2]$_DFF_P_/QN to u_slice0/credit_out[1]$_DFF_P_/D
   done_slice3_slice2      0                77.7     u_slice2/done_in[2]     u_slice3/done_out[2]$_DFF_P_/QN to u_slice2/done_out[3]$_DFF_P_/D
   done_slice1_slice0      0                78.0     u_slice0/done_in[2]     u_slice1/done_out[2]$_DFF_P_/QN to u_slice0/done_out[3]$_DFF_P_/D
   credit_copy_slice3      0                81.4     u_slice3/credit_in[2]   u_copy/credit_out[2]$_DFF_P_/QN to u_slice3/credit_out[1]$_DFF_P_/D
   table_slice3_copy       3                84.4     u_copy/table_in[17]     u_slice3/disp_data[74]$_DFF_P_/QN to u_copy/write_data[2]$_DFF_P_/D
   scan_chains             40               untimed
   ======================  ===============  =======  ======================  =====================================================================================================

Top-level wiring by segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wire length in the top's routed DEF, by layer, over every net that a bit's pin
shares through repeaters (buffers, inverters and hold cells) up to the
registers or partition pins at both ends. Straight counts the bits that are
one net of one horizontal wire on one layer. max/bit is the largest number of
repeaters in series on one bit.

.. table:: Top wiring and repeaters by segment

   ======================  ====  ====  =====  =====  =====  =====  =====  =====  ========  ======  ========  ========================  =======
   segment                 bits  nets  M2 um  M3 um  M4 um  M5 um  M6 um  M7 um  total um  um/bit  straight  repeaters                 max/bit
   ======================  ====  ====  =====  =====  =====  =====  =====  =====  ========  ======  ========  ========================  =======
   ingress                 546   1785  769    2455   1293   4243   416    2924   12101     22.2    0         554 buf, 5 inv, 680 hold  5
   dispatch_top_slice0     328   756   758    3001   833    2610   220    1218   8640      26.3    0         99 buf, 328 inv, 1 hold   5
   dispatch_slice0_slice1  328   328   -      -      1550   -      1156   -      2706      8.3     328       none                      0
   dispatch_slice1_slice2  328   328   -      -      1550   -      1161   -      2711      8.3     328       none                      0
   dispatch_slice2_slice3  328   328   -      -      1550   -      1156   -      2706      8.3     328       none                      0
   table_slice3_copy       47    47    -      -      231    -      158    -      388       8.3     47        none                      0
   lanes_slice0_slice1     996   996   1      11     2355   33     5864   86     8349      8.4     0         none                      0
   lanes_slice1_slice2     996   996   1      10     2301   32     5944   77     8365      8.4     0         none                      0
   lanes_slice2_slice3     996   996   -      8      2307   25     5914   86     8339      8.4     0         none                      0
   lanes_slice3_copy       1328  1328  -      -      3068   -      7927   -      10995     8.3     1328      none                      0
   done_slice1_slice0      3     3     -      -      25     0      -      -      25        8.3     0         none                      0
   done_slice2_slice1      3     3     -      -      25     0      -      -      25        8.3     0         none                      0
   done_slice3_slice2      3     3     -      -      25     0      -      -      25        8.3     0         none                      0
   done_slice0_top         4     5     0      23     9      52     2      3      89        22.2    0         1 buf                     1
   drain_slice1_slice0     3     3     -      -      -      0      25     0      25        8.4     0         none                      0
   drain_slice2_slice1     3     3     -      -      -      -      25     0      25        8.4     0         none                      0
   drain_slice3_slice2     3     3     -      -      -      0      25     0      25        8.4     0         none                      0
   drain_slice0_top        4     4     0      36     3      83     8      23     153       38.3    0         none                      0
   credit_slice1_slice0    3     3     0      0      24     0      -      -      25        8.3     0         none                      0
   credit_slice2_slice1    3     3     0      0      25     0      -      -      25        8.3     0         none                      0
   credit_slice3_slice2    3     3     0      0      24     0      -      -      25        8.3     0         none                      0
   credit_copy_slice3      4     4     -      -      33     -      -      -      33        8.2     4         none                      0
   egress                  362   724   99     34     701    14     690    -      1538      4.2     0         362 buf                   1
   reset_top_partitions    5     12    38     7      120    1      10     -      177       35.4    0         2 buf, 5 inv              2
   scan_chains             40    66    77     30     1457   61     972    13     2612      65.3    0         26 buf                    2
   ======================  ====  ====  =====  =====  =====  =====  =====  =====  ========  ======  ========  ========================  =======

.. table:: Top-level ends of each segment (bits)

   ======================  ================================================================================  ===========================================================================================================
   segment                 driven by                                                                         received by
   ======================  ================================================================================  ===========================================================================================================
   ingress                 port hdr_data (512), port hdr_handle (32), 2 more                                 u_frontend.u_buffer.g_entry[*].value[*] (1082), u_frontend.u_buffer.g_entry[*].value[*] (10, gated), 4 more
   dispatch_top_slice0     u_frontend.u_dispatch.disp_body[*] (326), u_frontend.u_dispatch.disp_kind[*] (2)  u_slice0/disp_in (328)
   dispatch_slice0_slice1  u_slice0/disp_out (328)                                                           u_slice1/disp_in (328)
   dispatch_slice1_slice2  u_slice1/disp_out (328)                                                           u_slice2/disp_in (328)
   dispatch_slice2_slice3  u_slice2/disp_out (328)                                                           u_slice3/disp_in (328)
   table_slice3_copy       u_slice3/disp_out (47)                                                            u_copy/table_in (47)
   lanes_slice0_slice1     u_slice0/lane_out (996)                                                           u_slice1/lane_in (996)
   lanes_slice1_slice2     u_slice1/lane_out (996)                                                           u_slice2/lane_in (996)
   lanes_slice2_slice3     u_slice2/lane_out (996)                                                           u_slice3/lane_in (996)
   lanes_slice3_copy       u_slice3/lane_out (1328)                                                          u_copy/lane_in (1328)
   done_slice1_slice0      u_slice1/done_out (3)                                                             u_slice0/done_in (3)
   done_slice2_slice1      u_slice2/done_out (3)                                                             u_slice1/done_in (3)
   done_slice3_slice2      u_slice3/done_out (3)                                                             u_slice2/done_in (3)
   done_slice0_top         u_slice0/done_out (4)                                                             u_frontend.u_dispatch.done_seen[*] (4, gated)
   drain_slice1_slice0     u_slice1/drain_out (3)                                                            u_slice0/drain_in (3)
   drain_slice2_slice1     u_slice2/drain_out (3)                                                            u_slice1/drain_in (3)
   drain_slice3_slice2     u_slice3/drain_out (3)                                                            u_slice2/drain_in (3)
   drain_slice0_top        u_slice0/drain_out (4)                                                            u_config.u_inflight.drain_seen[*] (4, gated)
   credit_slice1_slice0    u_slice1/credit_out (3)                                                           u_slice0/credit_in (3)
   credit_slice2_slice1    u_slice2/credit_out (3)                                                           u_slice1/credit_in (3)
   credit_slice3_slice2    u_slice3/credit_out (3)                                                           u_slice2/credit_in (3)
   credit_copy_slice3      u_copy/credit_out (4)                                                             u_slice3/credit_in (4)
   egress                  u_copy/copy_desc (360), port copy_ready (1), 1 more                               port copy_desc (360), port copy_valid (1), 1 more
   reset_top_partitions    u_reset_tree.partition_reset[*] (5)                                               u_copy/core_rst_sync (1), u_slice0/core_rst_sync (1), 3 more
   scan_chains             scan_lockup_* (8, gated), u_slice0/scan_out (8), 3 more                           u_copy/scan_in (8), u_slice0/scan_in (8), 3 more
   ======================  ================================================================================  ===========================================================================================================

The top's header and copy pins stand on M6 (504), M4 (404).

Slice instances
~~~~~~~~~~~~~~~

All four slice instances in the top's routed DEF are placed from the bfe_slice
master, in orientation N and on the row at y = 3.840 um, so the stations and
feedthroughs below are the same layout in each of them.

.. table:: Slice instances in the top (um)

   ========  =========  ======  =======  =====  ===========
   instance  master     status  x        y      orientation
   ========  =========  ======  =======  =====  ===========
   u_slice0  bfe_slice  PLACED  25.056   3.840  N
   u_slice1  bfe_slice  PLACED  114.048  3.840  N
   u_slice2  bfe_slice  PLACED  203.040  3.840  N
   u_slice3  bfe_slice  PLACED  292.032  3.840  N
   ========  =========  ======  =======  =====  ===========

Stations
~~~~~~~~

The registers right behind each partition input pin and right before each
output pin, from the partitions' final netlists, with the repeaters between
pin and register. Registers are counted once each. Where a pin meets a gate
first (the dispatch kind and hop fields, a clock-gate enable, a synchronous
reset), the registers within three gates are listed as gated, and gated bits
counts the pins that reach no register without a gate.

.. table:: Partition stations

   ============  =========  ==================  ====  =========================================================================================================================================================================================  ==========  ============================  =======
   bus           level      pins                bits  registers                                                                                                                                                                                  gated bits  repeaters                     per bit
   ============  =========  ==================  ====  =========================================================================================================================================================================================  ==========  ============================  =======
   dispatch      bfe_slice  disp_in (in)        328   disp_data[*] (324), disp_bytes[*] (32, gated), disp_data[*] (2, gated), disp_kind[*] (2, gated), 3 more                                                                                    4           328 buf                       1.00
   dispatch      bfe_slice  disp_out (out)      328   disp_data[*] (326), disp_kind[*] (2)                                                                                                                                                       0           376 buf, 380 inv              2.30
   table writes  bfe_copy   table_in (in)       47    write_data[*] (32), write_row[*] (8), u_write_gate.u_icg (1, gated), write_valid (1, gated)                                                                                                4           44 buf, 1 inv                 0.96
   copy lanes    bfe_slice  lane_in (in)        996   lane_station[*].data[*] (990), lane_station[*].kind[*] (6, gated), lane_station[*].u_gate.u_icg (3, gated)                                                                                 6           996 buf                       1.00
   copy lanes    bfe_slice  lane_out (out)      1328  lane_station[*].data[*] (990), u_output.lane_data[*] (330), lane_station[*].kind[*] (6), u_output.lane_kind[*] (2)                                                                         0           1359 buf, 1334 inv, 302 hold  2.26
   copy lanes    bfe_copy   lane_in (in)        1328  g_lane[*].u_fifo.g_entry[*].data[*] (3984), g_lane[*].u_fifo.g_entry[*].u_gate.u_icg (12, gated), g_lane[*].u_fifo.write_select[*] (12, gated), g_lane[*].u_fifo.occupancy[*] (11, gated)  0           1328 buf, 12 hold             1.01
   done          bfe_slice  done_in (in)        3     done_out[*] (3, gated)                                                                                                                                                                     3           3 buf                         1.00
   done          bfe_slice  done_out (out)      4     done_out[*] (4)                                                                                                                                                                            0           4 buf, 4 inv, 1 hold          2.25
   drain         bfe_slice  drain_in (in)       3     drain_out[*] (3, gated)                                                                                                                                                                    3           3 buf                         1.00
   drain         bfe_slice  drain_out (out)     4     drain_out[*] (4)                                                                                                                                                                           0           4 buf, 4 inv                  2.00
   credits       bfe_slice  credit_in (in)      4     credit_out[*] (3, gated), u_output.last_sent[*] (3, gated), u_output.credits[*] (2, gated), drain_out[*] (1, gated)                                                                        4           4 buf                         1.00
   credits       bfe_slice  credit_out (out)    3     credit_out[*] (3)                                                                                                                                                                          0           3 buf, 3 inv                  2.00
   credits       bfe_copy   credit_out (out)    4     credit_out[*] (4)                                                                                                                                                                          0           4 buf, 4 inv                  2.00
   egress        bfe_copy   copy_ready (in)     1     u_egress.out_valid (1, gated), u_egress.spare_valid (1, gated), u_egress.u_out_gate.u_icg (1, gated), u_egress.u_spare_gate.u_icg (1, gated)                                               1           1 buf, 1 inv                  2.00
   egress        bfe_copy   copy_valid (out)    1     u_egress.out_valid (1)                                                                                                                                                                     0           1 buf, 1 inv                  2.00
   egress        bfe_copy   copy_desc (out)     360   u_egress.out_copy[*] (360)                                                                                                                                                                 0           360 buf, 360 inv              2.00
   reset         bfe_slice  core_rst_sync (in)  1     reset (1)                                                                                                                                                                                  0           1 buf, 1 hold                 2.00
   reset         bfe_copy   core_rst_sync (in)  1     reset (1)                                                                                                                                                                                  0           1 buf, 1 hold                 2.00
   scan          bfe_slice  scan_in (in)        8     lane_station[*].data[*] (4), lane_station[*].kind[*] (1), u_output.lane_data[*] (1), u_output.second[*] (1), 1 more                                                                        0           2 buf, 11 hold                1.62
   scan          bfe_slice  scan_out (out)      8     scan_lockup_* (8, gated)                                                                                                                                                                   8           8 buf                         1.00
   scan          bfe_copy   scan_in (in)        8     g_lane[*].u_fifo.g_entry[*].data[*] (5), u_label_stage.read_descriptor[*] (2), u_label_stage.out_copy[*] (1)                                                                               0           13 hold                       1.62
   scan          bfe_copy   scan_out (out)      8     scan_lockup_* (8, gated)                                                                                                                                                                   8           8 buf                         1.00
   ============  =========  ==================  ====  =========================================================================================================================================================================================  ==========  ============================  =======

Feedthroughs
~~~~~~~~~~~~

Bits that enter a slice on one edge and leave on the other, from the slice's
netlist, abstract and routed DEF, which every instance shares. Registered
counts the bits whose output pin is driven by a register that the input pin
reaches. Wire length counts whole nets from each pin to its station, so a
station output that also feeds the slice's own logic adds that logic's wire.

.. table:: Feedthroughs of one slice

   ==========  ====  ==========  ===========  ==================  ==================  =========  =========  =========  =========  =========  ========================  ===========================
   bus         bits  registered  same height  west pins           east pins           M2 um/bit  M3 um/bit  M4 um/bit  M5 um/bit  M6 um/bit  repeaters pin to station  station to pin
   ==========  ====  ==========  ===========  ==================  ==================  =========  =========  =========  =========  =========  ========================  ===========================
   dispatch    328   328         328          M4 (188), M6 (140)  M4 (188), M6 (140)  15.4       10.5       40.4       13.1       27.3       328 buf                   376 buf, 380 inv
   copy lanes  996   996         996          M6 (717), M4 (279)  M6 (717), M4 (279)  11.1       5.4        28.3       10.4       41.0       996 buf                   1026 buf, 1002 inv, 89 hold
   done        3     3           3            M4 (3)              M4 (3)              10.2       2.0        59.1       0.7        10.8       3 buf                     3 buf, 3 inv
   drain       3     3           3            M6 (3)              M6 (3)              8.5        1.0        40.3       0.8        29.8       3 buf                     3 buf, 3 inv
   credits     3     3           3            M4 (3)              M4 (3)              9.1        0.6        34.0       0.4        36.0       3 buf                     3 buf, 3 inv
   all         1333  1333        1333         M6 (860), M4 (473)  M6 (860), M4 (473)  12.2       6.6        31.4       11.0       37.5       1333 buf                  1411 buf, 1391 inv, 89 hold
   ==========  ====  ==========  ===========  ==================  ==================  =========  =========  =========  =========  =========  ========================  ===========================

Of u_copy's 1379 west pins, 1379 stand on the layer and at the height of the
slice 3 pin that faces them.

Copy lanes
~~~~~~~~~~

Each slice's copies by lane, from its own lane_out lane 0 to u_copy. Another
996 lane bits between slices carry the registered tie-off of slice 0's lane_in
and are left out.

.. table:: Copy lanes by slice (ps)

   =========  ======================  =============  =================  ============  ===================
   copies of  stations in             setup func SS  segment            hold func FF  segment
   =========  ======================  =============  =================  ============  ===================
   slice 0    slice1, slice2, slice3  293.9          lanes_slice3_copy  44.1          lanes_slice1_slice2
   slice 1    slice2, slice3          303.3          lanes_slice3_copy  44.1          lanes_slice1_slice2
   slice 2    slice3                  279.5          lanes_slice3_copy  47.3          lanes_slice2_slice3
   slice 3    none                    272.5          lanes_slice3_copy  50.4          lanes_slice3_copy
   =========  ======================  =============  =================  ============  ===================

.. bus-plan tables end

Latency in simulation
---------------------

The sign-off testbench sees only the top's ports, so it measures header to
first copy as a whole. We time the two bus parts of that path with a probe
that runs beside the testbench in the simulator (``make latency``, also run in
CI). The probe reads the ports of u_slice0 to u_slice3 and the top's header
and copy ports by hierarchical name during the testbench's latency run
(+test=latency). It times the first packet that each slice receives. These
are the four headers that the run sends one at a time, each after the one
before has drained, and the probe fails a packet that meets another header
or copy on its way.

Both counts run from one clock edge to another:

- Dispatch runs from the edge that accepts the header at hdr_valid to the
  edge that raises the slice's disp_in with the packet at hop count 0. The
  accept edge writes F0, and F1 to F3 and the stations of the k slices to
  the west follow, so slice k is planned at 3 + k cycles.
- Copy lane runs from the edge that raises the slice's lane_out lane 0 with
  the packet's first copy to the edge that raises copy_valid with that copy.
  The copy passes the 3 - k lane stations of the slices to the east and
  u_copy's C0 to C3, so slice k is planned at 7 - k cycles.

The probe exits with an error when a count differs from the plan or when one
of these events is never seen. ``make latency-bad`` runs it against a plan
that gives slice 0's copies one lane station fewer, and passes only when the
probe reports that count.

.. table:: Bus latencies of each slice's first packet, ``make latency`` on the RTL of commit 8541125 (cycles)

   =====  =================  ==================  ==================  ===================  ====================
   slice  dispatch, planned  dispatch, measured  copy lane, planned  copy lane, measured  header to first copy
   =====  =================  ==================  ==================  ===================  ====================
   0      3                  3                   7                   7                    16
   1      4                  4                   6                   6                    16
   2      5                  5                   5                   5                    16
   3      6                  6                   4                   4                    16
   =====  =================  ==================  ==================  ===================  ====================

Every count equals the plan. Between disp_in and lane_out each slice adds 6
cycles (its dispatch station, the queue bypass and L0 to L3), so header to
first copy is 16 cycles on every slice, the count that the testbench prints
as first_copy_cycles in the same run.

The probe ran on the RTL only. No netlist was simulated with it, and the bus
latencies under load, where u_copy's arbiter or the lane credits can hold a
copy back, were not timed.

Weak points
-----------

- Ingress hold at FF is the smallest margin of any bus. The worst bit runs
  from hdr_data through its port buffer and one hold cell into an F0 skid
  entry. The skid entries sit behind a clock gate, and at FF their clock
  arrives about 40 ps after the mean arrival that the input budget counts
  from (203 ps against 159 ps in the path), while the minimum input delay
  is 0. The top's hold repair closed this with hold cells, about three for
  each ingress bit, far more than on any other bus. The margin holds, but a
  change to the top's clock tree or to the mean arrival can take it away
  (Checks 1: flat timing across the levels explains the 12 ps that the
  mean moves between the top alone and flat).
- Egress hold at FF is the next smallest, on copy_ready into u_copy's skid
  buffer, because u_copy's clock there arrives about 26 ps after the mean.
  The copy_desc bits each carry three hold cells in the top's east margin,
  yet keep at least 71 ps of hold at FF flat. Three HB1 cells give about 45 ps
  at FF, so flat timing would need none of them. They were inserted by the
  top's own hold repair, which sees u_copy through its timing view. We keep
  them, because they cost no setup (copy_desc keeps at least 164 ps at SS).
- Every partition input pin of a bus has hold cells between its port buffer
  and its station (see Stations), because the partitions are closed against
  a minimum input delay of 0. Flat, the segments between partitions keep
  55 to 111 ps of hold at FF, so most of these cells are not needed, and
  some sit on setup paths. The worst dispatch setup path (slice 1 to
  slice 2, to disp_bytes[4]) carries two hold cells, one of them 109 ps at
  SS. A trial on the slice with a minimum input delay of 13 ps removed only
  114 of its hold cells (Sign-off 1, section Hold cells), so the budgets
  stay at 0.
- The smallest copy-lane hold is at u_copy's lane FIFO entries. Both ends
  are behind clock gates, and at FF the entry's clock arrives about 43 ps
  after the launching lane station's in slice 3. A hold cell inside u_copy
  leaves 55 ps.
- Channel wires are straight for the dispatch bus, the table writes and
  every bit from slice 3 to u_copy. Between slices, the lane and pulse
  wires jog by one pin slot, because a bit moves up one lane at each slice
  (lane_out lane j+1 of one slice faces lane_in lane j+1 of the next, which
  sits beside lane_out lane j+2). The jog of one slot is made on M7 for the
  M6 bits and on M5 for the M4 bits, and adds no repeater.
- Six bus pins carry no timed path. hdr_data[491:489], the TC field of the
  first label entry, is never read by the front end, and those pins have no
  wire. table_in[6:4] of u_copy is the table field of a dispatch word, which
  a label write does not use. These three are wired across the channel from
  slice 3 to pins that have no load inside u_copy.

Not measured:

- Crosstalk delay and noise were not analyzed, and one extracted SPEF
  serves both SS and FF.
- Differences inside the slice instances. The four slices share one layout
  (Slice instances), so the station and feedthrough figures are read once
  from the slice and hold for each of them. Only the top's wires and the
  flat slacks differ between them.
- RAM views. No worst path of a bus bit starts or ends at a RAM, so these
  slacks do not rest on the typical-only RAM views.

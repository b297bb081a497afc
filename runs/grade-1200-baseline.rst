Grade 1200 baseline: release 1.2 at 833 ps
==========================================

Before any change for the 1.2 GHz grade, every level was built from the RTL
of release 1.2 (both patches) with the flow of release 1.2 and its
constraints, in which only the core period was set to 833 ps, the partition
port budgets to 417 ps a side, the scan hop budgets to half of 833 ps and the
top's crossing bounds to one core period. These are the grade's constraints
of commit 0631d16 with the partitions' scan_in and scan_out minimum delays at
0, as in release 1.2, and with no grade settings. The run went through global
route on every level, and the partitions on to their timing views, which the
top reads. The classes below come from ``make GRADE=1200 STAGE=grt
path-classes-LEVEL``: the worst setup path to each of the 5,000 worst
endpoints, func mode at SS, on the global routes after repair
(scripts/path_classes.py sorts them).

Synthesis at 833 ps met the clock by its own estimate with 0 to 3 ps to
spare on every level (slice 12,861 cells, copy builder 9,641, top 10,756).

.. list-table:: Flow timing, func mode (ps)
   :header-rows: 1

   * - Level
     - Placement, setup SS
     - Global route, setup SS
     - Global route, hold FF
   * - bfe_slice
     - +53.8
     - +5.6
     - +5.0
   * - bfe_copy
     - -4.7
     - +13.7
     - +5.3
   * - bfe_top
     - -0.0
     - +5.2
     - +5.3

Path classes
------------

.. code-block:: text

   level      class              ends   worst  worst path
   bfe_slice  scan hop              8     5.6  scan_in[6] -> lane_station[2].data[2]$_DFF_P_/SI
   bfe_slice  find-first-set        8    24.2  u_loop.remaining_bytes[29]$_DFF_P_/QN -> u_loop.position[1]$_DFFE_PP_/D
   bfe_slice  queue and loop      537    24.2  u_queue.read_slot[0]$_DFFE_PP_/QN -> u_loop.remaining_bytes[10]$_DFF_P_/D
   bfe_slice  bus segment        3041    40.3  lane_station[1].data[98]$_DFF_P_/QN -> lane_out[762]
   bfe_slice  mask fanout          59    50.2  u_loop.remaining_bytes[2]$_DFF_P_/QN -> u_output.lane_kind[1]$_DFF_P_/D
   bfe_slice  other              1231    77.2  u_output.count[0]$_DFF_P_/QN -> u_output.first[22]$_DFF_P_/D
   bfe_slice  port path             1   218.6  core_rst_sync -> reset$_DFF_P_/D
   bfe_slice  SRAM read           115   369.1  u_mask_low.u_macro/rd_out[31] -> u_loop.copy_bits[31]$_DFF_P_/D
   bfe_copy   bus segment        3969    13.7  lane_in[996] -> g_lane[3].u_fifo.g_entry[1].u_gate.u_icg/ENA
   bfe_copy   scan hop              8    16.2  scan_in[2] -> g_lane[1].u_fifo.g_entry[2].data[7]$_DFF_P_/SI
   bfe_copy   arbiter             352    18.9  u_arbiter.first[2]$_DFFE_PP_/QN -> u_label_ram.u_ram/addr_in[6]
   bfe_copy   port path           366   100.7  copy_ready -> u_egress.u_spare_gate.u_icg/ENA
   bfe_copy   other               305   133.9  u_label_stage.read_descriptor[1]$_DFF_P_/QN -> u_label_stage.out_copy[1]$_DFF_P_/D
   bfe_top    scan hop            125     5.2  u_slice1/scan_out[5] -> u_slice2/scan_in[5]
   bfe_top    port path          1557    47.9  hdr_data[35] -> u_frontend.u_buffer.g_entry[1].value[35]$_DFF_P_/D
   bfe_top    front end          1236    57.8  u_frontend.u_buffer.read_pointer$_DFF_P_/QN -> u_frontend.u_label.out_field[233]$_DFF_P_/D
   bfe_top    configuration       379    65.0  u_config.command_address[1]$_DFFE_PP_/QN -> u_config.response_rdata[8]$_DFF_P_/D
   bfe_top    other               928   140.4  u_reset_tree.local_reset$_DFF_P_/QN -> u_config.g_table_word[3].word[26]$_DFF_P_/D
   bfe_top    bus segment        1028   255.6  u_slice3/disp_out[2] -> u_copy/table_in[2]
   bfe_top    crossing             83   425.8  u_config.response_rdata[20]$_DFF_P_/QN -> u_ahb_slave.ahb_hrdata[20]$_DFF_P_/D

Every level met setup at global route, but by 5 to 14 ps, and the worst
class of the slice and of the top is the scan hop. In the slice the path
from scan_in[6] runs through two delay cells (HB3 and HB2, 141 ps at SS)
that hold repair put there for the zero minimum input delay, on a hop that
has half a period. At the top the same delay cells enter the partitions'
timing views as scan_in setup, on the hop from one slice's lockup latch to
the next slice. The mask loop (find-first-set, the queue's read into the
loop) is next at +24 ps, and the copy builder's lane inputs and arbiter at
+14 and +19 ps. The SRAM reads and the crossings have room.

The hold cells of the top rose from 801 in release 1.2 to 1,091 (7.0% of its
placed cells), 955 of them behind the input ports: the tree clocked the
header entries' gates 33 ps after the reference register at FF, where 1.2's
tree had clocked them 7 ps before the port registers' mean.

Congestion
----------

Global route overflowed nowhere. The slice is the fullest, on M4 and M6:

.. code-block:: text

   bfe_slice
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              194481         53232           27.37%             0 /  0 /  0
   M3              289233         97043           33.55%             0 /  1 /  1
   M4              211334        101404           47.98%             1 /  0 /  6
   M5              326152         79883           24.49%             0 /  0 /  0
   M6              236040        112823           47.80%             0 /  0 /  0
   Tightest area (39.9, 67.3) (42.2, 69.5) um: 120% of what detailed routing can fill; 4.1% of the die is above 100%.

   bfe_copy
   M2 16.17%, M3 32.55%, M4 31.36%, M5 25.85%, M6 23.05%, no congestion
   Tightest area (14.8, 108.3) (17.1, 110.6) um: 90% of what detailed routing can fill

   bfe_top
   M2 9.59% (1 gcell), M3 16.12%, M4 19.20%, M5 15.14%, M6 17.51%, M7 2.34%
   Tightest area (19.4, 36.5) (21.7, 38.8) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The slice's tightest area lies between the two mask RAMs, where the mask
fanout meets the lane stations, as in release 1.2. Routing is not what
limits any level at 833 ps.

What followed
-------------

- Scan hops: the partitions' scan_in now holds for half a period less the
  channel (388 ps), which the driving lockup latch guarantees, and each scan
  input takes a plain buffer at its pin (Quintet-BFE release 1.3).
- Top hold cells: the header entries' clock gates were moved up the tree,
  and the tree's skew bound lowered (Quintet-BFE release 1.3).
- The mask loop, the lane inputs and the arbiter were left to the flow's
  repair at 833 ps, which closed them with room once the scan hops no longer
  bound.

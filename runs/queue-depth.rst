Queue depth and cell count
==========================

We synthesized every level at SS with the project's synthesis script and
constraints, and counted cells at each allowed slice queue depth. The aim was
the depth that brings four slices, the copy builder and the top nearest
111,000 cells.

.. list-table:: Synthesized cells (slice at commit b191350, top at 4902ac6, copy builder at c5f52eb)
   :header-rows: 1

   * - QUEUE_DEPTH
     - bfe_slice
     - 4 x bfe_slice
     - bfe_copy
     - bfe_top (own)
     - Total
   * - 4
     - 11,555
     - 46,220
     - 9,640
     - 10,751
     - 66,611
   * - 5
     - 12,227
     - 48,908
     - 9,640
     - 10,751
     - 69,299
   * - 6
     - 12,876
     - 51,504
     - 9,640
     - 10,751
     - 71,895

Each queue entry costs about 660 cells, so the range of 4 to 6 moves the
total by only 5,300 cells. We chose QUEUE_DEPTH = 6, the largest allowed
depth and the one nearest 111,000.

The total stays 39,100 cells (35%) short of the estimate. We neither padded
nor cut function to close the gap. The estimate assumed about 20,000 cells a
slice and 18,000 for the copy builder. The netlists show why both are lower:

- Both partitions are dominated by registers. The slice holds 5,291 flops of
  its 12,876 cells and the copy builder 5,516 of 9,640.
- The wide datapaths are AND and AND-NOT of 256-bit words, the queue and FIFO
  selects, and a find-first-set. The cell library maps these into few complex
  gates, and there is no arithmetic wider than 8 bits.
- The copy builder's FIFO entries are its port registers, so no second copy
  of the lane data is needed.

Placement adds taps, port buffers, the clock tree and hold buffers. The
placed slice holds about 17,100 cells with its taps, so the design as placed
comes nearer the estimate than the synthesized count. The run records of the
layout give the placed counts.

// Packets in flight per table partition, released by each slice's drain pulses.
module bfe_config_inflight
  import bfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      push,
  input  logic [SLICES-1:0]         push_slice,
  input  logic                      push_counted,
  input  logic [2:0]                push_table,
  input  logic [SLICES-1:0]         drain,        // from slice 0, lane j = slice j
  output logic [SLICES-1:0]         room,         // at least two free entries
  output logic [TABLES-1:0][7:0]    inflight
);

  localparam int DEPTH = 16;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [SLICES-1:0] drain_seen;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0] released;                    // popped entry was counted
  logic [2:0] released_table [SLICES];
  logic [3:0] entry [SLICES][DEPTH];              // {counted, table}
  logic [POINTER_W-1:0] write_pointer [SLICES];
  logic [POINTER_W-1:0] read_pointer [SLICES];
  logic [POINTER_W:0] count [SLICES];

  // DRAIN PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_seen <= '0;
    end else begin
      drain_seen <= drain;
    end
  end

  // DRAIN FIFOS
  // One entry per packet or drop sent to the slice, popped by its drain pulse.
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    logic write;

    assign write = push & push_slice[s];
    assign pop[s] = drain_seen[s] && count[s] != '0;
    assign room[s] = count[s] <= (POINTER_W+1)'(DEPTH - 2);

    always_ff @(posedge clk) begin
      if (write) begin
        entry[s][write_pointer[s]] <= {push_counted, push_table};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
      end else begin
        if (write) begin
          write_pointer[s] <= write_pointer[s] + 1'b1;
        end
        if (pop[s]) begin
          read_pointer[s] <= read_pointer[s] + 1'b1;
        end
        if (write && !pop[s]) begin
          count[s] <= count[s] + 1'b1;
        end else if (pop[s] && !write) begin
          count[s] <= count[s] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        released[s] <= 1'b0;
      end else begin
        released[s] <= pop[s] & entry[s][read_pointer[s]][3];
      end
    end

    always_ff @(posedge clk) begin
      released_table[s] <= entry[s][read_pointer[s]][2:0];
    end
  end

  // COUNTS
  // Releases are summed a cycle ahead of the add, which keeps the table
  // compare and the sum of four off the counter's path.
  for (genvar t = 0; t < TABLES; t++) begin : g_count
    logic up;
    logic [2:0] down_sum;
    logic [2:0] down;

    always_comb begin
      down_sum = '0;
      for (int s = 0; s < SLICES; s++) begin
        down_sum = down_sum + 3'(released[s] && released_table[s] == 3'(t));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        up <= 1'b0;
        down <= '0;
      end else begin
        up <= push && push_counted && push_table == 3'(t);
        down <= down_sum;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        inflight[t] <= '0;
      end else begin
        inflight[t] <= inflight[t] + 8'(up) - 8'(down);
      end
    end
  end

endmodule

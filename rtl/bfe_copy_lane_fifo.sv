// Lane FIFO that holds one slice's descriptors until the arbiter takes them.
module bfe_copy_lane_fifo
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [LANE_W-1:0] lane,
  input  logic              pop,
  output logic              pending,
  output logic [LANE_W-1:0] head
);

  localparam int DEPTH = LANE_CREDITS;

  logic push;
  logic [DEPTH-1:0] write_select;      // one-hot
  logic [DEPTH-1:0] read_select;       // one-hot
  logic [DEPTH-1:0] occupancy;         // thermometer, bit k set when more than k entries are held
  logic [LANE_W-1:0] entry [DEPTH];

  assign push = lane[L_KIND +: 2] != LANE_IDLE;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic [LANE_W-1:0] data;

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= lane;
    end

    assign entry[e] = data;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {LANE_W{read_select[e]}});
    end
  end

  // OCCUPANCY
  // Count in a thermometer code to keep push, which arrives late on lane_in, a few gates from the flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else if (push & ~pop) begin
      occupancy <= {occupancy[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      occupancy <= {1'b0, occupancy[DEPTH-1:1]};
    end
  end

  assign pending = occupancy[0];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // CREDIT DISCIPLINE
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && occupancy[DEPTH-1]));
  no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && !occupancy[0]));

endmodule

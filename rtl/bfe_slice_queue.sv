// Job queue of a slice, one clock-gated register per entry.
module bfe_slice_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 334
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   write_slot;   // one-hot
  logic [DEPTH-1:0]   read_slot;    // one-hot
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      if (push && !pop)
        count <= count + COUNT_W'(1);
      else if (pop && !push)
        count <= count - COUNT_W'(1);
    end
  end

  assign empty = (count == '0);

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign entry[e] = data;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head = head | (entry[e] & {WIDTH{read_slot[e]}});
  end

  // CHECKS
  overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && count == COUNT_W'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && empty));

endmodule

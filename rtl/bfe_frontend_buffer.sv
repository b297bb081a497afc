// Two-entry header buffer, so hdr_ready comes straight from a register.
module bfe_frontend_buffer
  import bfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                early_reset,   // one cycle ahead of reset
  input  logic                scan_en,
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [HDR_W-1:0]    hdr_data,
  input  logic [HANDLE_W-1:0] hdr_handle,
  output logic                accepted,      // one pulse per header, a cycle late
  output logic                out_valid,
  input  logic                out_ready,
  output logic [HDR_W-1:0]    out_data,
  output logic [HANDLE_W-1:0] out_handle,
  output logic [STACK_ENTRIES-1:0] out_first  // one-hot BIER label entry, zero without an S bit
);

  localparam int STACK_ENTRY_W = 32;
  localparam int S_BIT = 23;          // below the top bit of a label stack entry
  localparam int ENTRY_W = STACK_ENTRIES + HDR_W + HANDLE_W;

  logic push;
  logic pop;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] entry_clock;
  logic [1:0][ENTRY_W-1:0] entry;
  logic [STACK_ENTRIES-1:0] bottom;
  logic [STACK_ENTRIES-1:0] first;

  assign push = hdr_valid & hdr_ready;
  assign out_valid = count != 2'd0;
  assign pop = out_valid & out_ready;

  // BOTTOM OF STACK
  // The label entry is found as the header comes in and is kept with it,
  // which takes the search off F1.
  for (genvar i = 0; i < STACK_ENTRIES; i++) begin : g_bottom
    assign bottom[i] = hdr_data[HDR_W - 1 - STACK_ENTRY_W*i - S_BIT];
  end

  always_comb begin
    logic above;
    above = 1'b0;
    for (int i = 0; i < STACK_ENTRIES; i++) begin
      first[i] = bottom[i] & ~above;
      above = above | bottom[i];
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[e])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= {first, hdr_handle, hdr_data};
    end

    assign entry[e] = value;
  end

  assign {out_first, out_handle, out_data} = entry[read_pointer];

  // POINTERS
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      accepted <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      accepted <= push;
    end
  end

  // READY
  // Released from the earlier reset stage, so hdr_ready is high in the first
  // cycle after the core domain leaves reset.
  always_ff @(posedge clk) begin
    if (early_reset) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= count_next != 2'd2;
    end
  end

endmodule

// Front-end stage F1, which selects the BIER label entry and the words behind it.
module bfe_frontend_label
  import bfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [HDR_W-1:0]    in_data,
  input  logic [HANDLE_W-1:0] in_handle,
  input  logic [STACK_ENTRIES-1:0] in_first,  // one-hot BIER label entry from F0
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_no_bos,
  output logic [19:0]         out_label,
  output logic [7:0]          out_ttl,
  output logic [3:0]          out_bsl,       // BSL field of the BIER header
  output logic [19:0]         out_entropy,
  output logic [BITS-1:0]     out_field,     // bitstring field, first bit on the wire at the top
  output logic [HANDLE_W-1:0] out_handle
);

  // Offsets below the top bit of a label entry
  localparam int ENTRY_W = 32;
  localparam int TTL_TOP = 24;
  localparam int BSL_TOP = 40;
  localparam int ENTROPY_TOP = 44;
  localparam int FIELD_TOP = 96;

  logic no_bos;
  logic [19:0] label;
  logic [7:0] ttl;
  logic [3:0] bsl;
  logic [19:0] entropy;
  logic [BITS-1:0] field;
  logic load;
  logic stage_clock;

  assign no_bos = ~|in_first;

  // LABEL ENTRY AND BIER HEADER
  // One-hot AND-OR select, all zero when no entry has its S bit.
  always_comb begin
    label = '0;
    ttl = '0;
    bsl = '0;
    entropy = '0;
    field = '0;
    for (int i = 0; i < STACK_ENTRIES; i++) begin
      label = label | (in_data[HDR_W - 1 - ENTRY_W*i -: 20] & {20{in_first[i]}});
      ttl = ttl | (in_data[HDR_W - 1 - ENTRY_W*i - TTL_TOP -: 8] & {8{in_first[i]}});
      bsl = bsl | (in_data[HDR_W - 1 - ENTRY_W*i - BSL_TOP -: 4] & {4{in_first[i]}});
      entropy = entropy | (in_data[HDR_W - 1 - ENTRY_W*i - ENTROPY_TOP -: 20] & {20{in_first[i]}});
      field = field | (in_data[HDR_W - 1 - ENTRY_W*i - FIELD_TOP -: BITS] & {BITS{in_first[i]}});
    end
  end

  // STAGE REGISTER
  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  bfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_no_bos <= no_bos;
    out_label <= label;
    out_ttl <= ttl;
    out_bsl <= bsl;
    out_entropy <= entropy;
    out_field <= field;
    out_handle <= in_handle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

endmodule

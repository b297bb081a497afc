// Two-entry egress buffer that keeps copy_ready on register enables only.
module bfe_copy_skid
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [COPY_W-1:0] in_copy,
  output logic              full,       // registered, holds the pipeline behind
  input  logic              out_ready,
  output logic              out_valid,
  output logic [COPY_W-1:0] out_copy
);

  logic spare_valid;
  logic [COPY_W-1:0] spare_copy;
  logic out_free;
  logic out_load;
  logic spare_load;
  logic out_clock;
  logic spare_clock;

  assign full = spare_valid;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (spare_valid | in_valid);
  assign spare_load = in_valid & ~spare_valid & out_valid & ~out_ready;

  // OUTPUT ENTRY
  bfe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_copy <= spare_valid ? spare_copy : in_copy;
  end

  // SPARE ENTRY
  bfe_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_copy <= in_copy;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_valid;
      end
      spare_valid <= out_valid & ~out_ready & (spare_valid | in_valid);
    end
  end

  // HANDSHAKE
  hold_while_stalled: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    out_valid && !out_ready |=> out_valid && $stable(out_copy));

endmodule

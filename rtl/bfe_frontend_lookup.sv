// Front-end stage F2, which maps the BIER label through the label blocks and aligns the bitstring.
module bfe_frontend_lookup
  import bfe_pkg::*;
#(
  parameter int BLOCKS = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_no_bos,
  input  logic [19:0]                   in_label,
  input  logic [7:0]                    in_ttl,
  input  logic [3:0]                    in_bsl,
  input  logic [19:0]                   in_entropy,
  input  logic [BITS-1:0]               in_field,
  input  logic [HANDLE_W-1:0]           in_handle,
  input  logic [BLOCKS-1:0]             block_valid,
  input  logic [BLOCKS-1:0][16:0]       block_group,    // base label bits 19:3
  input  logic [BLOCKS-1:0][16:0]       block_next,     // block_group plus 1
  input  logic [BLOCKS-1:0][7:0]        block_first,    // labels of the block in block_group
  input  logic [BLOCKS-1:0][7:0]        block_second,   // labels of the block in block_next
  input  logic [BLOCKS-1:0][2:0]        block_offset,   // base table minus base label, modulo 8
  input  logic [BLOCKS-1:0][1:0]        block_bsl,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [3:0]                    out_causes,     // drop causes, bit c-1 for reason code c
  output logic [2:0]                    out_table,
  output logic [1:0]                    out_bsl,
  output logic [7:0]                    out_ttl,
  output logic [19:0]                   out_entropy,
  output logic [HANDLE_W-1:0]           out_handle,
  output logic [BITS-1:0]               out_bitstring
);

  logic [BLOCKS-1:0] match;
  logic [BLOCKS-1:0] same_bsl;
  logic [BLOCKS-1:0][2:0] partition;        // table partition if the block matches
  logic [BITS-1:0] bitstring;
  logic load;
  logic stage_clock;

  // PER-BLOCK RESULTS
  logic result_no_bos;
  logic result_ttl_expired;
  logic [BLOCKS-1:0] result_match;
  logic [BLOCKS-1:0] result_same_bsl;
  logic [BLOCKS-1:0][2:0] result_partition;

  // LABEL BLOCKS
  // A block covers at most 8 labels, so its range falls in two aligned groups
  // of 8. An equality compare and a mask bit per group keep magnitude
  // compares off this stage, and the table is the low label bits plus an offset.
  //
  // Every block's result is registered, and the matching block is picked
  // behind the register, so that the label compares fill this stage alone.
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      match[b] = block_valid[b]
               && ((in_label[19:3] == block_group[b] && block_first[b][in_label[2:0]])
                   || (in_label[19:3] == block_next[b] && block_second[b][in_label[2:0]]));
      same_bsl[b] = in_bsl == {2'b00, block_bsl[b]};
      partition[b] = in_label[2:0] + block_offset[b];
    end
  end

  // BITSTRING ALIGNMENT
  // Bit position 1 goes to bit 0. Any other BSL field is a mismatch, and
  // its bitstring is cleared at dispatch.
  always_comb begin
    case (in_bsl[1:0])
      BSL_64: bitstring = {{(BITS-64){1'b0}}, in_field[BITS-1 -: 64]};
      BSL_128: bitstring = {{(BITS-128){1'b0}}, in_field[BITS-1 -: 128]};
      default: bitstring = in_field;
    endcase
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

  // A packet's BSL code equals its block's, and a drop carries none, so the
  // header's own code is sent.
  always_ff @(posedge stage_clock) begin
    result_no_bos <= in_no_bos;
    result_ttl_expired <= in_ttl[7:1] == 7'd0;
    result_match <= match;
    result_same_bsl <= same_bsl;
    result_partition <= partition;
    out_bsl <= in_bsl[1:0];
    out_ttl <= in_ttl;
    out_entropy <= in_entropy;
    out_handle <= in_handle;
    out_bitstring <= bitstring;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // MATCHING BLOCK
  // These outputs are formed behind the stage register, in dispatch's cycle.
  // At most one block matches, so its table is an OR over the blocks.
  always_comb begin
    out_table = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      out_table = out_table | (result_partition[b] & {3{result_match[b]}});
    end
  end

  assign out_causes[DROP_NO_BOS - 1] = result_no_bos;
  assign out_causes[DROP_UNKNOWN_LABEL - 1] = ~|result_match;
  assign out_causes[DROP_BSL_MISMATCH - 1] = ~|(result_match & result_same_bsl);
  assign out_causes[DROP_TTL_EXPIRED - 1] = result_ttl_expired;

endmodule

// Label merge and descriptor build of the copy builder.
module bfe_copy_label_stage
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              load,           // a descriptor is popped and its label read
  input  logic [LANE_W-1:0] descriptor,
  input  logic              advance,        // the egress buffer has room
  input  logic [31:0]       label_entry,    // label RAM read data
  output logic              out_valid,
  output logic [COPY_W-1:0] out_copy
);

  localparam int ENTRY_PORT = 20;      // label entry: {valid, reserved[2:0], port[7:0], label[19:0]}
  localparam int ENTRY_LABEL = 0;

  logic read_valid;
  logic read_fresh;                    // label_entry belongs to read_descriptor
  logic [LANE_W-1:0] read_descriptor;
  logic [31:0] label_hold;
  logic [31:0] label_word;
  logic [1:0] kind;
  logic is_copy;
  logic is_end;
  logic is_drop;
  logic label_found;
  logic label_missing;
  logic [COPY_W-1:0] merged;
  logic read_clock;
  logic hold_clock;
  logic out_clock;

  // READ STAGE
  bfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_descriptor <= descriptor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      if (advance) begin
        read_valid <= load;
      end
      read_fresh <= load;
    end
  end

  // LABEL HOLD
  // A descriptor held back by the egress buffer keeps its label word here,
  // because the RAM output lasts one cycle.
  bfe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_fresh & ~advance),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    label_hold <= label_entry;
  end

  assign label_word = read_fresh ? label_entry : label_hold;

  // DECODE
  assign kind = read_descriptor[L_KIND +: 2];
  assign is_copy = kind == LANE_COPY;
  assign is_end = kind == LANE_END;
  assign is_drop = kind == LANE_DROP;
  assign label_found = is_copy & label_word[LABEL_VALID];
  assign label_missing = is_copy & ~label_word[LABEL_VALID];

  // EGRESS FIELDS
  always_comb begin
    merged = '0;

    if (label_found) begin
      merged[C_KIND +: 2] = COPY_COPY;
    end else if (is_end) begin
      merged[C_KIND +: 2] = COPY_END;
    end else begin
      merged[C_KIND +: 2] = COPY_DROP;
    end

    if (label_missing) begin
      merged[C_REASON +: 3] = DROP_NO_LABEL;
    end else if (is_drop) begin
      merged[C_REASON +: 3] = read_descriptor[L_REASON +: 3];
    end

    if (label_found) begin
      merged[C_PORT +: 8] = label_word[ENTRY_PORT +: 8];
      merged[C_LABEL +: 20] = label_word[ENTRY_LABEL +: 20];
    end

    // Front-end drops keep the TTL that the front end saw.
    if (is_drop) begin
      merged[C_TTL +: 8] = read_descriptor[L_TTL +: 8];
    end else begin
      merged[C_TTL +: 8] = read_descriptor[L_TTL +: 8] - 8'd1;
      merged[C_BSL +: 2] = read_descriptor[L_BSL +: 2];
      merged[C_TABLE +: 3] = read_descriptor[L_TABLE +: 3];
    end

    if (is_copy) begin
      merged[C_NEIGHBOR +: 5] = read_descriptor[L_NEIGHBOR +: 5];
      merged[C_BITS +: BITS] = read_descriptor[L_BITS +: BITS];
    end

    merged[C_LAST] = read_descriptor[L_LAST];
    merged[C_ENTROPY +: 20] = read_descriptor[L_ENTROPY +: 20];
    merged[C_HANDLE +: HANDLE_W] = read_descriptor[L_HANDLE +: HANDLE_W];
  end

  // DESCRIPTOR REGISTER
  bfe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (advance & read_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_copy <= merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= read_valid;
    end
  end

  // FLOW
  pop_only_on_advance: assert property (@(posedge clk) disable iff (reset !== 1'b0) load |-> advance);

endmodule

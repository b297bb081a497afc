// Copy builder that merges the four copy lanes and adds each neighbor's label.
module bfe_copy
  import bfe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_sync,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]        scan_in,      // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]        scan_out,
  input  logic [SLICES*LANE_W-1:0] lane_in,      // position j from slice 3 - j
  output logic [SLICES-1:0]        credit_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TW_W-1:0]          table_in,     // {disp_out[103:72], disp_out[14:0]} of slice 3
  // verilator lint_on UNUSEDSIGNAL
  output logic                     copy_valid,
  input  logic                     copy_ready,
  output logic [COPY_W-1:0]        copy_desc
);

  // TABLE WRITE FIELDS
  localparam int TABLE_KIND = D_KIND;
  localparam int TABLE_TARGET = D_HOP;
  localparam int TABLE_ROW = D_TTL;
  localparam int TABLE_DATA = D_BSL;  // row data follows disp_out[14:0]

  logic reset;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] head_copy;
  logic [LANE_W-1:0] head [SLICES];
  logic [SLICES-1:0] winner;
  logic [SLICES-1:0] grant;
  logic arbiter_enable;
  logic popped;
  logic [LANE_W-1:0] selected;
  logic label_write;
  logic write_valid;
  logic [7:0] write_row;
  logic [31:0] write_data;
  logic write_clock;
  logic ram_enable;
  logic [7:0] ram_address;
  logic [31:0] label_entry;
  logic stage_valid;
  logic [COPY_W-1:0] stage_copy;
  logic egress_full;

  // RESET
  always_ff @(posedge core_clk) begin
    reset <= core_rst_sync;
  end

  // SCAN
  assign scan_out = '0;

  // LANE FIFOS
  for (genvar position = 0; position < SLICES; position++) begin : g_lane
    bfe_copy_lane_fifo u_fifo (
      .clk          (core_clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .lane         (lane_in[position*LANE_W +: LANE_W]),
      .pop          (grant[position]),
      .pending      (pending[position]),
      .head         (head[position])
    );

    assign head_copy[position] = head[position][L_KIND +: 2] == LANE_COPY;
  end

  // LABEL TABLE WRITES
  assign label_write = table_in[TABLE_KIND +: 2] == DISP_TABLE
                     && table_in[TABLE_TARGET +: 2] == TARGET_LABEL;

  bfe_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (label_write),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row <= table_in[TABLE_ROW +: 8];
    write_data <= table_in[TABLE_DATA +: 32];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= label_write;
    end
  end

  // ARBITER
  // A table write owns the RAM for one cycle, so nothing is popped then.
  assign arbiter_enable = ~egress_full & ~write_valid;

  bfe_copy_arbiter u_arbiter (
    .clk     (core_clk),
    .reset   (reset),
    .request (pending),
    .enable  (arbiter_enable),
    .winner  (winner),
    .grant   (grant)
  );

  assign popped = |grant;

  // Select the data by the winner alone to keep the egress full flag off the wide select.
  always_comb begin
    selected = '0;
    for (int j = 0; j < SLICES; j++) begin
      selected = selected | (head[j] & {LANE_W{winner[j]}});
    end
  end

  // CREDITS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_out <= '0;
    end else begin
      credit_out <= grant;
    end
  end

  // LABEL RAM
  // Issue the read in the pop cycle, so that the credit and the drain pulse behind it
  // always follow the label read. Ends and drops skip the read.
  assign ram_enable = write_valid | |(grant & head_copy);
  assign ram_address = write_valid ? write_row : {selected[L_TABLE +: 3], selected[L_NEIGHBOR +: 5]};

  bfe_label_ram u_label_ram (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (label_entry)
  );

  // LABEL STAGE
  bfe_copy_label_stage u_label_stage (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (popped),
    .descriptor  (selected),
    .advance     (~egress_full),
    .label_entry (label_entry),
    .out_valid   (stage_valid),
    .out_copy    (stage_copy)
  );

  // EGRESS
  bfe_copy_skid u_egress (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_copy   (stage_copy),
    .full      (egress_full),
    .out_ready (copy_ready),
    .out_valid (copy_valid),
    .out_copy  (copy_desc)
  );

endmodule

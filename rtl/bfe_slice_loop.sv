// Mask loop of a slice, four cycles an iteration with the lowest set bit first.
module bfe_slice_loop
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // JOB
  output logic              load,
  input  logic              job_valid,
  input  logic              job_drop,
  input  logic [2:0]        job_reason,
  input  logic [2:0]        job_table,
  input  logic [7:0]        job_ttl,
  input  logic [1:0]        job_bsl,
  input  logic [19:0]       job_entropy,
  input  logic [31:0]       job_handle,
  input  logic              job_found,
  input  logic [7:0]        job_position,
  input  logic [BITS-1:0]   job_bits,

  // TABLES
  output logic              neighbor_read,
  output logic [7:0]        neighbor_address,
  input  logic [63:0]       neighbor_row,
  output logic              mask_busy,
  output logic              mask_read,
  output logic [7:0]        mask_address,
  input  logic [BITS-1:0]   mask_row,

  // DESCRIPTOR
  output logic              descriptor_valid,
  output logic [LANE_W-1:0] descriptor,
  input  logic              descriptor_accept,
  output logic              done
);

  logic [3:0]      stage;            // one-hot L0 to L3, zero while idle
  logic            idle;
  logic            step;
  logic            finish;

  logic            drop;
  logic [2:0]      reason;
  logic [2:0]      table_id;
  logic [7:0]      ttl;
  logic [1:0]      bsl;
  logic [19:0]     entropy;
  logic [31:0]     handle;
  logic            packet_clk;

  logic            found;
  logic [7:0]      position;
  logic            lookup;
  logic [BITS-1:0] remaining;
  logic [31:0]     remaining_bytes;  // byte flags of remaining
  logic            remaining_clk;
  logic [BITS-1:0] rest;
  logic            next_found;
  logic [7:0]      next_position;

  logic            entry_present;
  logic [4:0]      entry_neighbor;
  logic            entry_valid;
  logic [4:0]      neighbor;

  logic [BITS-1:0] mask;
  logic [BITS-1:0] found_bit;
  logic [BITS-1:0] copy_next;
  logic [BITS-1:0] copy_bits;
  logic            copy_clk;
  logic            copy_any;
  logic            empty;

  // STAGES
  assign idle = (stage == 4'd0);
  assign load = job_valid && (idle || done);

  always_ff @(posedge clk) begin
    if (reset)
      stage <= 4'd0;
    else if (load)
      stage <= 4'b0001;
    else if (stage[3])
      stage <= step ? {3'd0, !finish} : stage;
    else
      stage <= {stage[2:0], 1'b0};
  end

  // PACKET FIELDS
  bfe_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    drop <= job_drop;
    reason <= job_reason;
    table_id <= job_table;
    ttl <= job_ttl;
    bsl <= job_bsl;
    entropy <= job_entropy;
    handle <= job_handle;
  end

  // FOUND POSITION
  // The next position is found in L3 from the bitstring written in L2, so
  // L0 drives the neighbor-index address straight from this register.
  bfe_slice_first_set u_first_set (
    .bits     (remaining),
    .byte_set (remaining_bytes),
    .found    (next_found),
    .position (next_position)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      found <= job_found;
      position <= job_position;
    end else if (step) begin
      found <= next_found;
      position <= next_position;
    end
  end

  assign lookup = found && !drop;

  // L0 NEIGHBOR INDEX
  assign neighbor_read = stage[0] && lookup;
  assign neighbor_address = {table_id, position[7:3]};

  // L1 MASK ADDRESS
  assign entry_present = neighbor_row[8*position[2:0] + 7];
  assign entry_neighbor = neighbor_row[8*position[2:0] +: 5];
  assign mask_busy = stage[1] && lookup;
  assign mask_read = mask_busy && entry_present;
  assign mask_address = {table_id, entry_neighbor};

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      entry_valid <= mask_read;
      neighbor <= entry_neighbor;
    end
  end

  // L2 COPY BITS AND NEW BITSTRING
  // An invalid entry leaves the mask at zero, so only the found bit is cleared.
  // The byte flags and the copy flag are registered here to keep the wide
  // OR trees out of L3, where the next position and the next job are chosen.
  assign mask = mask_row & {BITS{entry_valid}};
  assign found_bit = BITS'(1) << position;
  assign rest = remaining & ~(mask | found_bit);
  assign copy_next = remaining & mask;

  bfe_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (load || stage[2]),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    remaining <= stage[2] ? rest : job_bits;
    for (int b = 0; b < 32; b++)
      remaining_bytes[b] <= stage[2] ? |rest[8*b +: 8] : |job_bits[8*b +: 8];
  end

  bfe_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (stage[2]),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_bits <= copy_next;
    copy_any <= |copy_next;
  end

  // L3 DESCRIPTOR
  assign empty = ~|remaining_bytes;
  assign finish = drop || empty;
  assign descriptor_valid = stage[3] && (finish || copy_any);
  assign step = stage[3] && (descriptor_accept || !(finish || copy_any));
  assign done = step && finish;

  always_comb begin
    descriptor = '0;
    descriptor[L_LAST] = finish;
    descriptor[L_TTL +: 8] = ttl;
    descriptor[L_ENTROPY +: 20] = entropy;
    descriptor[L_HANDLE +: 32] = handle;
    descriptor[L_BITS +: BITS] = copy_bits;
    if (drop) begin
      descriptor[L_KIND +: 2] = LANE_DROP;
      descriptor[L_REASON +: 3] = reason;
    end else begin
      descriptor[L_KIND +: 2] = copy_any ? LANE_COPY : LANE_END;
      descriptor[L_TABLE +: 3] = table_id;
      descriptor[L_BSL +: 2] = bsl;
      descriptor[L_NEIGHBOR +: 5] = copy_any ? neighbor : 5'd0;
    end
  end

endmodule

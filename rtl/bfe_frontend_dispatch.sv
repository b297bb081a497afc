// Front-end stage F3, which picks the least-loaded slice and drives the dispatch bus.
module bfe_frontend_dispatch
  import bfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  // header from F2
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [2:0]          in_reason,
  input  logic [2:0]          in_table,
  input  logic [1:0]          in_bsl,
  input  logic [7:0]          in_ttl,
  input  logic [19:0]         in_entropy,
  input  logic [HANDLE_W-1:0] in_handle,
  input  logic [BITS-1:0]     in_bitstring,
  // table broadcast
  input  logic                table_request,
  input  logic [1:0]          table_target,
  input  logic [7:0]          table_row,
  input  logic [BITS-1:0]     table_data,
  output logic                table_accept,
  // slice state
  input  logic [SLICES-1:0]   done,          // from slice 0, lane j = slice j
  input  logic [SLICES-1:0]   drain_room,    // drain FIFO can take two more
  output logic                push,          // header dispatched this cycle
  output logic [SLICES-1:0]   push_slice,
  output logic                push_counted,  // a packet, not a drop
  output logic [2:0]          push_table,
  output logic [DISP_W-1:0]   disp_out
);

  localparam int LOAD_W = $clog2(QUEUE_DEPTH + 2);
  localparam int SPACING = 8;                // cycles between table words
  localparam int SPACING_W = $clog2(SPACING);

  logic [SLICES-1:0] done_seen;
  logic [LOAD_W-1:0] load [SLICES];
  logic [LOAD_W-1:0] load_next [SLICES];
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] best;
  logic [SLICES-1:0] ahead [SLICES];        // ahead[s][t]: s before t from the pointer on
  logic [SLICES-1:0] choice;                 // one-hot, for this cycle
  logic any_eligible;
  logic [SLICES-1:0] pointer;                // one-hot, first in a tie
  logic [SLICES-1:0] pointer_next;
  logic [1:0] hop;
  logic [SPACING_W-1:0] spacing;
  logic slot_free;
  logic table_fire;
  logic header_fire;
  logic drop;
  logic [1:0] kind;
  logic [DISP_W-1:D_HOP] body;
  logic [1:0] disp_kind;
  logic [DISP_W-1:D_HOP] disp_body;
  logic body_clock;

  // TABLE SLOT
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= '0;
      slot_free <= 1'b1;
    end else if (table_fire) begin
      spacing <= SPACING_W'(SPACING - 1);
      slot_free <= 1'b0;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
      slot_free <= spacing == SPACING_W'(1);
    end
  end

  assign table_fire = table_request & slot_free;
  assign table_accept = table_fire;

  // HEADER SLOT
  // A table word takes the slot, and the header waits one cycle.
  assign header_fire = in_valid & any_eligible & ~table_fire;
  assign in_ready = header_fire;
  assign drop = in_reason != DROP_NONE;

  assign push = header_fire;
  assign push_slice = choice;
  assign push_counted = ~drop;
  assign push_table = in_table;

  // SLICE LOADS
  always_ff @(posedge clk) begin
    if (reset) begin
      done_seen <= '0;
    end else begin
      done_seen <= done;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_load
    always_comb begin
      load_next[s] = load[s];
      if (header_fire && choice[s] && !done_seen[s]) begin
        load_next[s] = load[s] + 1'b1;
      end else if (done_seen[s] && !(header_fire && choice[s])) begin
        load_next[s] = load[s] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load[s] <= '0;
      end else begin
        load[s] <= load_next[s];
      end
    end

    assign eligible[s] = load_next[s] <= LOAD_W'(QUEUE_DEPTH) && drain_room[s];
  end

  // SLICE CHOICE
  // Chosen a cycle ahead from the next loads: the least-loaded eligible
  // slice, and on equal loads the first from the pointer on.
  assign pointer_next = header_fire ? {choice[SLICES-2:0], choice[SLICES-1]} : pointer;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        ahead[s][t] = 1'b0;
        for (int k = 1; k < SLICES; k++) begin
          if (k <= (s - t + SLICES) % SLICES) begin
            ahead[s][t] = ahead[s][t] | pointer_next[(t + k) % SLICES];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      best[s] = eligible[s];
      for (int t = 0; t < SLICES; t++) begin
        if (t != s) begin
          best[s] = best[s]
                  & (~eligible[t]
                     | load_next[s] < load_next[t]
                     | (load_next[s] == load_next[t] & ahead[s][t]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice <= '0;
      any_eligible <= 1'b0;
      pointer <= SLICES'(1);
    end else begin
      choice <= best;
      any_eligible <= |eligible;
      pointer <= pointer_next;
    end
  end

  always_comb begin
    hop = '0;
    for (int s = 0; s < SLICES; s++) begin
      hop = hop | (2'(s) & {2{choice[s]}});
    end
  end

  // DISPATCH REGISTER
  always_comb begin
    if (table_fire) begin
      kind = DISP_TABLE;
    end else if (header_fire) begin
      kind = drop ? DISP_DROP : DISP_PACKET;
    end else begin
      kind = DISP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_kind <= DISP_IDLE;
    end else begin
      disp_kind <= kind;
    end
  end

  bfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (table_fire | header_fire),
    .scan_en   (scan_en),
    .gated_clk (body_clock)
  );

  // A drop carries no table, BSL or bitstring. A table word carries its
  // target in the hop field and its row in the TTL field.
  always_comb begin
    body = '0;
    if (table_fire) begin
      body[D_HOP +: 2] = table_target;
      body[D_TTL +: 8] = table_row;
      body[D_BITS +: BITS] = table_data;
    end else begin
      body[D_HOP +: 2] = hop;
      body[D_TABLE +: 3] = drop ? 3'd0 : in_table;
      body[D_TTL +: 8] = in_ttl;
      body[D_BSL +: 2] = drop ? 2'd0 : in_bsl;
      body[D_REASON +: 3] = in_reason;
      body[D_ENTROPY +: 20] = in_entropy;
      body[D_HANDLE +: HANDLE_W] = in_handle;
      body[D_BITS +: BITS] = drop ? '0 : in_bitstring;
    end
  end

  always_ff @(posedge body_clock) begin
    disp_body <= body;
  end

  assign disp_out = {disp_body, disp_kind};

endmodule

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
  input  logic [3:0]          in_causes,     // drop causes, bit c-1 for reason code c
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

  localparam int LOAD_W = QUEUE_DEPTH + 1;  // thermometer: bit i while a slice holds more than i
  localparam int SPACING = 8;                // cycles between table words
  localparam int SPACING_W = $clog2(SPACING);

  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0][LOAD_W-1:0] load;
  logic [SLICES-1:0][LOAD_W-1:0] load_idle;   // next load with no header dispatched
  logic [SLICES-1:0][LOAD_W-1:0] load_taken;  // next load with a header dispatched to choice
  logic [SLICES-1:0][LOAD_W-1:0] bound_idle;  // next load, before done, with no header dispatched
  logic [SLICES-1:0][LOAD_W-1:0] bound_taken; // next load, before done, with a header dispatched to choice
  logic [SLICES-1:0] eligible_idle;
  logic [SLICES-1:0] eligible_taken;
  logic [SLICES-1:0] pointer_taken;
  logic [SLICES-1:0] best_idle;
  logic [SLICES-1:0] best_taken;
  logic [SLICES-1:0] choice;                 // one-hot, for this cycle
  logic any_eligible;
  logic [SLICES-1:0] pointer;                // one-hot, first in a tie
  logic [1:0] hop;
  logic [SPACING_W-1:0] spacing;
  logic slot_free;
  logic slot_free_next;
  logic table_fire;
  logic table_slot;                          // twin of table_fire for the header slot
  logic header_fire;
  logic [2:0] reason;
  logic drop;
  logic [1:0] kind;
  logic [DISP_W-1:D_HOP] body;
  logic [1:0] disp_kind;
  logic [DISP_W-1:D_HOP] disp_body;
  logic body_clock;

  // TABLE SLOT
  always_comb begin
    if (table_fire) begin
      slot_free_next = 1'b0;
    end else if (spacing != '0) begin
      slot_free_next = spacing == SPACING_W'(1);
    end else begin
      slot_free_next = slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= '0;
      slot_free <= 1'b1;
    end else begin
      if (table_fire) begin
        spacing <= SPACING_W'(SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      slot_free <= slot_free_next;
    end
  end

  // The table request is granted one cycle after it is seen with a free
  // slot, so the grant comes from a register and stays off the slice choice.
  // table_fire drives the wide body multiplexer, and the header slot takes a
  // twin of it.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_fire <= 1'b0;
      table_slot <= 1'b0;
    end else begin
      table_fire <= table_request & slot_free_next;
      table_slot <= table_request & slot_free_next;
    end
  end

  assign table_accept = table_fire;

  // HEADER SLOT
  // A table word takes the slot, and the header waits one cycle.
  assign header_fire = in_valid & any_eligible & ~table_slot;
  assign in_ready = header_fire;

  // DROP REASON
  // The first cause that applies gives the code.
  always_comb begin
    reason = DROP_NONE;
    for (int c = 4; c >= 1; c--) begin
      if (in_causes[c-1]) begin
        reason = 3'(c);
      end
    end
  end

  assign drop = |in_causes;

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

  // Loads are thermometer codes, so a step is a shift and a compare is an
  // AND-OR. Both outcomes of the header slot are worked out, and header_fire
  // picks one at the register.
  for (genvar s = 0; s < SLICES; s++) begin : g_load
    always_comb begin
      load_idle[s] = load[s];
      load_taken[s] = load[s];
      if (done_seen[s]) begin
        load_idle[s] = load[s] >> 1;
      end
      if (choice[s] && !done_seen[s]) begin
        load_taken[s] = {load[s][LOAD_W-2:0], 1'b1};
      end else if (!choice[s] && done_seen[s]) begin
        load_taken[s] = load[s] >> 1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load[s] <= '0;
      end else begin
        load[s] <= header_fire ? load_taken[s] : load_idle[s];
      end
    end

    // The choice likewise works from both outcomes of the slot. It leaves out
    // this cycle's done pulse, which releases a slice a cycle late but keeps
    // the done pulses off the load compares.
    assign bound_idle[s] = load[s];
    assign bound_taken[s] = choice[s] ? {load[s][LOAD_W-2:0], 1'b1} : load[s];
    assign eligible_idle[s] = ~bound_idle[s][QUEUE_DEPTH] & drain_room[s];
    assign eligible_taken[s] = ~bound_taken[s][QUEUE_DEPTH] & drain_room[s];
  end

  // SLICE CHOICE
  // Chosen a cycle ahead from the next loads: the least-loaded eligible
  // slice, and on equal loads the first from the pointer on.
  function automatic logic [SLICES-1:0] least_loaded(
    input logic [SLICES-1:0][LOAD_W-1:0] loads,
    input logic [SLICES-1:0]             eligible,
    input logic [SLICES-1:0]             first
  );
    logic [SLICES-1:0] best;
    logic ahead;
    for (int s = 0; s < SLICES; s++) begin
      best[s] = eligible[s];
      for (int t = 0; t < SLICES; t++) begin
        if (t != s) begin
          // s comes before t from the pointer on
          ahead = 1'b0;
          for (int k = 1; k < SLICES; k++) begin
            if (k <= (s - t + SLICES) % SLICES) begin
              ahead = ahead | first[(t + k) % SLICES];
            end
          end
          // s beats t with a lower load, or with an equal load ahead of t
          if (ahead) begin
            best[s] = best[s] & (~eligible[t] | ~|(loads[s] & ~loads[t]));
          end else begin
            best[s] = best[s] & (~eligible[t] | |(loads[t] & ~loads[s]));
          end
        end
      end
    end
    return best;
  endfunction

  assign pointer_taken = {choice[SLICES-2:0], choice[SLICES-1]};
  assign best_idle = least_loaded(bound_idle, eligible_idle, pointer);
  assign best_taken = least_loaded(bound_taken, eligible_taken, pointer_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      choice <= '0;
      any_eligible <= 1'b0;
      pointer <= SLICES'(1);
    end else if (header_fire) begin
      choice <= best_taken;
      any_eligible <= |eligible_taken;
      pointer <= pointer_taken;
    end else begin
      choice <= best_idle;
      any_eligible <= |eligible_idle;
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
      body[D_REASON +: 3] = reason;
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

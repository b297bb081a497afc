// Own-copy buffer of a slice with its lane credits and drain tracking.
module bfe_slice_output
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              descriptor_valid,
  input  logic [LANE_W-1:0] descriptor,
  output logic              descriptor_accept,

  input  logic              credit_return,
  output logic              drain,
  output logic [LANE_W-1:0] lane
);

  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

  logic [1:0]          count;           // descriptors held, 0 to 2
  logic [LANE_W-1:0]   first;           // oldest held descriptor
  logic [LANE_W-1:0]   second;
  logic                first_enable;
  logic                first_clk;
  logic                second_enable;
  logic                second_clk;

  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] outstanding;
  logic [LANE_CREDITS-1:0] last_sent;   // last flags of the outstanding descriptors, oldest at bit 0
  logic [LANE_CREDITS-1:0] last_kept;
  logic [LANE_CREDITS-1:0] last_shifted;

  logic                arrive;
  logic                send;
  logic                pop;
  logic                store;
  logic [LANE_W-1:0]   outgoing;

  logic [1:0]          lane_kind;
  logic [LANE_W-1:2]   lane_data;
  logic                lane_clk;

  // BUFFER
  // A descriptor goes straight out when the buffer is empty and a credit is
  // left, so the idle path adds no cycle. The loop waits while both entries
  // are taken.
  assign descriptor_accept = (count != 2'd2);
  assign arrive = descriptor_valid && descriptor_accept;
  assign send = (credits != '0) && (count != 2'd0 || arrive);
  assign pop = send && (count != 2'd0);
  assign store = arrive && !(send && count == 2'd0);
  assign outgoing = (count != 2'd0) ? first : descriptor;

  always_ff @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count + 2'(store) - 2'(pop);
  end

  assign first_enable = (store && (count == 2'd0 || pop)) || (pop && count == 2'd2);
  assign second_enable = store && count == 2'd1 && !pop;

  bfe_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  bfe_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk)
    first <= (count == 2'd2) ? second : descriptor;

  always_ff @(posedge second_clk)
    second <= descriptor;

  // LANE REGISTER
  bfe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      lane_kind <= LANE_IDLE;
    else
      lane_kind <= send ? outgoing[L_KIND +: 2] : LANE_IDLE;
  end

  always_ff @(posedge lane_clk)
    lane_data <= outgoing[LANE_W-1:2];

  assign lane = {lane_data, lane_kind};

  // CREDITS AND DRAIN
  // Credits come back in the order the descriptors left, so the oldest last
  // flag belongs to the returning credit. That credit arrives late from the
  // next partition, and only picks between outcomes prepared from registers.
  assign outstanding = CREDIT_W'(LANE_CREDITS) - credits;
  assign drain = credit_return && last_sent[0];

  always_comb begin
    last_kept = last_sent;
    last_shifted = last_sent >> 1;
    if (send) begin
      last_kept[outstanding] = outgoing[L_LAST];
      last_shifted[outstanding - CREDIT_W'(1)] = outgoing[L_LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(LANE_CREDITS);
      last_sent <= '0;
    end else if (credit_return) begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(1);
      last_sent <= last_shifted;
    end else begin
      credits <= credits - CREDIT_W'(send);
      last_sent <= last_kept;
    end
  end

  // CHECKS
  credit_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(credit_return && outstanding == '0));

endmodule

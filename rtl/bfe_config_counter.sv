// Event counter of 32 bits, kept as 8-bit segments joined by registered carries.
module bfe_config_counter #(
  parameter int SEGMENT_W = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        count,
  output logic [31:0] value,
  output logic        settling      // a carry is still on its way up
);

  localparam int SEGMENTS = 32 / SEGMENT_W;

  logic [SEGMENTS-1:0] step;        // step[0] is the event, step[k] the carry into segment k

  assign step[0] = count;

  // SEGMENTS
  // A carry reaches the next segment one cycle after its own segment wraps,
  // so value can be short for up to SEGMENTS - 1 cycles, and readers wait
  // while settling is high. Carries come at most once every 2^SEGMENT_W
  // events, so they never overlap.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic [SEGMENT_W-1:0] part;

    always_ff @(posedge clk) begin
      if (reset) begin
        part <= '0;
      end else if (step[k]) begin
        part <= part + 1'b1;
      end
    end

    if (k < SEGMENTS - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (reset) begin
          step[k+1] <= 1'b0;
        end else begin
          step[k+1] <= step[k] && &part;
        end
      end
    end

    assign value[SEGMENT_W*k +: SEGMENT_W] = part;
  end

  assign settling = |step[SEGMENTS-1:1];

endmodule

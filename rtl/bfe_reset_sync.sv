// Reset synchronizer that asserts at once and releases after STAGES clock edges.
module bfe_reset_sync #(
  parameter int STAGES = 16
) (
  input  logic clk,
  input  logic reset_in_n,     // pin, asynchronous
  output logic reset_out       // active high, released on a clk edge
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      chain <= '1;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b0};
    end
  end

  assign reset_out = chain[STAGES-1];

endmodule

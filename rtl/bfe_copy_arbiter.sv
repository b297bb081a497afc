// Round-robin choice of one lane FIFO a cycle.
module bfe_copy_arbiter
  import bfe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [SLICES-1:0] request,
  input  logic              enable,
  output logic [SLICES-1:0] winner,     // one-hot, before enable
  output logic [SLICES-1:0] grant
);

  logic [SLICES-1:0] first;            // one-hot, lane with the highest priority
  logic clear;

  // PRIORITY
  // Lane j wins when some lane p holds the priority and no lane from p up to j requests.
  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      winner[j] = 1'b0;
      for (int p = 0; p < SLICES; p++) begin
        clear = 1'b1;
        for (int distance = 0; distance < SLICES; distance++) begin
          if (distance < (j - p + SLICES) % SLICES) begin
            clear = clear & ~request[(p + distance) % SLICES];
          end
        end
        winner[j] = winner[j] | (first[p] & clear);
      end
      winner[j] = winner[j] & request[j];
    end
  end

  assign grant = winner & {SLICES{enable}};

  // ROTATION
  always_ff @(posedge clk) begin
    if (reset) begin
      first <= SLICES'(1);
    end else if (|grant) begin
      first <= {grant[SLICES-2:0], grant[SLICES-1]};
    end
  end

endmodule

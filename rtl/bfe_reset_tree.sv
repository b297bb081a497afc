// Pipelined synchronous reset of the core domain.
module bfe_reset_tree #(
  parameter int PARTITIONS = 5
) (
  input  logic                  clk,
  input  logic                  reset_in,          // from the reset synchronizer
  output logic [PARTITIONS-1:0] partition_reset,   // registered again at each partition's edge
  output logic                  early_reset,       // one cycle ahead of local_reset
  output logic                  local_reset
);

  logic root;

  // The synchronizer asserts asynchronously, so one flop resolves the edge
  // before it fans out. Every copy below then changes in the same cycle.
  always_ff @(posedge clk) begin
    root <= reset_in;
  end

  // PARTITION AND TOP STAGES
  always_ff @(posedge clk) begin
    partition_reset <= {PARTITIONS{root}};
    early_reset <= root;
    local_reset <= early_reset;
  end

endmodule

// Behavioral model of the fakeram_256x128 macro for RTL simulation, with plain writes.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [128-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [128-1:0] wd_in;
  input clk;
  input ce_in;

  reg [128-1:0] mem [0:255];

  // Read data is the row before the write; it is unknown after a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

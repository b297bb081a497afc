// Behavioral model of the fakeram7_256x256 macro for RTL simulation, with plain writes.
// Ports as in the platform's abstract and timing view: 8 address bits, 256 data bits each way,
// write enable, chip enable and clock, all signal pins on one edge of the macro. The timing view
// gives 218 ps from clk to rd_out and 50 ps of setup on the inputs at every corner; the model is
// cycle based and leaves them to static timing.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [256-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [256-1:0] wd_in;
  input clk;
  input ce_in;

  reg [256-1:0] mem [0:255];

  // Read data is the row before the write; it is unknown after a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule

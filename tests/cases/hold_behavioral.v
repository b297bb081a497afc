module bfe_copy (core_clk,
    lane_in);
  input core_clk;
  input lane_in;
  reg q;

  always @(posedge core_clk)
    q <= lane_in;
endmodule

module bfe_copy (core_clk,
    lane_in);
  input core_clk;
  input lane_in;

  TAPCELL_ASAP7_75t_R tap0 ();
endmodule

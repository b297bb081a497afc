module bfe_copy (core_clk,
    lane_in);
  input core_clk;
  input lane_in;

  HB1xp67_ASAP7_75t_R hold1 (.A(floating),
    .Y(n1));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(core_clk),
    .D(n1),
    .QN(q0));
  HB1xp67_ASAP7_75t_R hold2 (.A(q0),
    .Y(n2));
endmodule

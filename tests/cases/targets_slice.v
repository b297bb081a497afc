module bfe_slice (a);
  input a;

  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u_0 (.A(a),
    .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_SL u_2 (.A(n2),
    .Y());
  BUFx2_ASAP7_75t_SL u_3 (.A(n2),
    .Y());
  BUFx2_ASAP7_75t_R u_4 (.A(n2),
    .Y());
  fakeram_256x128 u_mask_low (.clk(a));
  fakeram_256x128 u_mask_high (.clk(a));
  fakeram_256x64 u_neighbor (.clk(a));
endmodule

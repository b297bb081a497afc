module bfe_top (a, y);
  input a;
  output y;

  wire n1;

  INVx1_ASAP7_75t_SL u_inv (.A(a),
    .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1),
    .Y(y));
  bfe_slice u_slice0 (.a(n1));
  bfe_slice u_slice1 (.a(n1));
  bfe_slice u_slice2 (.a(n1));
  bfe_slice u_slice3 (.a(n1));
  bfe_copy u_copy (.a(n1));
endmodule

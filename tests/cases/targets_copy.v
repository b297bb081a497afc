module bfe_copy (a);
  input a;

  INVx1_ASAP7_75t_SL u_0 (.A(a),
    .Y());
endmodule

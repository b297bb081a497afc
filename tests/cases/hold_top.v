module bfe_top (core_clk,
    scan_en,
    hdr_in,
    copy_out);
  input core_clk;
  input scan_en;
  input hdr_in;
  output copy_out;

  BUFx3_ASAP7_75t_SL input1 (.A(hdr_in),
    .Y(n1));
  SDFHx1_ASAP7_75t_R r0 (.CLK(core_clk),
    .D(n1),
    .SE(scan_en),
    .SI(1'b0),
    .QN(q0));

  // INTO THE PARTITION
  HB1xp67_ASAP7_75t_R hold1 (.A(q0),
    .Y(n2));
  bfe_slice u_slice0 (.core_clk(core_clk),
    .scan_en(scan_en),
    .disp_in({n2, q0}),
    .scan_in(q0),
    .done_out(done),
    .lane_out(lane));

  // OUT OF THE PARTITION
  HB1xp67_ASAP7_75t_R hold2 (.A(done),
    .Y(n3));
  SDFHx1_ASAP7_75t_R r1 (.CLK(core_clk),
    .D(n3),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
  BUFx2_ASAP7_75t_R output1 (.A(lane),
    .Y(copy_out));
endmodule

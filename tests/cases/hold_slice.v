module bfe_slice (core_clk,
    scan_en,
    disp_in,
    scan_in,
    done_out,
    lane_out);
  input core_clk;
  input scan_en;
  input [1:0] disp_in;
  input scan_in;
  output done_out;
  output lane_out;

  wire [7:0] ram_addr;
  wire [63:0] ram_data;

  // PHYSICAL CELLS
  TAPCELL_ASAP7_75t_R tap0 ();
  FILLER_ASAP7_75t_R filler0 ();
  DECAPx1_ASAP7_75t_R decap0 ();

  // PORT INPUTS
  BUFx3_ASAP7_75t_SL input1 (.A(disp_in[0]),
    .Y(net1));
  HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
  HB2xp67_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
  HB1xp67_ASAP7_75t_R hold3 (.A(disp_in[1]),
    .Y(net4));
  BUFx3_ASAP7_75t_SL input2 (.A(net4),
    .Y(net5));
  HB1xp67_ASAP7_75t_R hold11 (.A(scan_in),
    .Y(net14));

  // FLOPS
  SDFHx1_ASAP7_75t_R r0 (.CLK(core_clk),
    .D(net3),
    .SE(scan_en),
    .SI(net14),
    .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(core_clk),
    .D(net5),
    .SE(scan_en),
    .SI(net6),
    .QN(q1));
  SDFLx1_ASAP7_75t_R r2 (.CLK(core_clk),
    .D(q1),
    .SE(scan_en),
    .SI(net9),
    .QN(q2));
  SDFHx1_ASAP7_75t_R r3 (.CLK(core_clk),
    .D(q2),
    .SE(scan_en),
    .SI(net9),
    .QN(q3));
  SDFHx1_ASAP7_75t_R r4 (.CLK(core_clk),
    .D(net9),
    .SE(scan_en),
    .SI(net12),
    .QN(q4));

  // SCAN PATH
  HB3xp67_ASAP7_75t_R hold4 (.A(q0),
    .Y(net6));

  // RAM ADDRESS
  BUFx2_ASAP7_75t_R hold5 (.A(q1),
    .Y(net7));
  fakeram_256x64 u_neighbor (.clk(core_clk),
    .addr_in({ram_addr[7:1], net7}),
    .rd_out(ram_data));

  // TWO SCAN INPUTS AND ONE DATA INPUT
  HB1xp67_ASAP7_75t_R hold6 (.A(ram_data[0]),
    .Y(net8));
  HB1xp67_ASAP7_75t_R hold7 (.A(net8),
    .Y(net9));

  // ONE SCAN INPUT AND ONE GATE INPUT
  HB1xp67_ASAP7_75t_R hold9 (.A(q3),
    .Y(net12));
  AND2x2_ASAP7_75t_R u_and2 (.A(net12),
    .B(q0),
    .Y(net15));

  // FUNCTIONAL PATHS
  HB4xp67_ASAP7_75t_R hold8 (.A(q2),
    .Y(net10));
  AND2x2_ASAP7_75t_R u_and (.A(net10),
    .B(q3),
    .Y(net11));
  BUFx2_ASAP7_75t_R output1 (.A(net11),
    .Y(done_out));
  HB1xp67_ASAP7_75t_R hold10 (.A(q4),
    .Y(net13));
  assign lane_out = net13;
endmodule

module bfe_latency_probe;
  import bfe_pkg::*;

  // PLAN
  // Slice k's packet passes the front end's F0 to F3 and the dispatch stations of slices 0 to
  // k-1 before it reaches disp_in, and the accept edge itself writes F0. Its copies leave on
  // lane_out lane 0 from L3, pass the lane stations of slices k+1 to 3 and then C0 to C3 in
  // u_copy, and C3 drives copy_valid.
  localparam int FRONT_END_REGISTERS = 4;
  localparam int COPY_BUILDER_REGISTERS = 4;

  int dispatch_stations [SLICES];     // stations west of disp_in
  int lane_stations [SLICES];         // stations between lane_out and u_copy
  int dispatch_plan [SLICES];
  int lane_plan [SLICES];

  // PROBED PORTS
  logic              core_clk;
  logic              hdr_valid;
  logic              hdr_ready;
  logic [31:0]       hdr_handle;
  logic              copy_valid;
  logic              copy_ready;
  logic [COPY_W-1:0] copy_desc;
  logic [DISP_W-1:0] disp_in [SLICES];
  logic [LANE_W-1:0] own_lane [SLICES];

  assign core_clk = bfe_tb.dut.core_clk;
  assign hdr_valid = bfe_tb.dut.hdr_valid;
  assign hdr_ready = bfe_tb.dut.hdr_ready;
  assign hdr_handle = bfe_tb.dut.hdr_handle;
  assign copy_valid = bfe_tb.dut.copy_valid;
  assign copy_ready = bfe_tb.dut.copy_ready;
  assign copy_desc = bfe_tb.dut.copy_desc;

  assign disp_in[0] = bfe_tb.dut.u_slice0.disp_in;
  assign disp_in[1] = bfe_tb.dut.u_slice1.disp_in;
  assign disp_in[2] = bfe_tb.dut.u_slice2.disp_in;
  assign disp_in[3] = bfe_tb.dut.u_slice3.disp_in;

  assign own_lane[0] = bfe_tb.dut.u_slice0.lane_out[0 +: LANE_W];
  assign own_lane[1] = bfe_tb.dut.u_slice1.lane_out[0 +: LANE_W];
  assign own_lane[2] = bfe_tb.dut.u_slice2.lane_out[0 +: LANE_W];
  assign own_lane[3] = bfe_tb.dut.u_slice3.lane_out[0 +: LANE_W];

  // EVENTS
  // Only the first packet that each slice takes is timed. In the latency run those are the four
  // headers sent one at a time, each after the one before has drained.
  longint edge_count = 0;
  int headers = 0;
  int open_packets = 0;
  longint accept_edge [logic [31:0]];
  int accept_header [logic [31:0]];
  bit accept_idle [logic [31:0]];

  logic [31:0] handle [SLICES];
  bit disp_seen [SLICES];
  bit lane_seen [SLICES];
  bit copy_seen [SLICES];
  bit isolated [SLICES];
  longint disp_edge [SLICES];
  longint lane_edge [SLICES];
  longint copy_edge [SLICES];
  longint first_accept [SLICES];

  initial begin
    string text;
    int slice;
    int count;
    for (int k = 0; k < SLICES; k++) begin
      dispatch_stations[k] = k;
      lane_stations[k] = SLICES - 1 - k;
      disp_seen[k] = 1'b0;
      lane_seen[k] = 1'b0;
      copy_seen[k] = 1'b0;
      isolated[k] = 1'b0;
    end
    if ($value$plusargs("plan_lane_stations=%s", text)) begin
      if ($sscanf(text, "%d:%d", slice, count) != 2 || slice < 0 || slice >= SLICES)
        $fatal(1, "LATENCY FAIL: cannot read +plan_lane_stations=%s, expected SLICE:COUNT", text);
      lane_stations[slice] = count;
      $display("LATENCY NOTE the plan is overridden: slice %0d copies pass %0d lane stations", slice, count);
    end
    for (int k = 0; k < SLICES; k++) begin
      dispatch_plan[k] = FRONT_END_REGISTERS - 1 + dispatch_stations[k];
      lane_plan[k] = lane_stations[k] + COPY_BUILDER_REGISTERS;
    end
  end

  // Ports are sampled at the rising edge, before the edge's own updates, so a valid seen there
  // was raised by the edge before, while a handshake seen there completes at this edge.
  always @(posedge core_clk) begin
    edge_count++;

    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      accept_edge[hdr_handle] = edge_count;
      accept_header[hdr_handle] = headers;
      accept_idle[hdr_handle] = open_packets == 0;
      headers++;
      open_packets++;
    end

    for (int k = 0; k < SLICES; k++) begin
      if (!disp_seen[k] && disp_in[k][D_KIND +: 2] == DISP_PACKET && disp_in[k][D_HOP +: 2] == 2'd0) begin
        disp_seen[k] = 1'b1;
        handle[k] = disp_in[k][D_HANDLE +: 32];
        disp_edge[k] = edge_count - 1;
      end
      if (disp_seen[k] && !lane_seen[k] && own_lane[k][L_KIND +: 2] != LANE_IDLE
          && own_lane[k][L_HANDLE +: 32] == handle[k]) begin
        lane_seen[k] = 1'b1;
        lane_edge[k] = edge_count - 1;
      end
      if (lane_seen[k] && !copy_seen[k] && copy_valid === 1'b1 && copy_desc[C_HANDLE +: 32] == handle[k]) begin
        copy_seen[k] = 1'b1;
        copy_edge[k] = edge_count - 1;
        if (accept_edge.exists(handle[k])) begin
          first_accept[k] = accept_edge[handle[k]];
          isolated[k] = accept_idle[handle[k]] && headers == accept_header[handle[k]] + 1;
        end
      end
    end

    if (copy_valid === 1'b1 && copy_ready === 1'b1 && copy_desc[C_LAST] === 1'b1)
      open_packets--;
  end

  // VERDICT
  final begin
    int tsv;
    int failures;
    failures = 0;
    tsv = $fopen("latency.tsv", "w");
    $fdisplay(tsv, "slice\taccept_to_disp_in_plan\taccept_to_disp_in\tlane_out_to_copy_valid_plan\tlane_out_to_copy_valid\taccept_to_copy_valid");
    $display("LATENCY slice  accept to disp_in (plan)  lane_out to copy_valid (plan)  accept to copy_valid");
    for (int k = 0; k < SLICES; k++) begin
      if (!disp_seen[k]) begin
        $display("LATENCY FAIL slice %0d: no packet for it reached its disp_in", k);
        failures++;
      end else if (!accept_edge.exists(handle[k])) begin
        $display("LATENCY FAIL slice %0d: handle %08x reached disp_in without an accept at hdr_valid", k, handle[k]);
        failures++;
      end else if (!lane_seen[k]) begin
        $display("LATENCY FAIL slice %0d: no copy of handle %08x left on its lane_out", k, handle[k]);
        failures++;
      end else if (!copy_seen[k]) begin
        $display("LATENCY FAIL slice %0d: no copy of handle %08x reached copy_valid", k, handle[k]);
        failures++;
      end else begin
        $display("LATENCY %5d  %17d (%0d)  %23d (%0d)  %20d", k,
                 disp_edge[k] - first_accept[k], dispatch_plan[k],
                 copy_edge[k] - lane_edge[k], lane_plan[k], copy_edge[k] - first_accept[k]);
        $fdisplay(tsv, "%0d\t%0d\t%0d\t%0d\t%0d\t%0d", k,
                  dispatch_plan[k], disp_edge[k] - first_accept[k],
                  lane_plan[k], copy_edge[k] - lane_edge[k], copy_edge[k] - first_accept[k]);
        if (!isolated[k]) begin
          $display("LATENCY FAIL slice %0d: handle %08x met other packets on its way, so its slice was not idle", k, handle[k]);
          failures++;
        end
        if (disp_edge[k] - first_accept[k] != dispatch_plan[k]) begin
          $display("LATENCY FAIL slice %0d: accept to disp_in took %0d cycles, the plan gives %0d",
                   k, disp_edge[k] - first_accept[k], dispatch_plan[k]);
          failures++;
        end
        if (copy_edge[k] - lane_edge[k] != lane_plan[k]) begin
          $display("LATENCY FAIL slice %0d: lane_out to copy_valid took %0d cycles, the plan gives %0d",
                   k, copy_edge[k] - lane_edge[k], lane_plan[k]);
          failures++;
        end
      end
    end
    $fclose(tsv);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $error("LATENCY FAIL: %0d findings", failures);
  end

endmodule

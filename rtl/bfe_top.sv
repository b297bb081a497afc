// Top level of Quintet-BFE with the front end, the AHB-Lite slave and the five partitions.
module bfe_top
  import bfe_pkg::*;
(
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,
  // header ingress
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [HDR_W-1:0]    hdr_data,
  input  logic [HANDLE_W-1:0] hdr_handle,
  // copy egress
  output logic                copy_valid,
  input  logic                copy_ready,
  output logic [COPY_W-1:0]   copy_desc,
  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]          ahb_hburst,    // bursts are served as single transfers
  input  logic [3:0]          ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  // scan
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS:0]     scan_in,       // stitched after synthesis, chain 8 in the fabric domain
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS:0]     scan_out
);

  // The slice's default queue depth, which the load limit must follow.
  localparam int QUEUE_DEPTH = 6;
  localparam int BLOCKS = 8;
  localparam int PARTITIONS = SLICES + 1;

  // RESETS
  logic core_reset_synced;
  logic fabric_reset_synced;
  logic [PARTITIONS-1:0] partition_reset;
  logic early_reset;
  logic reset;

  // CONFIGURATION
  logic request;
  logic [bfe_config_pkg::WORD_ADDRESS_W-1:0] held_address;
  logic held_write;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic core_offline;
  logic [BLOCKS-1:0] block_valid;
  logic [BLOCKS-1:0][16:0] block_group;
  logic [BLOCKS-1:0][16:0] block_next;
  logic [BLOCKS-1:0][7:0] block_first;
  logic [BLOCKS-1:0][7:0] block_second;
  logic [BLOCKS-1:0][2:0] block_offset;
  logic [BLOCKS-1:0][1:0] block_bsl;
  logic table_request;
  logic [1:0] table_target;
  logic [7:0] table_row;
  logic [BITS-1:0] table_data;
  logic table_accept;

  // FRONT-END EVENTS
  logic accepted;
  logic push;
  logic [SLICES-1:0] push_slice;
  logic push_counted;
  logic [2:0] push_table;
  logic [SLICES-1:0] drain_room;

  // PARTITION BUSES
  logic [3*LANE_W-1:0] lane [SLICES];            // lane[k] enters slice k
  // verilator lint_off UNUSEDSIGNAL
  logic [DISP_W-1:0] disp [SLICES+1];            // disp[k] enters slice k, disp[4] u_copy's table fields
  logic [4*LANE_W-1:0] lane_out [SLICES];        // lane_out[3] of slices 0 to 2 is open
  logic [3:0] done_out [SLICES];                 // done_out[3] of slices 1 to 3 is open
  logic [3:0] drain_out [SLICES];
  logic [CHAINS-1:0] copy_scan_out;              // joins scan_out when chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0] done_in [SLICES];
  logic [2:0] drain_in [SLICES];
  logic [3:0] credit_in [SLICES];
  logic [2:0] credit_out [SLICES];
  logic [SLICES-1:0] copy_credit;
  logic [CHAINS-1:0] chain [SLICES+1];           // chain[k] enters slice k, chain[4] u_copy

  // RESET SYNCHRONIZERS
  bfe_reset_sync #(
    .STAGES (16)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (core_reset_synced)
  );

  bfe_reset_sync #(
    .STAGES (16)
  ) u_fabric_reset_sync (
    .clk        (fabric_clk),
    .reset_in_n (fabric_rst_n),
    .reset_out  (fabric_reset_synced)
  );

  // CORE RESET TREE
  // Partitions register core_rst_sync once more at their edge, so they
  // leave reset in the same cycle as the top's own logic.
  bfe_reset_tree #(
    .PARTITIONS (PARTITIONS)
  ) u_reset_tree (
    .clk             (core_clk),
    .reset_in        (core_reset_synced),
    .partition_reset (partition_reset),
    .early_reset     (early_reset),
    .local_reset     (reset)
  );

  // AHB-LITE SLAVE
  bfe_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .reset_in       (fabric_reset_synced),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_offline   (core_offline)
  );

  // CONFIGURATION
  bfe_config #(
    .BLOCKS (BLOCKS)
  ) u_config (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .offline        (core_offline),
    .block_valid    (block_valid),
    .block_group    (block_group),
    .block_next     (block_next),
    .block_first    (block_first),
    .block_second   (block_second),
    .block_offset   (block_offset),
    .block_bsl      (block_bsl),
    .table_request  (table_request),
    .table_target   (table_target),
    .table_row      (table_row),
    .table_data     (table_data),
    .table_accept   (table_accept),
    .accepted       (accepted),
    .push           (push),
    .push_slice     (push_slice),
    .push_counted   (push_counted),
    .push_table     (push_table),
    .drain          (drain_out[0]),
    .drain_room     (drain_room)
  );

  // FRONT END
  bfe_frontend #(
    .BLOCKS      (BLOCKS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_frontend (
    .clk           (core_clk),
    .reset         (reset),
    .early_reset   (early_reset),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_handle    (hdr_handle),
    .block_valid   (block_valid),
    .block_group   (block_group),
    .block_next    (block_next),
    .block_first   (block_first),
    .block_second  (block_second),
    .block_offset  (block_offset),
    .block_bsl     (block_bsl),
    .table_request (table_request),
    .table_target  (table_target),
    .table_row     (table_row),
    .table_data    (table_data),
    .table_accept  (table_accept),
    .done          (done_out[0]),
    .drain_room    (drain_room),
    .disp_out      (disp[0]),
    .accepted      (accepted),
    .push          (push),
    .push_slice    (push_slice),
    .push_counted  (push_counted),
    .push_table    (push_table)
  );

  // SLICE ROW
  // West to east: dispatch and copy lanes run east, done, drain and
  // credits run west, each through one station per slice.
  assign lane[0] = '0;
  assign chain[0] = '0;                          // the layout joins scan_in to the chains

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    if (k < SLICES - 1) begin : g_inner
      assign lane[k+1] = lane_out[k][3*LANE_W-1:0];
      assign done_in[k] = done_out[k+1][2:0];
      assign drain_in[k] = drain_out[k+1][2:0];
      assign credit_in[k] = {1'b0, credit_out[k+1]};
    end else begin : g_last
      assign done_in[k] = '0;
      assign drain_in[k] = '0;
      assign credit_in[k] = copy_credit;
    end
  end

  bfe_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_sync (partition_reset[0]),
    .scan_en       (scan_en),
    .scan_in       (chain[0]),
    .scan_out      (chain[1]),
    .disp_in       (disp[0]),
    .disp_out      (disp[1]),
    .lane_in       (lane[0]),
    .lane_out      (lane_out[0]),
    .done_in       (done_in[0]),
    .done_out      (done_out[0]),
    .drain_in      (drain_in[0]),
    .drain_out     (drain_out[0]),
    .credit_in     (credit_in[0]),
    .credit_out    (credit_out[0])
  );

  bfe_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_sync (partition_reset[1]),
    .scan_en       (scan_en),
    .scan_in       (chain[1]),
    .scan_out      (chain[2]),
    .disp_in       (disp[1]),
    .disp_out      (disp[2]),
    .lane_in       (lane[1]),
    .lane_out      (lane_out[1]),
    .done_in       (done_in[1]),
    .done_out      (done_out[1]),
    .drain_in      (drain_in[1]),
    .drain_out     (drain_out[1]),
    .credit_in     (credit_in[1]),
    .credit_out    (credit_out[1])
  );

  bfe_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_sync (partition_reset[2]),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3]),
    .disp_in       (disp[2]),
    .disp_out      (disp[3]),
    .lane_in       (lane[2]),
    .lane_out      (lane_out[2]),
    .done_in       (done_in[2]),
    .done_out      (done_out[2]),
    .drain_in      (drain_in[2]),
    .drain_out     (drain_out[2]),
    .credit_in     (credit_in[2]),
    .credit_out    (credit_out[2])
  );

  bfe_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_sync (partition_reset[3]),
    .scan_en       (scan_en),
    .scan_in       (chain[3]),
    .scan_out      (chain[4]),
    .disp_in       (disp[3]),
    .disp_out      (disp[4]),
    .lane_in       (lane[3]),
    .lane_out      (lane_out[3]),
    .done_in       (done_in[3]),
    .done_out      (done_out[3]),
    .drain_in      (drain_in[3]),
    .drain_out     (drain_out[3]),
    .credit_in     (credit_in[3]),
    .credit_out    (credit_out[3])
  );

  // COPY BUILDER
  // Only the table-write fields of slice 3's dispatch output go on.
  bfe_copy u_copy (
    .core_clk      (core_clk),
    .core_rst_sync (partition_reset[SLICES]),
    .scan_en       (scan_en),
    .scan_in       (chain[4]),
    .scan_out      (copy_scan_out),
    .lane_in       (lane_out[SLICES-1]),
    .credit_out    (copy_credit),
    .table_in      ({disp[SLICES][D_BITS +: 32], disp[SLICES][D_TTL + 8 - 1:0]}),
    .copy_valid    (copy_valid),
    .copy_ready    (copy_ready),
    .copy_desc     (copy_desc)
  );

  // SCAN
  assign scan_out = '0;

endmodule

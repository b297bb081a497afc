// Header front end with its buffer, label search, label-block lookup and dispatch stages.
module bfe_frontend
  import bfe_pkg::*;
#(
  parameter int BLOCKS = 8,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    early_reset,
  input  logic                    scan_en,
  // header ingress
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [HDR_W-1:0]        hdr_data,
  input  logic [HANDLE_W-1:0]     hdr_handle,
  // label blocks
  input  logic [BLOCKS-1:0]       block_valid,
  input  logic [BLOCKS-1:0][16:0] block_group,
  input  logic [BLOCKS-1:0][16:0] block_next,
  input  logic [BLOCKS-1:0][7:0]  block_first,
  input  logic [BLOCKS-1:0][7:0]  block_second,
  input  logic [BLOCKS-1:0][2:0]  block_offset,
  input  logic [BLOCKS-1:0][1:0]  block_bsl,
  // table broadcast
  input  logic                    table_request,
  input  logic [1:0]              table_target,
  input  logic [7:0]              table_row,
  input  logic [BITS-1:0]         table_data,
  output logic                    table_accept,
  // slices
  input  logic [SLICES-1:0]       done,
  input  logic [SLICES-1:0]       drain_room,
  output logic [DISP_W-1:0]       disp_out,
  // events
  output logic                    accepted,
  output logic                    push,
  output logic [SLICES-1:0]       push_slice,
  output logic                    push_counted,
  output logic [2:0]              push_table
);

  // F0 TO F1
  logic buffer_valid;
  logic buffer_ready;
  logic [HDR_W-1:0] buffer_data;
  logic [HANDLE_W-1:0] buffer_handle;
  logic [STACK_ENTRIES-1:0] buffer_first;

  // F1 TO F2
  logic label_valid;
  logic label_ready;
  logic label_no_bos;
  logic [19:0] label_value;
  logic [7:0] label_ttl;
  logic [3:0] label_bsl;
  logic [19:0] label_entropy;
  logic [BITS-1:0] label_field;
  logic [HANDLE_W-1:0] label_handle;

  // F2 TO F3
  logic lookup_valid;
  logic lookup_ready;
  logic [3:0] lookup_causes;
  logic [2:0] lookup_table;
  logic [1:0] lookup_bsl;
  logic [7:0] lookup_ttl;
  logic [19:0] lookup_entropy;
  logic [HANDLE_W-1:0] lookup_handle;
  logic [BITS-1:0] lookup_bitstring;

  // F0 BUFFER
  bfe_frontend_buffer u_buffer (
    .clk         (clk),
    .reset       (reset),
    .early_reset (early_reset),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_handle  (hdr_handle),
    .accepted    (accepted),
    .out_valid   (buffer_valid),
    .out_ready   (buffer_ready),
    .out_data    (buffer_data),
    .out_handle  (buffer_handle),
    .out_first   (buffer_first)
  );

  // F1 LABEL SEARCH
  bfe_frontend_label u_label (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (buffer_valid),
    .in_ready    (buffer_ready),
    .in_data     (buffer_data),
    .in_handle   (buffer_handle),
    .in_first    (buffer_first),
    .out_valid   (label_valid),
    .out_ready   (label_ready),
    .out_no_bos  (label_no_bos),
    .out_label   (label_value),
    .out_ttl     (label_ttl),
    .out_bsl     (label_bsl),
    .out_entropy (label_entropy),
    .out_field   (label_field),
    .out_handle  (label_handle)
  );

  // F2 LOOKUP
  bfe_frontend_lookup #(
    .BLOCKS (BLOCKS)
  ) u_lookup (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (label_valid),
    .in_ready      (label_ready),
    .in_no_bos     (label_no_bos),
    .in_label      (label_value),
    .in_ttl        (label_ttl),
    .in_bsl        (label_bsl),
    .in_entropy    (label_entropy),
    .in_field      (label_field),
    .in_handle     (label_handle),
    .block_valid   (block_valid),
    .block_group   (block_group),
    .block_next    (block_next),
    .block_first   (block_first),
    .block_second  (block_second),
    .block_offset  (block_offset),
    .block_bsl     (block_bsl),
    .out_valid     (lookup_valid),
    .out_ready     (lookup_ready),
    .out_causes    (lookup_causes),
    .out_table     (lookup_table),
    .out_bsl       (lookup_bsl),
    .out_ttl       (lookup_ttl),
    .out_entropy   (lookup_entropy),
    .out_handle    (lookup_handle),
    .out_bitstring (lookup_bitstring)
  );

  // F3 DISPATCH
  bfe_frontend_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (lookup_valid),
    .in_ready      (lookup_ready),
    .in_causes     (lookup_causes),
    .in_table      (lookup_table),
    .in_bsl        (lookup_bsl),
    .in_ttl        (lookup_ttl),
    .in_entropy    (lookup_entropy),
    .in_handle     (lookup_handle),
    .in_bitstring  (lookup_bitstring),
    .table_request (table_request),
    .table_target  (table_target),
    .table_row     (table_row),
    .table_data    (table_data),
    .table_accept  (table_accept),
    .done          (done),
    .drain_room    (drain_room),
    .push          (push),
    .push_slice    (push_slice),
    .push_counted  (push_counted),
    .push_table    (push_table),
    .disp_out      (disp_out)
  );

endmodule

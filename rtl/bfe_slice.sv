// Mask-loop slice partition with the stations of the buses that pass through it.
module bfe_slice
  import bfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                core_clk,
  input  logic                core_rst_sync,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          scan_in,       // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]          scan_out,

  input  logic [DISP_W-1:0]   disp_in,
  output logic [DISP_W-1:0]   disp_out,
  input  logic [3*LANE_W-1:0] lane_in,
  output logic [4*LANE_W-1:0] lane_out,
  input  logic [2:0]          done_in,
  output logic [3:0]          done_out,
  input  logic [2:0]          drain_in,
  output logic [3:0]          drain_out,
  input  logic [3:0]          credit_in,
  output logic [2:0]          credit_out
);

  typedef struct packed {
    logic            drop;
    logic [2:0]      reason;
    logic [2:0]      table_id;
    logic [7:0]      ttl;
    logic [1:0]      bsl;
    logic [19:0]     entropy;
    logic [31:0]     handle;
    logic            found;
    logic [7:0]      position;
    logic [BITS-1:0] bits;
  } job_t;

  localparam int JOB_W = $bits(job_t);

  logic reset;

  logic [1:0]        disp_in_kind;
  logic [1:0]        disp_in_hop;
  logic              disp_in_job;
  logic              disp_in_mine;
  logic [DISP_W-1:0] disp_next;
  logic [31:0]       disp_in_bytes;
  logic [31:0]       disp_bytes;       // byte flags of the station's bitstring
  logic [1:0]        disp_kind;
  logic [DISP_W-1:2] disp_data;
  logic              disp_clk;
  logic              take_packet;
  logic              take_drop;

  job_t              station_job;
  logic              station_valid;
  job_t              queue_head;
  logic              queue_empty;
  logic              queue_push;
  logic              queue_pop;
  job_t              job;
  logic              load;

  logic              capture_neighbor;
  logic              capture_mask;
  logic              neighbor_pending;
  logic              mask_pending;
  logic [7:0]        write_row;
  logic [BITS-1:0]   write_data;
  logic              write_clk;
  logic              neighbor_write;
  logic              mask_write;

  logic              neighbor_read;
  logic [7:0]        neighbor_address;
  logic [63:0]       neighbor_row;
  logic              mask_busy;
  logic              mask_read;
  logic [7:0]        mask_address;
  logic [BITS-1:0]   mask_row;

  logic              descriptor_valid;
  logic [LANE_W-1:0] descriptor;
  logic              descriptor_accept;
  logic              loop_done;
  logic              own_drain;
  logic [LANE_W-1:0] own_lane;

  // RESET
  always_ff @(posedge core_clk)
    reset <= core_rst_sync;

  // SCAN
  assign scan_out = 8'd0;

  // DISPATCH STATION
  // The station holds the word as it leaves to the east. A job for this slice
  // leaves as DISP_IDLE, and any other job leaves with its hop count lowered.
  assign disp_in_kind = disp_in[D_KIND +: 2];
  assign disp_in_hop = disp_in[D_HOP +: 2];
  assign disp_in_job = (disp_in_kind == DISP_PACKET) || (disp_in_kind == DISP_DROP);
  assign disp_in_mine = disp_in_job && (disp_in_hop == 2'd0);

  always_comb begin
    disp_next = disp_in;
    if (disp_in_mine)
      disp_next[D_KIND +: 2] = DISP_IDLE;
    if (disp_in_job)
      disp_next[D_HOP +: 2] = disp_in_hop - 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      disp_kind <= DISP_IDLE;
      take_packet <= 1'b0;
      take_drop <= 1'b0;
    end else begin
      disp_kind <= disp_next[D_KIND +: 2];
      take_packet <= disp_in_mine && (disp_in_kind == DISP_PACKET);
      take_drop <= disp_in_mine && (disp_in_kind == DISP_DROP);
    end
  end

  bfe_clock_gate u_disp_gate (
    .clk       (core_clk),
    .enable    (disp_in_kind != DISP_IDLE),
    .scan_en   (scan_en),
    .gated_clk (disp_clk)
  );

  // The byte flags of the bitstring are registered with it, which takes two
  // gate levels off the first-set search that feeds the queue and the loop.
  always_comb begin
    for (int b = 0; b < 32; b++)
      disp_in_bytes[b] = |disp_in[D_BITS + 8*b +: 8];
  end

  always_ff @(posedge disp_clk) begin
    disp_data <= disp_next[DISP_W-1:2];
    disp_bytes <= disp_in_bytes;
  end

  assign disp_out = {disp_data, disp_kind};

  // LANE STATIONS
  for (genvar j = 0; j < 3; j++) begin : lane_station
    logic [LANE_W-1:0] word;
    logic [1:0]        kind;
    logic [LANE_W-1:2] data;
    logic              data_clk;

    assign word = lane_in[j*LANE_W +: LANE_W];

    always_ff @(posedge core_clk) begin
      if (reset)
        kind <= LANE_IDLE;
      else
        kind <= word[L_KIND +: 2];
    end

    bfe_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (word[L_KIND +: 2] != LANE_IDLE),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk)
      data <= word[LANE_W-1:2];

    assign lane_out[(j+1)*LANE_W +: LANE_W] = {data, kind};
  end

  assign lane_out[0 +: LANE_W] = own_lane;

  // DONE, DRAIN AND CREDIT STATIONS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      done_out <= 4'd0;
      drain_out <= 4'd0;
      credit_out <= 3'd0;
    end else begin
      done_out <= {done_in, loop_done};
      drain_out <= {drain_in, own_drain};
      credit_out <= credit_in[3:1];
    end
  end

  // JOBS
  bfe_slice_first_set u_station_first_set (
    .bits     (disp_data[D_BITS +: BITS]),
    .byte_set (disp_bytes),
    .found    (station_job.found),
    .position (station_job.position)
  );

  assign station_valid = take_packet || take_drop;
  assign station_job.drop = take_drop;
  assign station_job.reason = disp_data[D_REASON +: 3];
  assign station_job.table_id = disp_data[D_TABLE +: 3];
  assign station_job.ttl = disp_data[D_TTL +: 8];
  assign station_job.bsl = disp_data[D_BSL +: 2];
  assign station_job.entropy = disp_data[D_ENTROPY +: 20];
  assign station_job.handle = disp_data[D_HANDLE +: 32];
  assign station_job.bits = disp_data[D_BITS +: BITS];

  // A job goes straight into the loop when the queue is empty and the loop
  // takes a job in the same cycle.
  assign queue_pop = load && !queue_empty;
  assign queue_push = station_valid && !(load && queue_empty);
  assign job = queue_empty ? station_job : queue_head;

  bfe_slice_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (JOB_W)
  ) u_queue (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (station_job),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // MASK LOOP
  bfe_slice_loop u_loop (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .load              (load),
    .job_valid         (station_valid || !queue_empty),
    .job_drop          (job.drop),
    .job_reason        (job.reason),
    .job_table         (job.table_id),
    .job_ttl           (job.ttl),
    .job_bsl           (job.bsl),
    .job_entropy       (job.entropy),
    .job_handle        (job.handle),
    .job_found         (job.found),
    .job_position      (job.position),
    .job_bits          (job.bits),
    .neighbor_read     (neighbor_read),
    .neighbor_address  (neighbor_address),
    .neighbor_row      (neighbor_row),
    .mask_busy         (mask_busy),
    .mask_read         (mask_read),
    .mask_address      (mask_address),
    .mask_row          (mask_row),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .descriptor_accept (descriptor_accept),
    .done              (loop_done)
  );

  // TABLE WRITES
  // A write waits in these registers for a cycle in which the loop does not
  // read that RAM, which is at most one cycle after it arrives.
  assign capture_neighbor = (disp_kind == DISP_TABLE) && (disp_data[D_HOP +: 2] == TARGET_NEIGHBOR);
  assign capture_mask = (disp_kind == DISP_TABLE) && (disp_data[D_HOP +: 2] == TARGET_MASK);
  assign neighbor_write = neighbor_pending && !neighbor_read;
  assign mask_write = mask_pending && !mask_busy;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      neighbor_pending <= 1'b0;
      mask_pending <= 1'b0;
    end else begin
      neighbor_pending <= capture_neighbor || (neighbor_pending && !neighbor_write);
      mask_pending <= capture_mask || (mask_pending && !mask_write);
    end
  end

  bfe_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (capture_neighbor || capture_mask),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= disp_data[D_TTL +: 8];
    write_data <= disp_data[D_BITS +: BITS];
  end

  // TABLE RAMS
  bfe_neighbor_ram u_neighbor_ram (
    .clk        (core_clk),
    .enable     (neighbor_read || neighbor_write),
    .write      (neighbor_write),
    .address    (neighbor_write ? write_row : neighbor_address),
    .write_data (write_data[63:0]),
    .read_data  (neighbor_row)
  );

  bfe_mask_ram u_mask_low (
    .clk        (core_clk),
    .enable     (mask_read || mask_write),
    .write      (mask_write),
    .address    (mask_write ? write_row : mask_address),
    .write_data (write_data[127:0]),
    .read_data  (mask_row[127:0])
  );

  bfe_mask_ram u_mask_high (
    .clk        (core_clk),
    .enable     (mask_read || mask_write),
    .write      (mask_write),
    .address    (mask_write ? write_row : mask_address),
    .write_data (write_data[255:128]),
    .read_data  (mask_row[255:128])
  );

  // OWN LANE
  bfe_slice_output u_output (
    .clk               (core_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .descriptor_accept (descriptor_accept),
    .credit_return     (credit_in[0]),
    .drain             (own_drain),
    .lane              (own_lane)
  );

  // CHECKS
  write_overlap: assert property (@(posedge core_clk) disable iff (reset !== 1'b0)
    !((capture_neighbor && neighbor_pending) || (capture_mask && mask_pending)));

endmodule

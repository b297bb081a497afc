module bfe_tb;
  import bfe_pkg::*;

  // LIMITS
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_EXPECT = 262144;
  localparam int MAX_CAND = 3;
  localparam int MAX_VERSIONS = 64;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int LABEL_LANDING = 30;   // core cycles from TBL_CMD completion to the row write
  localparam int LABEL_BEHIND = 12;    // descriptors that can sit past the label read in u_copy
  localparam int LANE_HOLD = 7;        // one slice's descriptors that copy_ready low holds: skid 2, lane FIFO 3, own-copy buffer 2
  localparam int RESET_SETTLE = 8;     // core cycles from the reset pin to the reset tree's output
  localparam int SYNC_STAGES = 16;
  localparam int CORE_WAITS_MIN = 6;   // fewest wait states of a core-register access, two flops each way

  // PACKET STATES
  localparam byte QUEUED = 0;
  localparam byte OPEN = 1;
  localparam byte DONE = 2;
  localparam byte LOST = 3;

  // AHB RESPONSES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_STAGE_BASE = 12'h010;
  localparam logic [11:0] A_STAGE_CFG = 12'h014;
  localparam logic [11:0] A_COMMIT = 12'h018;
  localparam logic [11:0] A_LB = 12'h040;
  localparam logic [11:0] A_TBL_DATA = 12'h080;
  localparam logic [11:0] A_TBL_CMD = 12'h0A0;
  localparam logic [11:0] A_INFLIGHT = 12'h0C0;
  localparam logic [11:0] A_HEADERS = 12'h100;
  localparam logic [11:0] A_DROPS = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h51BF0001;

  // MODEL CASE FILES
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_ERROR = 2;
  localparam int OP_READ = 3;
  localparam int OP_HEADER = 4;
  localparam int OP_DRAIN = 5;
  localparam int MAX_STIMULUS = 4096;
  localparam int MAX_MODEL_EXPECT = 8192;

  typedef struct packed {
    logic         needs_label;   // copy whose port and label come from the label table
    logic [1:0]   kind;
    logic         last;
    logic [2:0]   reason;
    logic [7:0]   ttl;
    logic [1:0]   bsl;
    logic [4:0]   neighbor;
    logic [2:0]   table_id;
    logic [19:0]  entropy;
    logic [31:0]  handle;
    logic [255:0] bits;
  } expect_t;

  // CLOCKS AND RESETS
  real core_period_ns = 0.889;
  real fabric_period_ns = 1.667;
  real fabric_phase_ns = 0.3;
  bit clocks_go = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  longint cycle = 0;
  longint fabric_cycle = 0;

  // PORTS
  logic              hdr_valid = 1'b0;
  logic              hdr_ready;
  logic [HDR_W-1:0]  hdr_data = '0;
  logic [31:0]       hdr_handle = '0;
  logic              copy_valid;
  logic              copy_ready = 1'b0;
  logic [COPY_W-1:0] copy_desc;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [2:0]        ahb_hburst = 3'd0;
  logic [3:0]        ahb_hprot = 4'b0011;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic              scan_en = 1'b0;
  logic [CHAINS:0]   scan_out;

  logic              ahb_other_wait = 1'b0;
  logic              ahb_selected = 1'b0;
  logic              ahb_bus_reset = 1'b1;

  // AHB-LITE MULTIPLEXOR
  // The slave that owns the data phase gives the bus ready. Outside its data phases another slave
  // gives it, so an address phase can be taken while ahb_hreadyout is low. The rest of the fabric
  // waits for this slave after a fabric reset.
  assign ahb_hready = ahb_selected ? ahb_hreadyout : !ahb_other_wait && !ahb_bus_reset;

  always @(posedge fabric_clk)
    if (ahb_hready === 1'b1)
      ahb_selected <= ahb_hsel;

  bfe_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_handle    (hdr_handle),
    .copy_valid    (copy_valid),
    .copy_ready    (copy_ready),
    .copy_desc     (copy_desc),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "parse";
  int seed = 1;
  int errors = 0;
  bit trace = 1'b0;
  longint trace_from = 0;
  longint trace_to = 0;
  logic [63:0] rng [4];               // test, traffic, port drivers, AHB master
  longint last_progress = 0;

  // PACKETS
  int packets = 0;
  int first_open = 0;
  int outstanding = 0;
  int partial = 0;                     // packets with some descriptors out and some to come
  logic [511:0] pkt_window [MAX_PACKETS];
  logic [31:0] pkt_handle [MAX_PACKETS];
  byte pkt_state [MAX_PACKETS];
  bit pkt_lossy [MAX_PACKETS];
  longint pkt_accept [MAX_PACKETS];
  longint pkt_first_valid [MAX_PACKETS];
  longint pkt_last_valid [MAX_PACKETS];
  longint pkt_first_taken [MAX_PACKETS];
  longint pkt_done [MAX_PACKETS];
  longint pkt_pin [MAX_PACKETS];
  int pkt_max_gap [MAX_PACKETS];
  int pkt_pos [MAX_PACKETS];
  int pkt_cands [MAX_PACKETS];
  int pkt_start [MAX_PACKETS][MAX_CAND];
  int pkt_length [MAX_PACKETS][MAX_CAND];
  int pkt_table [MAX_PACKETS][MAX_CAND];
  bit pkt_alive [MAX_PACKETS][MAX_CAND];
  logic [63:0] pkt_versions [MAX_PACKETS][MAX_CAND];
  logic [63:0] pkt_resolved [MAX_PACKETS];
  bit pkt_drop [MAX_PACKETS];
  expect_t expect_mem [MAX_EXPECT];
  int expect_used = 0;

  // LABEL BLOCK VERSIONS
  logic [31:0] lb_base [MAX_VERSIONS][8];
  logic [31:0] lb_cfg [MAX_VERSIONS][8];
  bit lb_known [MAX_VERSIONS][8];
  longint lb_done [MAX_VERSIONS];
  int lb_versions = 0;

  // TABLE SHADOWS
  logic [63:0] nbr_rows [256];
  bit nbr_known [256];
  logic [255:0] mask_rows [256];
  bit mask_known [256];
  logic [31:0] lbl_value [256][MAX_VERSIONS];
  longint lbl_start [256][MAX_VERSIONS];
  longint lbl_done [256][MAX_VERSIONS];
  bit lbl_hit [256][MAX_VERSIONS];
  int lbl_count [256];
  int lbl_seen [256];

  // REGISTER SHADOWS
  logic [31:0] stage_base = '0;
  logic [31:0] stage_cfg = '0;
  bit stage_base_known = 1'b0;
  bit stage_cfg_known = 1'b0;
  logic [31:0] tbl_data [8];
  bit tbl_known [8];

  // RESET TRACKING
  bit tables_stale = 1'b0;
  int core_resets = 0;
  int fabric_resets = 0;
  bit core_down = 1'b1;
  longint core_fall = 0;
  longint core_rise = 0;
  longint core_ready_cycle = 0;
  longint fabric_fall = 0;
  longint fabric_rise = 0;
  bit fabric_down = 1'b1;
  int headers_since_reset = 0;

  // HEADER DRIVER
  int hdr_queue [$];
  int hdr_gap = 0;
  int hdr_pct = 100;
  bit hdr_pause = 1'b0;
  int hdr_wait = 0;
  bit hdr_taken = 1'b0;

  // COPY CHANNEL
  int ready_pct = 100;
  bit ready_hold_low = 1'b0;
  int ready_pulses = 0;                // descriptors let through while copy_ready is held low
  bit copy_pending = 1'b0;
  logic [COPY_W-1:0] copy_last_desc = '0;
  bit copy_shown = 1'b0;               // a descriptor has been on copy_desc since power-up
  logic [COPY_W-1:0] copy_prev_desc;   // copy_desc at the previous falling edge
  longint desc_first = 0;

  // TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_random = 1'b0;
  int traffic_depth = 4;
  int traffic_label = 0;
  int traffic_bsl_code = 3;
  int traffic_bsl_bits = 256;
  int traffic_groups = 8;
  int traffic_min_copies = 1;
  int traffic_max_copies = 1;
  int traffic_drop_pct = 0;
  int traffic_blocks = 0;
  int traffic_base [4];
  int traffic_count [4];
  int traffic_bsl [4];

  // SCAN ENABLE PULSES
  bit scan_pulsing = 1'b0;
  int scan_pulses = 0;
  real fabric_rise_ns = 0.0;
  real pulse_start_ns = 0.0;
  real next_fabric_ns = 0.0;

  // MEASUREMENT
  int cut_response = 0;
  int inflight_low = 0;
  bit measuring = 1'b0;
  int measured_headers = 0;
  int measured_copies = 0;
  int taken_copies = 0;

  // AHB
  bit ahb_chain = 1'b0;
  int ahb_pipelined_pct = 50;          // transfers whose address phase overlaps the previous data phase
  bit ahb_error_pending = 1'b0;

  // DROP FLOOD
  // A flood header carries FLOOD_TAG in its handle, so it never meets a packet of the scoreboard.
  localparam int FLOOD_TAG = 19;
  localparam int FLOOD_MAX = 1 << FLOOD_TAG;
  int flood_left = 0;
  int flood_sent = 0;
  int flood_open = 0;
  int flood_drops = 0;                 // flood headers accepted since the last core reset
  bit flood_offered = 1'b0;
  bit flood_seen [FLOOD_MAX];
  logic [511:0] flood_window [4];
  logic [359:0] flood_expect [4];

  // MODEL CASE
  logic [575:0] model_stimulus [MAX_STIMULUS];
  logic [359:0] model_expect [MAX_MODEL_EXPECT];
  int model_next = 0;
  bit model_mode = 1'b0;

  // INPUT DRIVERS
  // Every DUT input is written by module code, never inside a class method, because the simulator
  // does not wake the DUT's latches and asynchronous resets on a write made by a class method.
  event drive_inputs;
  logic ahb_hsel_next = 1'b0;
  logic [11:0] ahb_haddr_next = '0;
  logic [1:0] ahb_htrans_next = 2'b00;
  logic ahb_hwrite_next = 1'b0;
  logic [2:0] ahb_hsize_next = 3'd2;
  logic [2:0] ahb_hburst_next = 3'd0;
  logic [31:0] ahb_hwdata_next = '0;
  logic core_rst_n_next = 1'b0;
  logic fabric_rst_n_next = 1'b0;
  logic ahb_other_wait_next = 1'b0;

  always @(drive_inputs) begin
    ahb_hsel = ahb_hsel_next;
    ahb_haddr = ahb_haddr_next;
    ahb_htrans = ahb_htrans_next;
    ahb_hwrite = ahb_hwrite_next;
    ahb_hsize = ahb_hsize_next;
    ahb_hburst = ahb_hburst_next;
    ahb_hwdata = ahb_hwdata_next;
    core_rst_n = core_rst_n_next;
    fabric_rst_n = fabric_rst_n_next;
    ahb_other_wait = ahb_other_wait_next;
  end

  // TEST PROCEDURES
  // The routines live in a class so that the simulator compiles each once instead of at every call.
  class bench_procedures;

    // UTILITIES

    // Separate streams keep each process's draws independent of the others' timing.
    function logic [31:0] rand32(input int stream = 0);
      logic [63:0] state;
      state = rng[stream];
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      rng[stream] = state;
      return state[47:16];
    endfunction

    function int rand_range(input int low, input int high, input int stream = 0);
      return low + int'(rand32(stream) % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent, input int stream = 0);
      return int'(rand32(stream) % 100) < percent;
    endfunction

    function logic [255:0] rand256(input int stream = 0);
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = rand32(stream);
      return value;
    endfunction

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    // A stalled design fails every later wait too, so the run ends at the first stall.
    function void stop(input string message);
      fail(message);
      $display("BENCH FAIL: stopped at a stall in test %s", test_name);
      $finish;
    endfunction

    function string show(input logic [359:0] desc);
      return $sformatf("kind %0d last %0d reason %0d port %0d label %0d ttl %0d bsl %0d neighbor %0d table %0d entropy %05x handle %08x bits %064x",
        desc[C_KIND +: 2], desc[C_LAST], desc[C_REASON +: 3], desc[C_PORT +: 8], desc[C_LABEL +: 20],
        desc[C_TTL +: 8], desc[C_BSL +: 2], desc[C_NEIGHBOR +: 5], desc[C_TABLE +: 3],
        desc[C_ENTROPY +: 20], desc[C_HANDLE +: 32], desc[C_BITS +: 256]);
    endfunction

    function int lowest_bit(input logic [255:0] value);
      int position;
      position = -1;
      for (int w = 7; w >= 0; w--)
        if (value[32*w +: 32] != 0)
          for (int b = 31; b >= 0; b--)
            if (value[32*w + b])
              position = 32*w + b;
      return position;
    endfunction

    function int bsl_width(input logic [1:0] code);
      return code == BSL_64 ? 64 : code == BSL_128 ? 128 : 256;
    endfunction

    // DESCRIPTOR PREDICTION

    function logic [359:0] encode(input expect_t entry, input logic [31:0] label_row);
      logic [359:0] desc;
      desc = '0;
      desc[C_KIND +: 2] = entry.kind;
      desc[C_LAST] = entry.last;
      desc[C_REASON +: 3] = entry.reason;
      desc[C_TTL +: 8] = entry.ttl;
      desc[C_BSL +: 2] = entry.bsl;
      desc[C_NEIGHBOR +: 5] = entry.neighbor;
      desc[C_TABLE +: 3] = entry.table_id;
      desc[C_ENTROPY +: 20] = entry.entropy;
      desc[C_HANDLE +: 32] = entry.handle;
      desc[C_BITS +: 256] = entry.bits;
      if (entry.needs_label) begin
        if (label_row[LABEL_VALID]) begin
          desc[C_PORT +: 8] = label_row[27:20];
          desc[C_LABEL +: 20] = label_row[19:0];
        end else begin
          desc[C_KIND +: 2] = COPY_DROP;
          desc[C_REASON +: 3] = DROP_NO_LABEL;
        end
      end
      return desc;
    endfunction

    function void push_expect(input logic [1:0] kind, input logic last, input logic [2:0] reason,
                                        input logic [7:0] ttl, input logic [1:0] bsl, input logic [4:0] neighbor,
                                        input logic [2:0] table_id, input logic [19:0] entropy,
                                        input logic [31:0] handle, input logic [255:0] bits);
      expect_t entry;
      if (expect_used >= MAX_EXPECT) begin
        fail("bench: expectation memory full");
        return;
      end
      entry.needs_label = kind == COPY_COPY;
      entry.kind = kind;
      entry.last = last;
      entry.reason = reason;
      entry.ttl = ttl;
      entry.bsl = bsl;
      entry.neighbor = neighbor;
      entry.table_id = table_id;
      entry.entropy = entropy;
      entry.handle = handle;
      entry.bits = bits;
      expect_mem[expect_used] = entry;
      expect_used++;
    endfunction

    // Appends the slice-side sequence of one header and returns its table, or -1 for a front-end drop.
    function int predict(input logic [511:0] window, input logic [31:0] handle, input int version);
      logic [31:0] entry;
      logic [319:0] following;
      logic [31:0] word1;
      logic [255:0] remaining;
      logic [255:0] mask;
      logic [255:0] copy_bits;
      logic [255:0] found;
      logic [7:0] index_entry;
      int stack_index;
      int block;
      int label;
      int table_id;
      int position;
      int row;
      bit copied;

      stack_index = -1;
      for (int i = 0; i < STACK_ENTRIES; i++) begin
        entry = window[511 - 32*i -: 32];
        if (stack_index < 0 && entry[8])
          stack_index = i;
      end
      if (stack_index < 0) begin
        push_expect(COPY_DROP, 1'b1, DROP_NO_BOS, 8'd0, 2'd0, 5'd0, 3'd0, 20'd0, handle, '0);
        return -1;
      end

      entry = window[511 - 32*stack_index -: 32];
      following = window[479 - 32*stack_index -: 320];
      word1 = following[319:288];
      label = int'(entry[31:12]);
      block = -1;
      for (int b = 0; b < 8; b++)
        if (lb_cfg[version][b][31] && label >= int'(lb_base[version][b][19:0])
            && label < int'(lb_base[version][b][19:0]) + int'(lb_cfg[version][b][3:0]))
          block = b;
      if (block < 0) begin
        push_expect(COPY_DROP, 1'b1, DROP_UNKNOWN_LABEL, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
        return -1;
      end
      if (word1[23:20] != {2'b00, lb_cfg[version][block][5:4]}) begin
        push_expect(COPY_DROP, 1'b1, DROP_BSL_MISMATCH, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
        return -1;
      end
      if (entry[7:0] < 8'd2) begin
        push_expect(COPY_DROP, 1'b1, DROP_TTL_EXPIRED, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
        return -1;
      end

      table_id = int'(lb_cfg[version][block][18:16]) + label - int'(lb_base[version][block][19:0]);
      remaining = following[255:0] >> (256 - bsl_width(lb_cfg[version][block][5:4]));
      copied = 1'b0;
      while (remaining != 0) begin
        position = lowest_bit(remaining);
        found = 256'd1 << position;
        row = table_id * 32 + position / 8;
        copied = 1'b0;
        if (!nbr_known[row])
          fail($sformatf("bench: neighbor-index row %0d read before it was written", row));
        index_entry = nbr_rows[row][8 * (position % 8) +: 8];
        if (index_entry[7]) begin
          row = table_id * 32 + int'(index_entry[4:0]);
          if (!mask_known[row])
            fail($sformatf("bench: mask row %0d read before it was written", row));
          mask = mask_rows[row];
          copy_bits = remaining & mask;
          remaining = remaining & ~(mask | found);
          if (copy_bits != 0) begin
            push_expect(COPY_COPY, 1'b0, 3'd0, entry[7:0] - 8'd1, lb_cfg[version][block][5:4], index_entry[4:0],
                        table_id[2:0], word1[19:0], handle, copy_bits);
            copied = 1'b1;
          end
        end else begin
          remaining = remaining & ~found;
        end
      end
      if (copied)
        expect_mem[expect_used - 1].last = 1'b1;
      else
        push_expect(COPY_END, 1'b1, 3'd0, entry[7:0] - 8'd1, lb_cfg[version][block][5:4], 5'd0,
                    table_id[2:0], word1[19:0], handle, '0);
      return table_id;
    endfunction

    function bit same_sequence(input int start_a, input int length_a, input int start_b, input int length_b);
      if (length_a != length_b)
        return 1'b0;
      for (int i = 0; i < length_a; i++)
        if (expect_mem[start_a + i] != expect_mem[start_b + i])
          return 1'b0;
      return 1'b1;
    endfunction

    function void add_candidate(input int index, input int version);
      int start;
      int table_id;
      int slot;
      start = expect_used;
      table_id = predict(pkt_window[index], pkt_handle[index], version);
      for (int c = 0; c < pkt_cands[index]; c++)
        if (pkt_alive[index][c] && same_sequence(pkt_start[index][c], pkt_length[index][c], start, expect_used - start)) begin
          pkt_versions[index][c][version] = 1'b1;
          expect_used = start;
          return;
        end
      if (pkt_cands[index] == MAX_CAND) begin
        fail($sformatf("bench: packet %0d has too many possible label blocks", index));
        return;
      end
      slot = pkt_cands[index];
      pkt_cands[index]++;
      pkt_start[index][slot] = start;
      pkt_length[index][slot] = expect_used - start;
      pkt_table[index][slot] = table_id;
      pkt_alive[index][slot] = 1'b1;
      pkt_versions[index][slot] = '0;
      pkt_versions[index][slot][version] = 1'b1;
    endfunction

    // SCOREBOARD

    function void accept_header(input int index);
      int oldest;
      pkt_state[index] = OPEN;
      pkt_accept[index] = cycle + 1;
      pkt_lossy[index] = core_down;
      pkt_pos[index] = 0;
      pkt_cands[index] = 0;
      pkt_pin[index] = NEVER;
      pkt_max_gap[index] = 0;
      pkt_first_valid[index] = -1;
      pkt_first_taken[index] = -1;
      pkt_resolved[index] = '0;
      pkt_drop[index] = 1'b0;
      outstanding++;
      if (!core_down)
        headers_since_reset++;
      if (measuring)
        measured_headers++;
      oldest = 0;
      for (int v = 0; v < lb_versions; v++)
        if (lb_done[v] <= cycle)
          oldest = v;
      for (int v = oldest; v < lb_versions; v++)
        add_candidate(index, v);
      if (model_mode)
        compare_with_model(index);
      last_progress = cycle;
    endfunction

    // The model case: the bench's own prediction must equal the model's, descriptor by descriptor.
    function void compare_with_model(input int index);
      expect_t entry;
      logic [359:0] predicted;
      int row;
      if (pkt_cands[index] != 1) begin
        fail($sformatf("bench: packet %0d of the model case has %0d predictions", index, pkt_cands[index]));
        return;
      end
      for (int i = 0; i < pkt_length[index][0]; i++) begin
        entry = expect_mem[pkt_start[index][0] + i];
        row = int'({entry.table_id, entry.neighbor});
        predicted = encode(entry, entry.needs_label && lbl_count[row] > 0 ? lbl_value[row][lbl_count[row] - 1] : 32'd0);
        if (model_next >= MAX_MODEL_EXPECT || predicted != model_expect[model_next]) begin
          fail($sformatf("model and bench predictions differ at descriptor %0d of packet %0d\n  model %s\n  bench %s",
                         model_next, index, show(model_expect[model_next]), show(predicted)));
          return;
        end
        model_next++;
      end
    endfunction

    function bit label_match(input expect_t entry, input logic [359:0] desc, input int index,
                                       input longint first_valid, output int version);
      int row;
      row = int'({entry.table_id, entry.neighbor});
      version = -1;
      if (lbl_count[row] == 0) begin
        fail($sformatf("bench: label row %0d read before it was written", row));
        return 1'b0;
      end
      for (int v = lbl_seen[row]; v < lbl_count[row]; v++) begin
        if (v > lbl_seen[row] && lbl_start[row][v] >= first_valid)
          break;
        if (v > 0 && lbl_start[row][v] > pkt_pin[index])
          break;
        if (v + 1 < lbl_count[row] && lbl_done[row][v + 1] + LABEL_LANDING < pkt_accept[index])
          continue;
        if (encode(entry, lbl_value[row][v]) == desc) begin
          version = v;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic [359:0] expected_now(input int index, input int slot);
      expect_t entry;
      int row;
      entry = expect_mem[pkt_start[index][slot] + pkt_pos[index]];
      row = int'({entry.table_id, entry.neighbor});
      if (entry.needs_label && lbl_count[row] > 0)
        return encode(entry, lbl_value[row][lbl_count[row] - 1]);
      return encode(entry, 32'd0);
    endfunction

    function void close_packet(input int index, input byte state);
      if (pkt_pos[index] > 0)
        partial--;
      pkt_state[index] = state;
      pkt_done[index] = cycle;
      outstanding--;
      while (first_open < packets && pkt_state[first_open] != OPEN && pkt_state[first_open] != QUEUED)
        first_open++;
    endfunction

    function void take_descriptor(input logic [359:0] desc, input longint first_valid);
      int index;
      int matched;
      int matched_version;
      int version;
      int row;
      bit ok;
      expect_t entry;
      string expected;

      index = int'(desc[C_HANDLE +: 20]);
      if (index >= packets || pkt_handle[index] != desc[C_HANDLE +: 32] || pkt_state[index] == QUEUED) begin
        fail($sformatf("descriptor for no accepted header: %s", show(desc)));
        return;
      end
      if (pkt_state[index] == DONE) begin
        fail($sformatf("descriptor after the last one of its packet: %s", show(desc)));
        return;
      end
      if (pkt_state[index] == LOST) begin
        fail($sformatf("descriptor of a packet lost in a core reset, after the reset: %s", show(desc)));
        return;
      end

      expected = "";
      matched = -1;
      matched_version = -1;
      row = 0;
      for (int c = 0; c < pkt_cands[index]; c++) begin
        if (!pkt_alive[index][c])
          continue;
        if (pkt_pos[index] >= pkt_length[index][c]) begin
          pkt_alive[index][c] = 1'b0;
          continue;
        end
        if (expected == "")
          expected = show(expected_now(index, c));
        entry = expect_mem[pkt_start[index][c] + pkt_pos[index]];
        if (entry.needs_label)
          ok = label_match(entry, desc, index, first_valid, version);
        else begin
          ok = encode(entry, 32'd0) == desc;
          version = -1;
        end
        pkt_alive[index][c] = ok;
        if (ok && matched < 0) begin
          matched = c;
          matched_version = version;
          row = int'({entry.table_id, entry.neighbor});
        end
      end
      if (expected == "")
        expected = "none, the packet is complete";
      if (matched < 0) begin
        fail($sformatf("descriptor %0d of packet %0d (accepted at cycle %0d) differs\n  expected %s\n  seen     %s",
                       pkt_pos[index], index, pkt_accept[index], expected, show(desc)));
        close_packet(index, DONE);
        return;
      end
      if (matched_version >= 0) begin
        lbl_seen[row] = matched_version;
        lbl_hit[row][matched_version] = 1'b1;
      end

      if (pkt_pos[index] == 0) begin
        pkt_first_valid[index] = first_valid;
        pkt_first_taken[index] = cycle;
      end else if (int'(first_valid - pkt_last_valid[index]) > pkt_max_gap[index]) begin
        pkt_max_gap[index] = int'(first_valid - pkt_last_valid[index]);
      end
      pkt_last_valid[index] = first_valid;
      pkt_pos[index]++;
      if (pkt_pos[index] == 1) begin
        partial++;
        // A slice sends its packets' descriptors in accept order, so it has at most one packet part-way out.
        if (partial > SLICES)
          fail($sformatf("%0d packets are part-way out at once, more than one a slice", partial));
      end
      if (desc[C_KIND +: 2] == COPY_COPY) begin
        taken_copies++;
        if (measuring)
          measured_copies++;
      end
      if (desc[C_LAST]) begin
        for (int c = 0; c < pkt_cands[index]; c++)
          if (pkt_alive[index][c])
            pkt_resolved[index] |= pkt_versions[index][c];
        pkt_drop[index] = pkt_table[index][matched] < 0;
        close_packet(index, DONE);
      end
      last_progress = cycle;
    endfunction

    // Label-block commits take effect between two headers, so the versions seen in accept order never go back.
    function void check_commit_order();
      int current;
      int chosen;
      current = 0;
      for (int index = 0; index < packets; index++) begin
        if (pkt_state[index] != DONE || pkt_resolved[index] == '0)
          continue;
        chosen = -1;
        for (int v = MAX_VERSIONS - 1; v >= current; v--)
          if (pkt_resolved[index][v])
            chosen = v;
        if (chosen < 0) begin
          fail($sformatf("packet %0d (accepted at cycle %0d) saw an older label block than a packet accepted before it",
                         index, pkt_accept[index]));
          return;
        end
        current = chosen;
      end
    endfunction

    // INFLIGHT read between the address phase and the response: bounds from what the ports showed.
    function void check_inflight(input int table_id, input logic [31:0] value, input longint start, input longint done);
      int low;
      int high;
      bit all_table;
      bit any_table;
      low = 0;
      high = 0;
      for (int index = 0; index < packets; index++) begin
        if (pkt_state[index] == QUEUED || pkt_state[index] == LOST || pkt_lossy[index])
          continue;
        all_table = 1'b1;
        any_table = 1'b0;
        for (int c = 0; c < pkt_cands[index]; c++)
          if (pkt_alive[index][c]) begin
            if (pkt_table[index][c] == table_id)
              any_table = 1'b1;
            else
              all_table = 1'b0;
          end
        if (!any_table || pkt_accept[index] > done)
          continue;
        if (pkt_state[index] == DONE && pkt_done[index] + 32 < start)
          continue;
        high++;
        if (all_table && pkt_state[index] == OPEN && pkt_first_taken[index] >= 0 && pkt_first_taken[index] < start) begin
          for (int c = 0; c < pkt_cands[index]; c++)
            if (pkt_alive[index][c] && pkt_length[index][c] - pkt_pos[index] > LABEL_BEHIND) begin
              low++;
              break;
            end
        end
      end
      inflight_low = low;
      if (int'(value[7:0]) < low || int'(value[7:0]) > high || value[31:8] != 0)
        fail($sformatf("INFLIGHT_%0d read %0d, expected %0d to %0d", table_id, value, low, high));
    endfunction

    // RESETS

    // Table rows are forgotten once the descriptors still leaving at the reset are checked.
    function void forget_tables();
      for (int row = 0; row < 256; row++) begin
        nbr_known[row] = 1'b0;
        mask_known[row] = 1'b0;
        lbl_count[row] = 0;
        lbl_seen[row] = 0;
      end
    endfunction

    // A core reset clears the staging registers, whatever access was pending at it.
    function void forget_core_state();
      tables_stale = 1'b1;
      for (int w = 0; w < 8; w++) begin
        tbl_data[w] = '0;
        tbl_known[w] = 1'b1;
      end
      stage_base = '0;
      stage_cfg = '0;
      stage_base_known = 1'b1;
      stage_cfg_known = 1'b1;
      if (lb_versions >= MAX_VERSIONS) begin
        fail("bench: too many label-block versions");
        return;
      end
      for (int b = 0; b < 8; b++) begin
        lb_base[lb_versions][b] = '0;
        lb_cfg[lb_versions][b] = '0;
        lb_known[lb_versions][b] = 1'b0;
      end
      lb_done[lb_versions] = cycle;
      lb_versions++;
    endfunction

    task core_reset_pulse(input int cycles);
      @(negedge core_clk);
      core_rst_n_next = 1'b0;
      -> drive_inputs;
      core_down = 1'b1;
      core_fall = cycle;
      core_resets++;
      headers_since_reset = 0;
      flood_drops = 0;
      for (int index = first_open; index < packets; index++)
        if (pkt_state[index] == OPEN)
          pkt_lossy[index] = 1'b1;
      forget_core_state();
      repeat (cycles) @(negedge core_clk);
      core_rst_n_next = 1'b1;
      -> drive_inputs;
      core_rise = cycle;
    endtask

    // Returns in the cycle in which hdr_ready is first seen high.
    task wait_core_ready();
      wait (core_down == 1'b0);
    endtask

    task fabric_reset_pulse(input int cycles);
      @(negedge fabric_clk);
      fabric_rst_n_next = 1'b0;
      -> drive_inputs;
      fabric_down = 1'b1;
      fabric_fall = fabric_cycle;
      fabric_resets++;
      repeat (cycles) @(negedge fabric_clk);
      fabric_rst_n_next = 1'b1;
      -> drive_inputs;
      fabric_rise = fabric_cycle;
    endtask

    task wait_fabric_ready();
      wait (fabric_down == 1'b0);
    endtask

    task wait_cycles(input int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    // AHB MASTER

    // One transfer. Starts at the current fabric negedge when the previous one just completed.
    task ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output int response,
                              output longint taken, output longint done);
      int waits;
      int resets_at_start;
      if (!ahb_chain)
        @(negedge fabric_clk);
      ahb_hsel_next = 1'b1;
      ahb_haddr_next = address;
      ahb_htrans_next = chance(20, 3) ? 2'b11 : 2'b10;
      ahb_hburst_next = ahb_htrans_next == 2'b11 ? 3'd1 : 3'd0;
      ahb_hwrite_next = write;
      ahb_hsize_next = size;
      -> drive_inputs;

      // another slave's data phase holds hready low before this address phase is taken
      if (!ahb_chain && chance(10, 3)) begin
        ahb_other_wait_next = 1'b1;
        -> drive_inputs;
        repeat (rand_range(1, 3, 3)) @(negedge fabric_clk);
        ahb_other_wait_next = 1'b0;
        -> drive_inputs;
      end
      waits = 0;
      while (!bus_ready()) begin
        @(negedge fabric_clk);
        waits++;
        if (waits > 4000) begin
          fail("AHB address phase never taken");
          break;
        end
      end
      taken = cycle;
      resets_at_start = fabric_resets;
      @(negedge fabric_clk);
      ahb_hsel_next = 1'b0;
      ahb_htrans_next = 2'b00;
      ahb_hwdata_next = write ? data : rand32(3);
      -> drive_inputs;
      waits = 0;
      response = OKAY;
      rdata = '0;
      forever begin
        if (fabric_resets != resets_at_start || !fabric_rst_n) begin
          response = CUT;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          rdata = ahb_hrdata;
          response = ahb_hresp === 1'b1 ? ERROR : OKAY;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail($sformatf("ahb_hresp unknown at address %03x", address));
          break;
        end
        @(negedge fabric_clk);
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB transfer to %03x took more than 400 wait states", address));
          response = CUT;
          break;
        end
      end
      done = cycle;
      if (response != CUT && (address[11:2] == A_ID[11:2] || address[11:2] == A_STATUS[11:2]) && size == 3'd2
          && (response != OKAY || waits != 0))
        fail($sformatf("access to %03x answered with response %0d after %0d wait states, not OKAY at once", address, response, waits));
      if (response == OKAY && address[11:2] != A_ID[11:2] && address[11:2] != A_STATUS[11:2] && core_register(address)
          && waits < CORE_WAITS_MIN)
        fail($sformatf("access to %03x answered after %0d wait states, fewer than the handshake's %0d", address, waits, CORE_WAITS_MIN));
      ahb_chain = response != CUT && chance(ahb_pipelined_pct, 3);
      if (trace)
        $display("TRACE %0.3f ns AHB %s %03x data %08x response %0d after %0d wait states",
                 $realtime, write ? "write" : "read", address, write ? data : rdata, response, waits);
      last_progress = cycle;
    endtask

    function bit core_register(input logic [11:0] address);
      return address[11:2] == A_STAGE_BASE[11:2] || address[11:2] == A_STAGE_CFG[11:2] || address[11:2] == A_COMMIT[11:2]
             || (address >= A_LB && address < A_LB + 64) || (address >= A_TBL_DATA && address < A_TBL_DATA + 32)
             || address[11:2] == A_TBL_CMD[11:2] || (address >= A_INFLIGHT && address < A_INFLIGHT + 32)
             || address[11:2] == A_HEADERS[11:2] || address[11:2] == A_DROPS[11:2];
    endfunction

    // The bus ready at the coming rising edge, from inputs just driven.
    function bit bus_ready();
      if (ahb_selected)
        return ahb_hreadyout === 1'b1;
      return !ahb_other_wait_next && !ahb_bus_reset;
    endfunction

    task ahb_idle_transfer(input logic [1:0] trans);
      if (!ahb_chain)
        @(negedge fabric_clk);
      ahb_hsel_next = 1'b1;
      ahb_htrans_next = trans;
      ahb_haddr_next = 12'h100;
      ahb_hwrite_next = 1'b1;
      -> drive_inputs;
      while (!bus_ready())
        @(negedge fabric_clk);
      @(negedge fabric_clk);
      ahb_hsel_next = 1'b0;
      ahb_htrans_next = 2'b00;
      -> drive_inputs;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("htrans %0d was not answered OKAY with no wait state", trans));
      ahb_chain = 1'b1;
    endtask

    function void shadow_write(input logic [11:0] address, input logic [31:0] data);
      if (address[11:2] == A_STAGE_BASE[11:2]) begin
        stage_base = data;
        stage_base_known = 1'b1;
      end else if (address[11:2] == A_STAGE_CFG[11:2]) begin
        stage_cfg = data;
        stage_cfg_known = 1'b1;
      end else if (address >= A_TBL_DATA && address < A_TBL_DATA + 32) begin
        tbl_data[address[4:2]] = data;
        tbl_known[address[4:2]] = 1'b1;
      end
    endfunction

    task reg_write(input logic [11:0] address, input logic [31:0] data, input int expected = OKAY);
      logic [31:0] rdata;
      int response;
      longint taken;
      longint done;
      ahb_access(1'b1, address, data, 3'd2, rdata, response, taken, done);
      if (response != expected)
        fail($sformatf("write of %08x to %03x: response %0d, expected %0d", data, address, response, expected));
      if (response == OKAY)
        shadow_write(address, data);
    endtask

    function bit expected_read(input logic [11:0] address, output logic [31:0] value);
      int block;
      int version;
      value = '0;
      version = lb_versions - 1;
      if (address[11:2] == A_ID[11:2]) begin
        value = ID_VALUE;
      end else if (address[11:2] == A_STATUS[11:2]) begin
        return !core_down && cycle > core_ready_cycle + 40;
      end else if (address[11:2] == A_STAGE_BASE[11:2]) begin
        value = stage_base;
        return stage_base_known;
      end else if (address[11:2] == A_STAGE_CFG[11:2]) begin
        value = stage_cfg;
        return stage_cfg_known;
      end else if (address >= A_LB && address < A_LB + 64) begin
        block = int'(address[5:3]);
        value = address[2] ? lb_cfg[version][block] : lb_base[version][block];
        return lb_known[version][block];
      end else if (address >= A_TBL_DATA && address < A_TBL_DATA + 32) begin
        value = tbl_data[address[4:2]];
        return tbl_known[address[4:2]];
      end else if (address >= A_INFLIGHT && address < A_INFLIGHT + 32) begin
        return 1'b0;
      end else if (address[11:2] == A_HEADERS[11:2] || address[11:2] == A_DROPS[11:2]) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      int response;
      longint taken;
      longint done;
      logic [31:0] expected;
      ahb_access(1'b0, address, 32'd0, 3'd2, data, response, taken, done);
      if (response != OKAY) begin
        fail($sformatf("read of %03x: response %0d", address, response));
        return;
      end
      if (address[11:2] == A_STATUS[11:2] && data[31:1] != 0)
        fail($sformatf("STATUS reads %08x, with bits above 0 set", data));
      if (address >= A_INFLIGHT && address < A_INFLIGHT + 32)
        check_inflight(int'(address[4:2]), data, taken, done);
      else if (expected_read(address, expected) && data !== expected)
        fail($sformatf("read of %03x gave %08x, expected %08x", address, data, expected));
      else if (address >= A_LB && address < A_LB + 64 && address[2] && !lb_known[lb_versions - 1][address[5:3]] && data[31])
        fail($sformatf("LB_CFG_%0d reads valid after a core reset", address[5:3]));
    endtask

    task reg_check(input logic [11:0] address);
      logic [31:0] data;
      reg_read(address, data);
    endtask

    // Counters, INFLIGHT and the label blocks once every packet is out.
    task check_quiet_registers();
      logic [31:0] data;
      int drops;
      drops = front_end_drops();
      reg_read(A_HEADERS, data);
      if (data != headers_since_reset)
        fail($sformatf("HEADERS reads %0d, expected %0d", data, headers_since_reset));
      reg_read(A_DROPS, data);
      if (data != drops)
        fail($sformatf("DROPS reads %0d, expected %0d", data, drops));
      for (int t = 0; t < TABLES; t++) begin
        reg_read(A_INFLIGHT + 12'(4 * t), data);
        if (data != 0)
          fail($sformatf("INFLIGHT_%0d reads %0d with no packet in flight", t, data));
      end
      for (int b = 0; b < 8; b++) begin
        reg_check(A_LB + 12'(8 * b));
        reg_check(A_LB + 12'(8 * b + 4));
      end
    endtask

    // CONFIGURATION

    function bit commit_allowed(input int index);
      int count;
      int base;
      int other_base;
      int other_count;
      int version;
      version = lb_versions - 1;
      if (!stage_cfg[31])
        return 1'b1;
      count = int'(stage_cfg[3:0]);
      base = int'(stage_base[19:0]);
      if (count == 0 || count > 8 || int'(stage_cfg[18:16]) + count > 8 || stage_cfg[5:4] == 2'd0)
        return 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (b == index || !lb_cfg[version][b][31])
          continue;
        other_base = int'(lb_base[version][b][19:0]);
        other_count = int'(lb_cfg[version][b][3:0]);
        if (base < other_base + other_count && other_base < base + count)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A new label-block version, before the commit reaches the bus.
    function int open_block_version(input int index);
      int version;
      if (lb_versions >= MAX_VERSIONS) begin
        fail("bench: too many label-block versions");
        return lb_versions - 1;
      end
      version = lb_versions;
      for (int b = 0; b < 8; b++) begin
        lb_base[version][b] = lb_base[version - 1][b];
        lb_cfg[version][b] = lb_cfg[version - 1][b];
        lb_known[version][b] = lb_known[version - 1][b];
      end
      lb_base[version][index] = stage_base;
      lb_cfg[version][index] = stage_cfg;
      lb_known[version][index] = 1'b1;
      lb_done[version] = NEVER;
      lb_versions++;
      for (int p = first_open; p < packets; p++)
        if (pkt_state[p] == OPEN && pkt_pos[p] == 0 && !pkt_lossy[p])
          add_candidate(p, version);
      return version;
    endfunction

    task commit_staged(input int index, output int response, output int version);
      logic [31:0] rdata;
      longint taken;
      longint done;
      bit allowed;
      allowed = stage_base_known && stage_cfg_known && commit_allowed(index);
      version = -1;
      if (allowed)
        version = open_block_version(index);
      ahb_access(1'b1, A_COMMIT, 32'(index), 3'd2, rdata, response, taken, done);
      if (response == OKAY && version >= 0)
        lb_done[version] = done;
      if (response != CUT && response != (allowed ? OKAY : ERROR))
        fail($sformatf("commit of block %0d: response %0d, expected %0d", index, response, allowed ? OKAY : ERROR));
    endtask

    task stage_block(input int base, input int count, input int bsl, input int base_table, input bit valid = 1'b1);
      logic [31:0] cfg;
      cfg = {valid, 12'd0, 3'(base_table), 8'(rand32()), 2'd0, 2'(bsl), 4'(count)};
      if (!stage_base_known || stage_base != 32'(base))
        reg_write(A_STAGE_BASE, 32'(base));
      reg_write(A_STAGE_CFG, cfg);
    endtask

    task set_block(input int index, input int base, input int count, input int bsl,
                             input int base_table, input bit valid = 1'b1, input int expected = OKAY);
      int response;
      int version;
      stage_block(base, count, bsl, base_table, valid);
      commit_staged(index, response, version);
      if (expected >= 0 && response != expected)
        fail($sformatf("commit of block %0d (base %0d count %0d BSL %0d table %0d valid %0d): response %0d, the test expects %0d",
                       index, base, count, bsl, base_table, valid, response, expected));
    endtask

    // Outcome of a commit or label-row write that a fabric reset cut: applied or not.
    function void settle_block(input int version, input bit applied);
      if (!applied)
        for (int b = 0; b < 8; b++) begin
          lb_base[version][b] = lb_base[version - 1][b];
          lb_cfg[version][b] = lb_cfg[version - 1][b];
          lb_known[version][b] = lb_known[version - 1][b];
        end
      lb_done[version] = cycle;
    endfunction

    function void settle_label(input int row, input int version, input bit applied);
      if (!applied)
        lbl_value[row][version] = lbl_value[row][version - 1];
      lbl_done[row][version] = cycle;
    endfunction

    // Writes the staging words that differ, then the command.
    task write_row(input int target, input int row, input logic [255:0] value);
      int response;
      int version;
      write_row_cut(target, row, value, response, version);
      if (response != OKAY)
        fail($sformatf("table command %0d row %0d: response %0d", target, row, response));
    endtask

    task write_row_cut(input int target, input int row, input logic [255:0] value,
                                 output int response, output int version);
      logic [31:0] rdata;
      int words;
      longint taken;
      longint done;
      words = target == TARGET_MASK ? 8 : target == TARGET_NEIGHBOR ? 2 : 1;
      for (int w = 0; w < words; w++)
        if (!tbl_known[w] || tbl_data[w] != value[32*w +: 32])
          reg_write(A_TBL_DATA + 12'(4 * w), value[32*w +: 32]);
      version = -1;
      if (target == TARGET_NEIGHBOR) begin
        nbr_rows[row] = value[63:0];
        nbr_known[row] = 1'b1;
      end else if (target == TARGET_MASK) begin
        mask_rows[row] = value;
        mask_known[row] = 1'b1;
      end else begin
        version = lbl_count[row];
        if (version >= MAX_VERSIONS) begin
          fail("bench: too many label-row versions");
          response = ERROR;
          return;
        end
        lbl_value[row][version] = value[31:0];
        lbl_start[row][version] = cycle;
        lbl_done[row][version] = NEVER;
        lbl_hit[row][version] = 1'b0;
        lbl_count[row]++;
      end
      ahb_access(1'b1, A_TBL_CMD, {22'd0, 2'(target), 8'(row)}, 3'd2, rdata, response, taken, done);
      if (version >= 0 && response == OKAY)
        lbl_done[row][version] = done;
    endtask

    // Table laid out in groups: neighbor base + g owns bit positions g*width to g*width + width - 1.
    task load_groups(input int table_id, input int bsl_bits, input int groups, input int first);
      int width;
      logic [255:0] row_value;
      int neighbor;
      width = bsl_bits / groups;
      for (int row = 0; row < bsl_bits / 8; row++) begin
        row_value = '0;
        for (int e = 0; e < 8; e++) begin
          neighbor = (first + (row * 8 + e) / width) % 32;
          row_value[8*e +: 8] = {1'b1, 2'(rand32()), 5'(neighbor)};
        end
        write_row(TARGET_NEIGHBOR, table_id * 32 + row, row_value);
      end
      for (int g = 0; g < groups; g++) begin
        row_value = '0;
        for (int p = g * width; p < (g + 1) * width; p++)
          row_value[p] = 1'b1;
        write_row(TARGET_MASK, table_id * 32 + (first + g) % 32, row_value);
        write_row(TARGET_LABEL, table_id * 32 + (first + g) % 32, label_value(1'b1));
      end
    endtask

    // HEADERS

    function logic [511:0] make_window(input int label, input int ttl, input int bsl_field, input logic [255:0] bitstring,
                                                 input int bsl_bits, input int depth, input int stream = 0);
      logic [511:0] window;
      logic [255:0] field_bits;
      logic [255:0] junk;
      for (int w = 0; w < 16; w++)
        window[32*w +: 32] = rand32(stream);
      for (int i = 0; i < depth; i++) begin
        window[511 - 32*i -: 32] = rand32(stream);
        window[511 - 32*i - 23] = 1'b0;
      end
      window[511 - 32*depth -: 32] = {20'(label), 3'(rand32(stream)), 1'b1, 8'(ttl)};
      junk = rand256(stream);
      if (bsl_bits == 256)
        field_bits = bitstring;
      else
        field_bits = (bitstring << (256 - bsl_bits)) | (junk & ~({256{1'b1}} << (256 - bsl_bits)));
      window[479 - 32*depth -: 320] = {4'h5, 4'h0, 4'(bsl_field), 20'(rand32(stream)), 32'd0, field_bits};
      window[447 - 32*depth -: 32] = rand32(stream);
      return window;
    endfunction

    // Six entries without the S bit; the bits after them are random.
    function logic [511:0] no_bos_window(input int stream = 0);
      logic [511:0] window;
      for (int w = 0; w < 16; w++)
        window[32*w +: 32] = rand32(stream);
      for (int i = 0; i < STACK_ENTRIES; i++)
        window[488 - 32*i] = 1'b0;
      return window;
    endfunction

    function int send(input logic [511:0] window, input int stream = 0, input logic [32:0] given = '0);
      int index;
      index = packets;
      if (index >= MAX_PACKETS) begin
        fail("bench: too many packets");
        return 0;
      end
      packets++;
      pkt_window[index] = window;
      pkt_handle[index] = given[32] ? given[31:0] : {12'(rand32(stream)), 20'(index)};
      pkt_state[index] = QUEUED;
      hdr_queue.push_back(index);
      if (trace)
        $display("TRACE %0.3f ns header %0d handle %08x window %0128x", $realtime, index, pkt_handle[index], window);
      return index;
    endfunction

    // Bitstring with bits in the given number of groups, each a random part of its group.
    function logic [255:0] group_bits(input int bsl_bits, input int groups, input int copies, input int stream = 0);
      logic [255:0] bits;
      int width;
      int group;
      bit [31:0] chosen;
      int count;
      width = bsl_bits / groups;
      bits = '0;
      chosen = '0;
      count = 0;
      if (copies > groups)
        copies = groups;
      while (count < copies) begin
        group = rand_range(0, groups - 1, stream);
        if (chosen[group])
          continue;
        chosen[group] = 1'b1;
        count++;
        bits[group * width + rand_range(0, width - 1, stream)] = 1'b1;
        for (int p = group * width; p < (group + 1) * width; p++)
          if (chance(30, stream))
            bits[p] = 1'b1;
      end
      return bits;
    endfunction

    // Random header over the label blocks the traffic knows: packets, drops of every front-end reason, empty bitstrings.
    function logic [511:0] random_window(input int stream);
      int block;
      int label;
      int ttl;
      int bsl_field;
      int bsl_bits;
      int kind;
      logic [255:0] bits;
      block = rand_range(0, traffic_blocks - 1, stream);
      label = traffic_base[block] + rand_range(0, traffic_count[block] - 1, stream);
      bsl_field = traffic_bsl[block];
      bsl_bits = bsl_width(2'(traffic_bsl[block]));
      ttl = rand_range(2, 255, stream);
      kind = rand_range(0, 99, stream);
      if (kind < traffic_drop_pct / 4)
        return no_bos_window(stream);
      else if (kind < traffic_drop_pct / 2)
        label = chance(50, stream) ? traffic_base[block] - 1 : traffic_base[block] + traffic_count[block];
      else if (kind < 3 * traffic_drop_pct / 4)
        bsl_field = (bsl_field + rand_range(1, 15, stream)) % 16;
      else if (kind < traffic_drop_pct)
        ttl = rand_range(0, 1, stream);
      case (rand_range(0, 5, stream))
        0: bits = '0;
        1: bits = 256'd1 << rand_range(0, bsl_bits - 1, stream);
        2: bits = rand256(stream);
        default: bits = group_bits(bsl_bits, traffic_groups, rand_range(1, traffic_groups, stream), stream);
      endcase
      if (bsl_bits < 256)
        bits = bits & ~({256{1'b1}} << bsl_bits);
      return make_window(label, ttl, bsl_field, bits, bsl_bits, rand_range(0, 5, stream), stream);
    endfunction

    // Keeps the header queue filled while traffic_on is set.
    task traffic_loop();
      logic [255:0] bits;
      int copies;
      int ttl;
      int depth;
      forever begin
        @(negedge core_clk);
        while (traffic_on && hdr_queue.size() < traffic_depth) begin
          if (traffic_random) begin
            void'(send(random_window(1), 1));
          end else begin
            copies = rand_range(traffic_min_copies, traffic_max_copies, 1);
            bits = group_bits(traffic_bsl_bits, traffic_groups, copies, 1);
            ttl = rand_range(2, 255, 1);
            depth = rand_range(0, 5, 1);
            void'(send(make_window(traffic_label, ttl, traffic_bsl_code, bits, traffic_bsl_bits, depth, 1), 1));
          end
        end
      end
    endtask

    function void traffic_groups_on(input int label, input int bsl_code, input int groups,
                                              input int min_copies, input int max_copies);
      traffic_label = label;
      traffic_bsl_code = bsl_code;
      traffic_bsl_bits = bsl_width(2'(bsl_code));
      traffic_groups = groups;
      traffic_min_copies = min_copies;
      traffic_max_copies = max_copies;
      traffic_random = 1'b0;
      traffic_on = 1'b1;
    endfunction

    task wait_drain(input int limit = 60000);
      int waited;
      waited = 0;
      while ((outstanding > 0 || hdr_queue.size() > 0 || hdr_valid || flood_left > 0 || flood_open > 0) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= limit)
        stop($sformatf("%0d packets still open, %0d queued and %0d flood drops open after %0d cycles",
                       outstanding, hdr_queue.size(), flood_left + flood_open, limit));
    endtask

    task wait_queue(input int depth);
      while (hdr_queue.size() > depth)
        @(negedge core_clk);
    endtask

    // START AND END

    task start_up();
      core_rst_n_next = 1'b0;
      fabric_rst_n_next = 1'b0;
      -> drive_inputs;
      core_down = 1'b1;
      fabric_down = 1'b1;
      forget_core_state();
      lb_done[0] = 0;
      repeat (20) @(negedge fabric_clk);
      fabric_rst_n_next = 1'b1;
      -> drive_inputs;
      fabric_rise = fabric_cycle;
      @(negedge core_clk);
      core_rst_n_next = 1'b1;
      -> drive_inputs;
      core_rise = cycle;
      wait_core_ready();
      wait_fabric_ready();
      wait_status_clear();
    endtask

    task wait_status_clear();
      logic [31:0] data;
      int response;
      longint taken;
      longint done;
      int tries;
      tries = 0;
      do begin
        ahb_access(1'b0, A_STATUS, 32'd0, 3'd2, data, response, taken, done);
        tries++;
      end while ((response != OKAY || data[0]) && tries < 200);
      if (tries >= 200)
        fail("STATUS[0] stayed set after the core reset");
    endtask

    task finish_run();
      hdr_pause = 1'b0;
      ready_hold_low = 1'b0;
      ready_pct = 100;
      wait_drain();
      check_commit_order();
      for (int row = 0; row < 256; row++)
        if (lbl_seen[row] > lbl_count[row])
          fail("bench: label version out of range");
      if (errors == 0) begin
        $display("NOTE %0d headers, %0d copies in %0d core cycles", packets, taken_copies, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    // TEST HELPERS

    function logic [255:0] label_value(input bit valid);
      logic [31:0] value;
      value = rand32();
      value[31] = valid;
      return 256'(value);
    endfunction

    // Expected descriptor of a packet, checked against a hand-worked sequence.
    function void expect_step(input int index, input int position, input logic [1:0] kind, input logic last,
                                        input int neighbor, input logic [255:0] bits);
      expect_t entry;
      if (pkt_cands[index] != 1 || position >= pkt_length[index][0]) begin
        fail($sformatf("bench: packet %0d has no descriptor %0d", index, position));
        return;
      end
      entry = expect_mem[pkt_start[index][0] + position];
      if (entry.kind != kind || entry.last != last || (kind == COPY_COPY && (int'(entry.neighbor) != neighbor || entry.bits != bits)))
        fail($sformatf("bench: packet %0d descriptor %0d predicted as kind %0d last %0d neighbor %0d bits %0x",
                       index, position, entry.kind, entry.last, entry.neighbor, entry.bits));
    endfunction

    function bit early_packet(input int table_id, input int left);
      for (int p = first_open; p < packets; p++)
        if (pkt_state[p] == OPEN && pkt_cands[p] == 1 && pkt_table[p][0] == table_id && pkt_pos[p] > 0
            && pkt_length[p][0] - pkt_pos[p] > left)
          return 1'b1;
      return 1'b0;
    endfunction

    function int pending_descriptors(input int table_id);
      int count;
      count = 0;
      for (int p = first_open; p < packets; p++)
        if (pkt_state[p] == OPEN && only_table(p, table_id))
          for (int c = 0; c < pkt_cands[p]; c++)
            if (pkt_alive[p][c]) begin
              count += pkt_length[p][c] - pkt_pos[p];
              break;
            end
      return count;
    endfunction

    // True when every prediction still open for the packet uses the table.
    function bit only_table(input int index, input int table_id);
      bit any;
      any = 1'b0;
      for (int c = 0; c < pkt_cands[index]; c++)
        if (pkt_alive[index][c]) begin
          if (pkt_table[index][c] != table_id)
            return 1'b0;
          any = 1'b1;
        end
      return any;
    endfunction

    function void expect_length(input int index, input int length);
      if (pkt_cands[index] != 1 || pkt_length[index][0] != length)
        fail($sformatf("bench: packet %0d predicted with %0d descriptors, the test expects %0d", index, pkt_length[index][0], length));
    endfunction

    // Label block 0 on one BSL 64 table: eight neighbors of eight positions each.
    task setup_small(input int table_id, input int label);
      set_block(0, label, 1, 1, table_id);
      load_groups(table_id, 64, 8, 0);
    endtask

    // Random table contents: invalid entries, masks wider or narrower than their positions, invalid labels.
    task load_random(input int table_id, input int bsl_bits);
      int used [12];
      int count;
      int owner [256];
      int start;
      logic [255:0] value;
      logic [255:0] mask;
      int pick;
      count = rand_range(3, 12);
      start = rand_range(0, 31);
      for (int i = 0; i < count; i++)
        used[i] = (start + 5 * i) % 32;
      for (int p = 0; p < 256; p++)
        owner[p] = -1;
      for (int row = 0; row < bsl_bits / 8; row++) begin
        value = '0;
        for (int e = 0; e < 8; e++) begin
          pick = used[rand_range(0, count - 1)];
          if (chance(80)) begin
            value[8*e +: 8] = {1'b1, 2'(rand32()), 5'(pick)};
            owner[row * 8 + e] = pick;
          end else begin
            value[8*e +: 8] = {1'b0, 7'(rand32())};
            if (chance(50))
              value[8*e +: 5] = 5'(pick);
          end
        end
        write_row(TARGET_NEIGHBOR, table_id * 32 + row, value);
      end
      for (int i = 0; i < count; i++) begin
        mask = '0;
        for (int p = 0; p < bsl_bits; p++)
          if (owner[p] == used[i])
            mask[p] = 1'b1;
        if (chance(30))
          mask = mask | (rand256() & rand256() & rand256() & ~({256{1'b1}} << bsl_bits));
        if (chance(10))
          mask = '0;
        write_row(TARGET_MASK, table_id * 32 + used[i], mask);
        write_row(TARGET_LABEL, table_id * 32 + used[i], label_value(chance(85)));
      end
    endtask

    task drain_table(input int table_id);
      logic [31:0] data;
      int reads;
      reads = 0;
      do begin
        reg_read(A_INFLIGHT + 12'(4 * table_id), data);
        reads++;
      end while (data != 0 && reads < 400);
      if (data != 0)
        fail($sformatf("INFLIGHT_%0d never reached 0", table_id));
    endtask

    task read_all_registers();
      for (int w = 0; w < 8; w++)
        reg_check(A_TBL_DATA + 12'(4 * w));
      reg_check(A_STAGE_BASE);
      reg_check(A_STAGE_CFG);
      for (int b = 0; b < 8; b++) begin
        reg_check(A_LB + 12'(8 * b));
        reg_check(A_LB + 12'(8 * b + 4));
      end
    endtask

    // PARSING, DROPS AND DIRECTED TABLES

    task test_parse();
      int sweep [SLICES];
      int latency;
      logic [31:0] data;
      logic [255:0] bits;
      int ttl;
      int index;
      int base;
      int span;
      int bsl;
      int base_table;
      int label;
      int response;
      longint taken;
      longint done;
      logic [255:0] value;
      logic [511:0] windows [64];
      int count;
      int dr1 [5];
      int dr7 [3];
      int rewrite [SLICES];
      logic [11:0] unmapped [12];

      // REGISTER MAP
      reg_check(A_ID);
      reg_check(12'h003);
      reg_check(A_STATUS);
      reg_write(A_STAGE_BASE, 32'h000AB);
      reg_write(A_STAGE_CFG, 32'h8003_0131);
      reg_check(A_STAGE_BASE);
      reg_check(A_STAGE_CFG);
      for (int w = 0; w < 8; w++)
        reg_write(A_TBL_DATA + 12'(4 * w), rand32());
      reg_check(A_COMMIT);
      reg_check(A_TBL_CMD);
      unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h03C, 12'h0A4, 12'h0BC, 12'h0E0, 12'h0FC, 12'h108, 12'h200, 12'hFFC};
      for (int i = 0; i < 12; i++) begin
        reg_write(unmapped[i], rand32());
        reg_check(unmapped[i]);
      end
      read_all_registers();
      ahb_access(1'b1, A_TBL_DATA, 32'hDEAD_BEEF, 3'd1, data, response, taken, done);
      if (response != ERROR)
        fail("a 16-bit write was not answered ERROR");
      ahb_access(1'b0, A_TBL_DATA + 4, 32'd0, 3'd0, data, response, taken, done);
      if (response != ERROR)
        fail("an 8-bit read was not answered ERROR");
      ahb_access(1'b0, A_ID, 32'd0, 3'd1, data, response, taken, done);
      if (response != ERROR)
        fail("a 16-bit read of ID was not answered ERROR");
      ahb_idle_transfer(2'b00);
      ahb_idle_transfer(2'b01);
      read_all_registers();

      // LABEL BLOCKS AND REFUSED COMMITS
      set_block(0, 100, 2, 3, 0);
      set_block(1, 200, 1, 1, 2);
      set_block(2, 300, 1, 2, 3);
      set_block(3, 400, 4, 3, 6, 1'b1, ERROR);
      set_block(3, 101, 2, 3, 4, 1'b1, ERROR);
      set_block(3, 99, 2, 3, 4, 1'b1, ERROR);
      set_block(3, 400, 0, 3, 4, 1'b1, ERROR);
      set_block(3, 400, 9, 3, 0, 1'b1, ERROR);
      set_block(3, 400, 2, 0, 4, 1'b1, ERROR);
      set_block(2, 300, 4, 2, 6, 1'b1, ERROR);
      set_block(1, 101, 1, 1, 2, 1'b1, ERROR);
      set_block(0, 100, 2, 3, 0);
      set_block(3, 400, 1, 3, 5);
      set_block(3, 0, 0, 0, 0, 1'b0);
      set_block(4, 102, 1, 2, 7);
      set_block(4, 0, 9, 0, 7, 1'b0);
      read_all_registers();

      // TABLES
      load_groups(0, 256, 8, 0);
      value = '0;
      value[63:0] = {8'h83, 8'hE1, 8'h02, 8'h61, 8'h82, 8'h80, 8'h82, 8'h00};
      write_row(TARGET_NEIGHBOR, 32, value);
      write_row(TARGET_MASK, 32, 256'h4);
      write_row(TARGET_MASK, 33, 256'h50);
      write_row(TARGET_MASK, 34, (256'd1 << 200) | 256'h2A);
      write_row(TARGET_MASK, 35, 256'd0);
      for (int n = 0; n < 3; n++)
        write_row(TARGET_LABEL, 32 + n, label_value(1'b1));
      load_groups(2, 64, 4, 4);
      write_row(TARGET_LABEL, 64 + 6, label_value(1'b0));
      write_row(TARGET_LABEL, 64 + 7, label_value(1'b0));
      load_groups(3, 128, 4, 8);

      // INVALID ENTRIES THAT NAME VALID NEIGHBORS
      dr1[0] = send(make_window(101, 64, 3, 256'h5, 256, 0));
      dr1[1] = send(make_window(101, 64, 3, 256'h50, 256, 1));
      dr1[2] = send(make_window(101, 64, 3, 256'h2A, 256, 2));
      dr1[3] = send(make_window(101, 64, 3, 256'h80, 256, 3));
      dr1[4] = send(make_window(101, 64, 3, 256'hFF, 256, 4));
      wait_drain();
      expect_length(dr1[0], 1);
      expect_step(dr1[0], 0, COPY_COPY, 1'b1, 0, 256'h4);
      expect_length(dr1[1], 1);
      expect_step(dr1[1], 0, COPY_COPY, 1'b1, 1, 256'h40);
      expect_length(dr1[2], 1);
      expect_step(dr1[2], 0, COPY_COPY, 1'b1, 2, 256'h2A);
      expect_length(dr1[3], 1);
      expect_step(dr1[3], 0, COPY_END, 1'b1, 0, '0);
      expect_length(dr1[4], 4);
      expect_step(dr1[4], 0, COPY_COPY, 1'b0, 2, 256'h2A);
      expect_step(dr1[4], 1, COPY_COPY, 1'b0, 0, 256'h4);
      expect_step(dr1[4], 2, COPY_COPY, 1'b0, 1, 256'h40);
      expect_step(dr1[4], 3, COPY_END, 1'b1, 0, '0);

      // INVALID LABEL ENTRY ON THE LAST COPY
      dr7[0] = send(make_window(200, 9, 1, (256'd1 << 3) | (256'd1 << 50), 64, 0));
      dr7[1] = send(make_window(200, 9, 1, (256'd1 << 3) | (256'd1 << 40) | (256'd1 << 50), 64, 1));
      dr7[2] = send(make_window(200, 9, 1, (256'd1 << 20) | (256'd1 << 40), 64, 2));
      wait_drain();
      expect_length(dr7[0], 2);
      expect_step(dr7[0], 1, COPY_COPY, 1'b1, 7, 256'd1 << 50);
      expect_length(dr7[1], 3);
      expect_step(dr7[1], 1, COPY_COPY, 1'b0, 6, 256'd1 << 40);
      expect_step(dr7[1], 2, COPY_COPY, 1'b1, 7, 256'd1 << 50);
      expect_length(dr7[2], 2);
      expect_step(dr7[2], 1, COPY_COPY, 1'b1, 6, 256'd1 << 40);

      // NEIGHBOR ROW WRITTEN AFTER THE MASKS
      // Row 68 is a neighbor-index row of table 2 and also the mask row of its neighbor 4, so a
      // neighbor write that also reached the mask RAMs, then or in a later free cycle, would change
      // the copy of neighbor 4 on every slice.
      write_row(TARGET_NEIGHBOR, 68, {192'd0, nbr_rows[68]});
      wait_cycles(LABEL_LANDING);
      for (int s = 0; s < SLICES; s++)
        rewrite[s] = send(make_window(200, 9, 1, 256'hFFFF, 64, s));
      wait_drain();
      for (int s = 0; s < SLICES; s++) begin
        expect_length(rewrite[s], 1);
        expect_step(rewrite[s], 0, COPY_COPY, 1'b1, 4, 256'hFFFF);
      end

      // PARSING AND FRONT-END DROPS
      count = 0;
      for (int depth = 0; depth < STACK_ENTRIES; depth++) begin
        ttl = rand_range(2, 255);
        bits = group_bits(256, 8, rand_range(1, 8));
        windows[count++] = make_window(100, ttl, 3, bits, 256, depth);
        ttl = rand_range(2, 255);
        bits = 256'(rand32() & 32'hFF);
        windows[count++] = make_window(101, ttl, 3, bits, 256, depth);
      end
      windows[count++] = make_window(100, 2, 3, '0, 256, 0);
      windows[count++] = make_window(100, 255, 3, {256{1'b1}}, 256, 1);
      windows[count++] = make_window(200, 77, 1, group_bits(64, 4, 3), 64, 2);
      windows[count++] = make_window(200, 78, 1, group_bits(64, 4, 1), 64, 5);
      windows[count++] = make_window(300, 79, 2, group_bits(128, 4, 4), 128, 3);
      windows[count++] = make_window(300, 80, 2, '0, 128, 4);
      for (int i = 0; i < 3; i++)
        windows[count++] = no_bos_window();
      windows[count++] = make_window(102, 64, 3, group_bits(256, 8, 2), 256, 0);
      windows[count++] = make_window(99, 64, 3, group_bits(256, 8, 2), 256, 1);
      windows[count++] = make_window(400, 64, 3, group_bits(256, 8, 2), 256, 2);
      windows[count++] = make_window(201, 64, 1, group_bits(64, 4, 2), 64, 3);
      windows[count++] = make_window(299, 64, 2, group_bits(128, 4, 2), 128, 4);
      windows[count++] = make_window(20'hFFFFF, 64, 3, group_bits(256, 8, 2), 256, 5);
      windows[count++] = make_window(100, 64, 0, group_bits(256, 8, 2), 256, 0);
      windows[count++] = make_window(100, 64, 1, group_bits(256, 8, 2), 256, 1);
      windows[count++] = make_window(101, 64, 2, 256'h5, 256, 2);
      windows[count++] = make_window(100, 64, 7, group_bits(256, 8, 2), 256, 3);
      windows[count++] = make_window(100, 64, 15, group_bits(256, 8, 2), 256, 4);
      windows[count++] = make_window(200, 64, 3, group_bits(64, 4, 2), 64, 5);
      windows[count++] = make_window(200, 64, 5, group_bits(64, 4, 2), 64, 0);
      windows[count++] = make_window(300, 64, 1, group_bits(128, 4, 2), 128, 1);
      windows[count++] = make_window(100, 0, 3, group_bits(256, 8, 2), 256, 2);
      windows[count++] = make_window(100, 1, 3, group_bits(256, 8, 2), 256, 3);
      windows[count++] = make_window(200, 1, 1, group_bits(64, 4, 2), 64, 4);
      windows[count++] = make_window(300, 0, 2, group_bits(128, 4, 2), 128, 5);
      windows[count++] = make_window(99, 0, 3, group_bits(256, 8, 2), 256, 0);
      windows[count++] = make_window(100, 1, 2, group_bits(256, 8, 2), 256, 1);
      windows[count++] = make_window(100, 2, 3, group_bits(256, 8, 3), 256, 2);

      // ONE AT A TIME FROM IDLE, THEN BACK TO BACK
      for (int i = 0; i < count; i++) begin
        void'(send(windows[i]));
        wait_drain();
      end
      for (int i = 0; i < count; i++)
        void'(send(windows[i]));
      wait_drain();

      // EVERY BIT POSITION AS THE LOWEST SET BIT, ON EACH SLICE
      // Neighbor p mod 32 owns bit p, so a wrong first bit gives another neighbor. Four equal headers
      // from idle go to four different slices.
      set_block(3, 150, 1, 3, 4);
      for (int row = 0; row < 32; row++) begin
        value = '0;
        for (int e = 0; e < 8; e++)
          value[8*e +: 8] = {3'b100, 5'((row * 8 + e) % 32)};
        write_row(TARGET_NEIGHBOR, 4 * 32 + row, value);
      end
      for (int n = 0; n < 32; n++) begin
        value = '0;
        for (int w = 0; w < 8; w++)
          value[32*w + n] = 1'b1;
        write_row(TARGET_MASK, 4 * 32 + n, value);
        write_row(TARGET_LABEL, 4 * 32 + n, label_value(1'b1));
      end
      // The first copy comes after the same count whatever the slice and the bit position.
      latency = -1;
      for (int position = 0; position < 256; position++) begin
        bits = (256'(rand32() & 32'hFF) << position) | (256'd1 << position);
        ttl = rand_range(2, 255);
        for (int s = 0; s < SLICES; s++)
          sweep[s] = send(make_window(150, ttl, 3, bits, 256, position % STACK_ENTRIES));
        wait_drain();
        for (int s = 0; s < SLICES; s++) begin
          if (latency < 0)
            latency = int'(pkt_first_valid[sweep[s]] - pkt_accept[sweep[s]]);
          else if (int'(pkt_first_valid[sweep[s]] - pkt_accept[sweep[s]]) != latency)
            fail($sformatf("first copy of a packet on an idle slice with lowest bit %0d after %0d cycles, %0d for the first such packet",
                           position, pkt_first_valid[sweep[s]] - pkt_accept[sweep[s]], latency));
        end
      end

      // COMMITS OVER A NARROW LABEL RANGE
      for (int i = 0; i < 80; i++) begin
        index = rand_range(4, 7);
        base = 1000 + rand_range(0, 40);
        if (chance(5))
          base = 20'hFFFF8 + rand_range(0, 7);
        span = rand_range(0, 9);
        bsl = rand_range(0, 3);
        base_table = rand_range(0, 7);
        set_block(index, base, span, bsl, base_table, chance(85), -1);
        reg_check(A_LB + 12'(8 * index));
        reg_check(A_LB + 12'(8 * index + 4));
        if (chance(50)) begin
          label = 995 + rand_range(0, 55);
          ttl = rand_range(0, 9);
          bsl = rand_range(0, 3);
          void'(send(make_window(label, ttl, bsl, '0, 256, 0)));
        end
      end
      for (int b = 4; b < 8; b++)
        set_block(b, 0, 0, 0, 0, 1'b0);
      wait_drain();

      // COUNTERS PAST 2^16
      flood_templates(5000, 150, 3);
      drop_flood(66000, 6);
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // DROP FLOOD

    function logic [31:0] flood_handle(input int number);
      return {12'(number * 157), 1'b1, 19'(number)};
    endfunction

    // The four front-end drop reasons, each predicted once from the label blocks in force.
    function void flood_templates(input int unknown_label, input int label, input int bsl_code);
      int start;
      int bsl_bits;
      bsl_bits = bsl_width(2'(bsl_code));
      flood_window[0] = no_bos_window();
      flood_window[1] = make_window(unknown_label, rand_range(2, 255), bsl_code, rand256() & ~({256{1'b1}} << bsl_bits), bsl_bits, 3);
      flood_window[2] = make_window(label, rand_range(2, 255), (bsl_code + 1) % 4, rand256() & ~({256{1'b1}} << bsl_bits), bsl_bits, 5);
      flood_window[3] = make_window(label, 1, bsl_code, rand256() & ~({256{1'b1}} << bsl_bits), bsl_bits, 1);
      for (int k = 0; k < 4; k++) begin
        start = expect_used;
        if (predict(flood_window[k], 32'd0, lb_versions - 1) >= 0 || expect_used != start + 1)
          fail($sformatf("bench: flood header %0d is not a front-end drop", k));
        flood_expect[k] = encode(expect_mem[start], 32'd0);
        if (int'(flood_expect[k][C_REASON +: 3]) != k + 1)
          fail($sformatf("bench: flood header %0d gives drop reason %0d", k, flood_expect[k][C_REASON +: 3]));
        expect_used = start;
      end
    endfunction

    function void take_flood(input logic [359:0] desc);
      int number;
      logic [359:0] expected;
      number = int'(desc[C_HANDLE +: FLOOD_TAG]);
      expected = flood_expect[number % 4];
      expected[C_HANDLE +: 32] = flood_handle(number);
      if (number >= flood_sent || flood_seen[number]) begin
        fail($sformatf("flood drop %0d seen twice or before its header: %s", number, show(desc)));
        return;
      end
      flood_seen[number] = 1'b1;
      flood_open--;
      if (desc != expected)
        fail($sformatf("flood drop %0d differs\n  expected %s\n  seen     %s", number, show(expected), show(desc)));
      last_progress = cycle;
    endfunction

    function int front_end_drops();
      int drops;
      drops = flood_drops;
      for (int index = 0; index < packets; index++)
        if (pkt_state[index] == DONE && pkt_drop[index] && pkt_accept[index] > core_ready_cycle)
          drops++;
      return drops;
    endfunction

    // Drops back to back, with HEADERS and DROPS read while they run. A read must fall between the
    // counts at the start and the end of its access, less a few cycles for the counting pipeline.
    task drop_flood(input int headers, input int reads);
      logic [31:0] data;
      int low;
      int high;
      flood_left = headers;
      for (int r = 0; r < reads; r++) begin
        wait_cycles(headers / (reads + 1));
        low = headers_since_reset - 8;
        reg_read(A_HEADERS, data);
        high = headers_since_reset;
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("HEADERS read %0d during a flood, expected %0d to %0d", data, low, high));
        low = front_end_drops() - 8;
        reg_read(A_DROPS, data);
        high = front_end_drops();
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("DROPS read %0d during a flood, expected %0d to %0d", data, low, high));
      end
      wait_drain(4 * headers);
    endtask

    // TABLE AND LABEL-BLOCK UPDATES DURING TRAFFIC

    task test_tables();
      logic [31:0] data;
      int first_version [32];
      int neighbor;
      int start_copies;
      longint start_cycle;
      int pinned;
      int pinned_left;
      int stalled_reads;
      bit held;

      set_block(0, 500, 1, 3, 0);
      load_groups(0, 256, 32, 0);
      traffic_groups_on(500, 3, 32, 8, 32);
      wait_cycles(300);

      // LABEL WRITES DURING SUSTAINED MULTI-COPY TRAFFIC
      for (int n = 0; n < 32; n++)
        first_version[n] = lbl_count[n];
      start_copies = taken_copies;
      start_cycle = cycle;
      for (int k = 0; k < 48; k++) begin
        neighbor = (7 * k) % 32;
        write_row(TARGET_LABEL, neighbor, label_value(chance(80)));
      end
      wait_cycles(600);
      $display("NOTE %0d copies per 1000 cycles during %0d label writes",
               (taken_copies - start_copies) * 1000 / int'(cycle - start_cycle), 48);
      for (int n = 0; n < 32; n++)
        for (int v = first_version[n]; v < lbl_count[n]; v++)
          if (!lbl_hit[n][v])
            fail($sformatf("label row %0d version %0d was never seen on copy_desc", n, v));

      // SWITCH THROUGH A SPARE PARTITION AND DRAIN THE OLD ONE
      reg_check(A_INFLIGHT + 4);
      load_groups(1, 256, 32, 5);
      wait_cycles(LABEL_LANDING + 10);
      set_block(0, 500, 1, 3, 1);
      drain_table(0);
      load_groups(0, 256, 32, 11);
      wait_cycles(LABEL_LANDING + 10);
      set_block(0, 500, 1, 3, 0);
      drain_table(1);
      wait_cycles(400);

      // SWITCH WHILE COPY_READY IS LOW
      // Stop copy_ready while a packet of table 0 is early in its copies, so its last descriptor is held upstream.
      while (!early_packet(0, LABEL_BEHIND + 4))
        wait_cycles(1);
      ready_hold_low = 1'b1;
      wait_cycles(300);
      set_block(0, 500, 1, 3, 1);
      held = 1'b0;
      repeat (3) begin
        reg_read(A_INFLIGHT, data);
        if (inflight_low > 0)
          held = 1'b1;
        if (data == 0)
          fail("INFLIGHT_0 read 0 while copies of table 0 wait behind copy_ready");
      end
      if (!held)
        fail("bench: no packet of table 0 was held with its last descriptor before the label read");
      // Drain at a low rate, and stop copy_ready again when only a few descriptors of table 0 are left,
      // so that the count can reach 0 while some of them still wait past the label read.
      ready_pct = 25;
      ready_hold_low = 1'b0;
      stalled_reads = 0;
      do begin
        if (pending_descriptors(0) > LABEL_BEHIND / 2) begin
          ready_hold_low = 1'b0;
        end else begin
          ready_hold_low = 1'b1;
          stalled_reads++;
          if (stalled_reads > 2) begin
            ready_pulses = 1;
            stalled_reads = 0;
          end
        end
        reg_read(A_INFLIGHT, data);
        if (trace)
          $display("TRACE drain: %0d descriptors of table 0 to leave, INFLIGHT_0 %0d, held %0d", pending_descriptors(0), data, ready_hold_low);
      end while (data != 0);
      ready_hold_low = 1'b1;
      pinned = 0;
      pinned_left = 0;
      for (int p = first_open; p < packets; p++)
        if (pkt_state[p] == OPEN)
          for (int c = 0; c < pkt_cands[p]; c++)
            if (pkt_alive[p][c] && pkt_table[p][c] == 0) begin
              pkt_pin[p] = cycle;
              if (only_table(p, 0)) begin
                pinned++;
                pinned_left += pkt_length[p][c] - pkt_pos[p];
              end
              break;
            end
      $display("NOTE INFLIGHT_0 reached 0 with %0d packets of table 0 and %0d descriptors still to leave", pinned, pinned_left);
      for (int n = 0; n < 32; n++)
        write_row(TARGET_LABEL, n, label_value(1'b1));
      wait_cycles(LABEL_LANDING + 10);
      ready_pct = 100;
      ready_hold_low = 1'b0;
      wait_cycles(600);
      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // CORE RESET ALONE

    // The queued header goes in the first cycle after the reset, and an AHB access follows at once.
    task first_cycle_after_core_reset(input int first, input logic [31:0] stage_value);
      logic [31:0] data;
      int response;
      longint taken;
      longint done;
      wait_core_ready();
      ahb_access(1'b1, A_STAGE_BASE, stage_value, 3'd2, data, response, taken, done);
      if (pkt_state[first] == QUEUED || pkt_accept[first] != core_ready_cycle + 1)
        fail($sformatf("the header offered through the reset was not accepted in the first cycle (ready at %0d, accepted at %0d)",
                       core_ready_cycle, pkt_accept[first]));
      $display("NOTE access %0d core cycles after hdr_ready rose: response %0d", taken - core_ready_cycle, response);
      if (response == CUT)
        fail("the first access after a core reset was cut");
      wait_status_clear();
      reg_check(A_LB + 4);
      if (response == OKAY)
        shadow_write(A_STAGE_BASE, stage_value);
      reg_read(A_STAGE_BASE, data);
      if (response == OKAY && data != stage_value)
        fail($sformatf("write answered OKAY after the core reset did not take effect (%08x)", data));
      if (response == ERROR && data != 0)
        fail($sformatf("write answered ERROR after the core reset left %08x in LB_STAGE_BASE", data));
    endtask

    task read_staging();
      reg_check(A_STAGE_BASE);
      reg_check(A_STAGE_CFG);
      for (int w = 0; w < 8; w++)
        reg_check(A_TBL_DATA + 12'(4 * w));
    endtask

    task fill_staging();
      reg_write(A_STAGE_BASE, rand32() | 32'h1);
      reg_write(A_STAGE_CFG, rand32() | 32'h1);
      for (int w = 0; w < 8; w++)
        reg_write(A_TBL_DATA + 12'(4 * w), rand32() | 32'h1);
    endtask

    // The reset pin falls fabric_cycles after the access starts (2 is the first data-phase cycle),
    // and then delay core cycles later.
    task cut_by_core_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                           input int cycles, input int delay = 0, input int fabric_cycles = 2);
      logic [31:0] data;
      int response;
      longint taken;
      longint done;
      wait_cycles(3);
      fork
        ahb_access(write, address, value, 3'd2, data, response, taken, done);
        begin
          repeat (fabric_cycles) @(negedge fabric_clk);
          repeat (delay) @(negedge core_clk);
          core_reset_pulse(cycles);
        end
      join
      cut_response = response;
      if (response != ERROR && (delay == 0 || response != OKAY))
        fail($sformatf("access to %03x pending at a core reset: response %0d, expected ERROR", address, response));
    endtask

    task test_core_reset();
      logic [31:0] data;
      logic [COPY_W-1:0] held;
      int response;
      int version;
      longint taken;
      longint done;
      int first;

      setup_small(0, 600);
      traffic_groups_on(600, 1, 8, 1, 8);
      ready_pct = 70;
      wait_cycles(600);

      // MID-TRAFFIC, WITH ACCESSES DURING THE RESET
      fork
        core_reset_pulse(60);
        begin
          wait_cycles(RESET_SETTLE + 12);
          reg_read(A_STATUS, data);
          if (!data[0])
            fail("STATUS[0] clear during a core reset");
          ahb_access(1'b1, A_TBL_DATA, 32'h1234_5678, 3'd2, data, response, taken, done);
          if (response != ERROR)
            fail("write during a core reset was not answered ERROR");
          ahb_access(1'b0, A_LB + 4, 32'd0, 3'd2, data, response, taken, done);
          if (response != ERROR)
            fail("read during a core reset was not answered ERROR");
          reg_check(A_ID);
        end
      join
      traffic_on = 1'b0;
      first = hdr_queue[0];
      first_cycle_after_core_reset(first, 32'h0005A);
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();

      // MID-BROADCAST
      for (int delay = 1; delay < 12; delay += 5) begin
        setup_small(0, 600);
        traffic_groups_on(600, 1, 8, 1, 8);
        wait_cycles(500);
        write_row(TARGET_MASK, 3, mask_rows[3]);
        wait_cycles(delay);
        core_reset_pulse(20);
        traffic_on = 1'b0;
        wait_core_ready();
        wait_status_clear();
        wait_drain();
        wait_cycles(64);
        check_quiet_registers();
      end

      // DESCRIPTORS HELD BEHIND COPY_READY THROUGH THE RESET
      // copy_ready stays low from well before the reset, so the skid buffer and the stages behind it
      // are full. copy_desc must keep the descriptor on it until the first one after the reset.
      setup_small(0, 600);
      traffic_groups_on(600, 1, 8, 4, 8);
      wait_cycles(200);
      ready_hold_low = 1'b1;
      wait_cycles(200);
      traffic_on = 1'b0;
      held = copy_desc;
      if (copy_valid !== 1'b1)
        fail("bench: no descriptor waits on copy_ready before the reset");
      fork
        core_reset_pulse(20);
        for (int c = 0; c < 400; c++) begin
          @(negedge core_clk);
          if (c > RESET_SETTLE && !core_down && copy_valid === 1'b1)
            break;
          if (copy_desc !== held) begin
            fail($sformatf("copy_desc changed %0d cycles after the reset pin fell, with copy_ready low and no descriptor sent\n  held %s\n  now  %s",
                           c, show(held), show(copy_desc)));
            break;
          end
        end
      join
      ready_hold_low = 1'b0;
      wait_core_ready();
      wait_status_clear();
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();

      // MID-ACCESS: A WRITE, A COMMIT AND A READ PENDING AT THE RESET
      setup_small(0, 600);
      traffic_groups_on(600, 1, 8, 1, 8);
      wait_cycles(300);
      // Every staging register reads 0 after the reset, whether the cut write reached it or not.
      // The first two resets fall before the data phase.
      for (int point = 0; point < 12; point++) begin
        fill_staging();
        if (point % 3 == 0)
          cut_by_core_reset(1'b1, A_STAGE_BASE, 32'h00ABC, 20, point < 2 ? 0 : point - 2, point < 2 ? point : 2);
        else if (point % 3 == 1)
          cut_by_core_reset(1'b1, A_STAGE_CFG, 32'h8001_0012, 20, point < 2 ? 0 : point - 2, point < 2 ? point : 2);
        else
          cut_by_core_reset(1'b1, A_TBL_DATA + 12'(4 * (point % 8)), 32'hCAFE_F00D, 20, point - 2);
        traffic_on = 1'b0;
        wait_core_ready();
        wait_status_clear();
        read_staging();
      end
      stage_block(700, 1, 1, 1);
      cut_by_core_reset(1'b1, A_COMMIT, 32'd1, 20);
      wait_core_ready();
      wait_status_clear();
      wait_cycles(200);
      reg_check(A_LB + 8 + 4);
      void'(send(make_window(700, 64, 1, 256'h1, 64, 0)));
      cut_by_core_reset(1'b0, A_TBL_DATA, 32'd0, 20);
      wait_core_ready();
      wait_status_clear();
      wait_drain();

      // SHORT RESET WITH A WRITE PENDING, THEN A HEADER AND AN ACCESS IN THE FIRST CYCLE
      setup_small(0, 600);
      reg_write(A_STAGE_BASE, 32'h00111);
      hdr_pause = 1'b1;
      first = send(make_window(600, 64, 1, group_bits(64, 8, 3), 64, 0));
      fork
        cut_by_core_reset(1'b1, A_STAGE_BASE, 32'h00222, 3);
        begin
          wait (core_rst_n == 1'b0);
          wait_cycles(RESET_SETTLE);
          hdr_pause = 1'b0;
        end
      join
      first_cycle_after_core_reset(first, 32'h00333);
      wait_drain();

      // RESETS AFTER AN ODD AND AN EVEN NUMBER OF ACCESSES
      for (int accesses = 3; accesses <= 4; accesses++) begin
        stage_block(800, 1, 1, 1);
        set_block(5, 800, 1, 1, 1);
        if (accesses == 4)
          reg_check(A_ID);
        wait_cycles(50);
        core_reset_pulse(20);
        wait_core_ready();
        wait_status_clear();
        wait_cycles(300);
        reg_check(A_LB + 40 + 4);
        void'(send(make_window(800, 64, 1, 256'h1, 64, 0)));
        wait_drain();
      end

      // ROWS AND BLOCKS FROM THE CLEARED STAGING
      // Straight after a reset only the nonzero staging words are written, so a word that kept its
      // old contents would show in a mask row or in a block's configuration.
      fill_staging();
      wait_cycles(20);
      core_reset_pulse(20);
      wait_core_ready();
      wait_status_clear();
      read_staging();
      reg_write(A_STAGE_BASE, 32'd900);
      commit_staged(6, response, version);
      reg_check(A_LB + 48);
      reg_check(A_LB + 52);
      set_block(6, 900, 1, 3, 7);
      load_groups(7, 256, 8, 0);
      for (int i = 0; i < 8; i++)
        void'(send(make_window(900, 64, 3, group_bits(256, 8, rand_range(1, 8)), 256, i % STACK_ENTRIES)));
      void'(send(make_window(900, 64, 3, {256{1'b1}}, 256, 0)));
      wait_drain();

      // TRAFFIC AFTER THE RESETS
      setup_small(0, 600);
      traffic_groups_on(600, 1, 8, 1, 8);
      ready_pct = 70;
      wait_cycles(1000);
      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // FABRIC RESET ALONE

    task cut_by_fabric_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                       input int delay, output int response);
      logic [31:0] data;
      longint taken;
      longint done;
      wait_cycles(3);
      fork
        ahb_access(write, address, value, 3'd2, data, response, taken, done);
        begin
          repeat (delay) @(negedge fabric_clk);
          fabric_reset_pulse(2 + delay % 3);
        end
      join
      wait_fabric_ready();
      if (response == ERROR)
        fail($sformatf("access to %03x cut by a fabric reset was answered ERROR", address));
    endtask

    task test_fabric_reset();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int response;
      int version;
      longint taken;
      longint done;
      int applied;
      int word;

      setup_small(0, 600);
      load_groups(1, 64, 8, 8);
      for (int w = 0; w < 8; w++)
        reg_write(A_TBL_DATA + 12'(4 * w), rand32());
      traffic_groups_on(600, 1, 8, 1, 8);
      ready_pct = 80;
      wait_cycles(300);

      // STAGING WRITES CUT AT EVERY POINT OF THE HANDSHAKE
      applied = 0;
      for (int delay = 2; delay <= 16; delay++) begin
        word = delay % 8;
        old_value = tbl_data[word];
        new_value = rand32();
        cut_by_fabric_reset(1'b1, A_TBL_DATA + 12'(4 * word), new_value, delay, response);
        tbl_known[word] = 1'b0;
        reg_read(A_TBL_DATA + 12'(4 * word), data);
        if (response == OKAY && data != new_value)
          fail($sformatf("write completed before a fabric reset was lost (%08x)", data));
        if (data != old_value && data != new_value)
          fail($sformatf("write cut by a fabric reset left %08x, neither %08x nor %08x", data, old_value, new_value));
        if (data == new_value)
          applied++;
        tbl_data[word] = data;
        tbl_known[word] = 1'b1;
        read_all_registers();
      end
      $display("NOTE %0d of 15 cut staging writes took effect", applied);

      // COMMITS CUT BY THE RESET
      for (int delay = 0; delay <= 11; delay++) begin
        stage_block(610 + delay, 1, 1, 1);
        fork
          commit_staged(2, response, version);
          begin
            repeat (delay) @(negedge fabric_clk);
            fabric_reset_pulse(3);
          end
        join
        wait_fabric_ready();
        if (response == ERROR)
          fail("commit cut by a fabric reset was answered ERROR");
        ahb_access(1'b0, A_LB + 16 + 4, 32'd0, 3'd2, data, response, taken, done);
        if (version >= 0 && lb_done[version] == NEVER) begin
          if (data != lb_cfg[version][2] && lb_known[version - 1][2] && data != lb_cfg[version - 1][2])
            fail($sformatf("LB_CFG_2 reads %08x after a cut commit", data));
          settle_block(version, data == lb_cfg[version][2]);
        end
        reg_check(A_LB + 16);
        reg_check(A_LB + 16 + 4);
        void'(send(make_window(610 + delay, 64, 1, group_bits(64, 8, 2), 64, 1)));
      end

      // LABEL-ROW COMMAND CUT WHILE TRAFFIC READS THE ROW
      for (int delay = 2; delay <= 8; delay += 3) begin
        new_value = label_value(1'b1);
        reg_write(A_TBL_DATA, new_value);
        wait_cycles(3);
        fork
          write_row_cut(TARGET_LABEL, 3, 256'(new_value), response, version);
          begin
            repeat (delay) @(negedge fabric_clk);
            fabric_reset_pulse(2);
          end
        join
        wait_fabric_ready();
        wait_cycles(800);
        if (response != OKAY)
          settle_label(3, version, lbl_hit[3][version]);
      end

      // A READ CUT BY THE RESET
      cut_by_fabric_reset(1'b0, A_LB + 4, 32'd0, 4, response);

      // RESETS WHILE IDLE AND JUST AFTER AN ACCESS
      for (int delay = 0; delay < 4; delay++) begin
        reg_write(A_TBL_DATA + 20, rand32());
        repeat (delay) @(negedge fabric_clk);
        fabric_reset_pulse(3);
        wait_fabric_ready();
        read_all_registers();
      end
      wait_cycles(200);
      fabric_reset_pulse(5);
      wait_fabric_ready();
      read_all_registers();

      // AN ACCESS HELD THROUGH THE RESET IS TAKEN IN THE FIRST CYCLE
      new_value = rand32();
      wait_cycles(3);
      fork
        fabric_reset_pulse(6);
        begin
          repeat (2) @(negedge fabric_clk);
          ahb_access(1'b1, A_TBL_DATA + 8, new_value, 3'd2, data, response, taken, done);
        end
      join
      if (response != OKAY)
        fail($sformatf("access in the first cycle after a fabric reset: response %0d", response));
      else
        shadow_write(A_TBL_DATA + 8, new_value);
      reg_check(A_TBL_DATA + 8);

      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // BACK-PRESSURE ON COPY_READY

    task test_backpressure();
      localparam int RUN = 32;           // invalid entries in a row
      int low_cycles;
      logic [255:0] value;
      logic [255:0] lead;
      logic [255:0] run_bits;
      int position;
      int final_position;
      int index;
      int last_copy [4][SLICES];
      set_block(0, 700, 1, 2, 0);
      load_groups(0, 128, 16, 0);
      traffic_groups_on(700, 2, 16, 1, 16);
      ready_pct = 50;
      wait_cycles(2000);

      ready_hold_low = 1'b1;
      low_cycles = 0;
      repeat (1500) begin
        @(negedge core_clk);
        if (hdr_ready === 1'b0)
          low_cycles++;
      end
      if (low_cycles < 1000)
        fail($sformatf("hdr_ready was low for only %0d of 1500 cycles of copy_ready stall", low_cycles));
      ready_hold_low = 1'b0;
      ready_pct = 100;
      wait_cycles(500);
      ready_pct = 5;
      wait_cycles(2000);
      ready_pct = 95;
      wait_cycles(1000);
      ready_hold_low = 1'b1;
      wait_cycles(800);
      ready_hold_low = 1'b0;
      ready_pct = 30;
      wait_cycles(1000);
      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);

      // SCAN ENABLE BETWEEN RISING EDGES
      // A clock gate takes ENA and SE while its clock is low and holds them from the rising edge, so
      // scan_en pulses that miss every rising edge must change nothing. The pulses run while the
      // queues fill behind copy_ready low, and through a label write, which leaves a word unlike any
      // queued job on every dispatch station. A queue entry whose gate ran on the falling edge would
      // take the station's word over its job, and the scoreboard would see the job go wrong.
      traffic_groups_on(700, 2, 16, 1, 16);
      ready_hold_low = 1'b1;
      scan_pulses = 0;
      scan_pulsing = 1'b1;
      low_cycles = 0;
      repeat (200) begin
        @(negedge core_clk);
        if (hdr_ready === 1'b0)
          low_cycles++;
      end
      write_row(TARGET_LABEL, 7 * 32 + 31, label_value(1'b1));
      wait_cycles(50);
      scan_pulsing = 1'b0;
      $display("NOTE %0d scan_en pulses between rising edges, hdr_ready low for %0d of the first 200 cycles",
               scan_pulses, low_cycles);
      if (low_cycles < 100)
        fail($sformatf("bench: hdr_ready was low for only %0d of 200 cycles, so the queues were not full under the scan_en pulses", low_cycles));
      if (scan_pulses < 100)
        fail($sformatf("bench: only %0d scan_en pulses", scan_pulses));
      ready_hold_low = 1'b0;
      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);

      // INVALID ENTRIES BEHIND A FULL LANE
      // In table 1 positions 0 to LANE_HOLD have a neighbor each, the next RUN entries are invalid
      // and the rest belong to one more neighbor. An iteration without a copy does not wait for a
      // full lane, so a run met after LANE_HOLD copies is passed while copy_ready is low and adds
      // no time once it rises. One copy later the run can only start after the rise.
      final_position = LANE_HOLD + 1 + RUN;
      set_block(1, 710, 1, 1, 1);
      for (int row = 0; row < 8; row++) begin
        value = '0;
        for (int e = 0; e < 8; e++) begin
          position = row * 8 + e;
          if (position <= LANE_HOLD)
            value[8*e +: 8] = {3'b100, 5'(position)};
          else if (position < final_position)
            value[8*e +: 8] = {1'b0, 7'(rand32())};
          else
            value[8*e +: 8] = {3'b100, 5'(LANE_HOLD + 1)};
        end
        write_row(TARGET_NEIGHBOR, 32 + row, value);
      end
      for (int n = 0; n <= LANE_HOLD + 1; n++) begin
        value = n <= LANE_HOLD ? 256'd1 << n : ~({256{1'b1}} << 64) & ({256{1'b1}} << final_position);
        write_row(TARGET_MASK, 32 + n, value);
        write_row(TARGET_LABEL, 32 + n, label_value(1'b1));
      end
      run_bits = ~({256{1'b1}} << RUN) << (LANE_HOLD + 1);
      ready_pct = 100;

      // Packets sent from idle take the slices in turn, so entry s of every pass is on one slice.
      for (int pass = 0; pass < 4; pass++)
        for (int s = 0; s < SLICES; s++) begin
          lead = ~({256{1'b1}} << (pass < 2 ? LANE_HOLD : LANE_HOLD + 1));
          ready_hold_low = 1'b1;
          index = send(make_window(710, 64, 1, lead | (pass % 2 == 1 ? run_bits : '0) | (256'd1 << final_position), 64, s));
          while (pkt_state[index] == QUEUED || cycle < pkt_accept[index] + 4 * (final_position + 40))
            @(negedge core_clk);
          @(posedge core_clk);
          ready_hold_low = 1'b0;
          wait_drain();
          wait_cycles(32);
          expect_length(index, (pass < 2 ? LANE_HOLD : LANE_HOLD + 1) + 1);
          last_copy[pass][s] = int'(pkt_last_valid[index] - pkt_accept[index]);
        end
      for (int s = 0; s < SLICES; s++) begin
        $display("NOTE last copy behind a full lane, entry %0d: %0d and %0d cycles without and with the run, %0d and %0d one copy later",
                 s, last_copy[0][s], last_copy[1][s], last_copy[2][s], last_copy[3][s]);
        if (last_copy[1][s] != last_copy[0][s])
          fail($sformatf("entry %0d: %0d invalid entries met while the lane was full delayed the last copy by %0d cycles after copy_ready rose",
                         s, RUN, last_copy[1][s] - last_copy[0][s]));
        if (last_copy[3][s] - last_copy[2][s] < 2 * RUN)
          fail($sformatf("bench: entry %0d: %0d invalid entries after %0d copies delayed the last copy by only %0d cycles, so the lane holds more than LANE_HOLD",
                         s, RUN, LANE_HOLD + 1, last_copy[3][s] - last_copy[2][s]));
      end
      check_quiet_registers();
    endtask

    // LATENCY ON IDLE SLICES

    task test_latency();
      int index [8];
      int latency [8];
      int longest;
      int shortest;
      int loop_gap;
      logic [255:0] bits;
      set_block(0, 800, 1, 1, 0);
      load_groups(0, 64, 8, 0);
      wait_cycles(100);
      bits = (256'd1 << 10) | (256'd1 << 35) | (256'd1 << 52);

      // The rotating pointer takes slices 0 to 3 in turn for packets sent from idle.
      for (int s = 0; s < 4; s++) begin
        index[s] = send(make_window(800, 64, 1, bits, 64, s));
        wait_drain();
        wait_cycles(64);
      end

      // FOUR BACK TO BACK, ONE TO EACH SLICE
      for (int s = 4; s < 8; s++)
        index[s] = send(make_window(800, 64, 1, bits, 64, 0));
      wait_drain();

      longest = 0;
      shortest = 1000000;
      loop_gap = 0;
      for (int s = 0; s < 8; s++) begin
        latency[s] = int'(pkt_first_valid[index[s]] - pkt_accept[index[s]]);
        $display("NOTE packet %0d: first copy %0d cycles after the accept edge, largest gap between copies %0d",
                 s, latency[s], pkt_max_gap[index[s]]);
        if (s < 4) begin
          if (latency[s] > longest)
            longest = latency[s];
          if (latency[s] < shortest)
            shortest = latency[s];
          if (pkt_max_gap[index[s]] > loop_gap)
            loop_gap = pkt_max_gap[index[s]];
        end
      end
      $display("FIGURE first_copy_cycles %0d", longest);
      $display("FIGURE first_copy_spread_cycles %0d", longest - shortest);
      $display("FIGURE loop_cycles %0d", loop_gap);
    endtask

    // SUSTAINED WORKLOAD

    task test_workload();
      localparam int WINDOW = 6000;
      real from_ns;
      set_block(0, 900, 1, 3, 0);
      load_groups(0, 256, 16, 0);
      traffic_depth = 8;
      traffic_groups_on(900, 3, 16, 1, 2);
      wait_cycles(400);
      measured_headers = 0;
      measured_copies = 0;
      measuring = 1'b1;
      from_ns = $realtime;
      wait_cycles(WINDOW);
      measuring = 1'b0;
      $display("FIGURE copies_per_kcycle %0d", measured_copies * 1000 / WINDOW);
      $display("FIGURE headers_per_kcycle %0d", measured_headers * 1000 / WINDOW);
      $display("FIGURE workload_from_ns %0d", int'(from_ns));
      $display("FIGURE workload_to_ns %0d", int'($realtime));
      traffic_on = 1'b0;
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // RANDOM TRAFFIC

    task test_random();
      logic [31:0] data;
      int base [2];
      int bsl [2];
      int table_id;
      int neighbor;
      bit switched;
      base[0] = rand_range(16, 900000);
      base[1] = base[0] + rand_range(2, 60);
      bsl[0] = rand_range(1, 3);
      bsl[1] = rand_range(1, 3);
      set_block(0, base[0], 2, bsl[0], 0);
      set_block(1, base[1], 1, bsl[1], 2);
      load_random(0, bsl_width(2'(bsl[0])));
      load_random(1, bsl_width(2'(bsl[0])));
      load_random(2, bsl_width(2'(bsl[1])));
      load_random(3, bsl_width(2'(bsl[1])));
      traffic_blocks = 2;
      for (int b = 0; b < 2; b++) begin
        traffic_base[b] = base[b];
        traffic_count[b] = b == 0 ? 2 : 1;
        traffic_bsl[b] = bsl[b];
      end
      traffic_groups = 8;
      traffic_drop_pct = 25;
      traffic_random = 1'b1;
      traffic_on = 1'b1;
      switched = 1'b0;
      for (int phase = 0; phase < 12; phase++) begin
        hdr_pct = rand_range(30, 100);
        hdr_gap = rand_range(0, 2);
        case (rand_range(0, 4))
          0: ready_pct = 100;
          1: ready_pct = 80;
          2: ready_pct = 50;
          3: ready_pct = 15;
          default: ready_pct = 0;
        endcase
        case (rand_range(0, 3))
          0: begin
            table_id = rand_range(0, 2);
            for (int n = 0; n < 32; n++) begin
              neighbor = rand_range(0, 31);
              if (lbl_count[table_id * 32 + neighbor] > 0) begin
                write_row(TARGET_LABEL, table_id * 32 + neighbor, label_value(chance(80)));
                break;
              end
            end
          end
          1: reg_read(A_INFLIGHT + 12'(4 * rand_range(0, 7)), data);
          2: read_all_registers();
          default: begin
            if (!switched && phase > 3) begin
              set_block(1, base[1], 1, bsl[1], 3);
              switched = 1'b1;
              ready_pct = 100;
              drain_table(2);
            end
          end
        endcase
        wait_cycles(rand_range(200, 700));
      end
      traffic_on = 1'b0;
      hdr_pct = 100;
      hdr_gap = 0;
      ready_pct = 100;
      wait_drain();
      wait_cycles(64);
      check_quiet_registers();
    endtask

    // MODEL CASE

    task model_write(input logic [11:0] address, input logic [31:0] data, input int expected);
      int response;
      int version;
      logic [255:0] value;
      if (address == A_COMMIT) begin
        if ((commit_allowed(int'(data[2:0])) ? OKAY : ERROR) != expected)
          fail($sformatf("model and bench disagree on the commit of block %0d", data[2:0]));
        commit_staged(int'(data[2:0]), response, version);
      end else if (address == A_TBL_CMD) begin
        for (int w = 0; w < 8; w++)
          value[32*w +: 32] = tbl_data[w];
        write_row(int'(data[9:8]), int'(data[7:0]), value);
      end else begin
        reg_write(address, data, expected);
      end
    endtask

    task test_vectors();
      logic [575:0] word;
      logic [31:0] data;
      int index;
      for (int i = 0; i < MAX_STIMULUS; i++)
        model_stimulus[i] = '0;
      for (int i = 0; i < MAX_MODEL_EXPECT; i++)
        model_expect[i] = '0;
      $readmemh("tests/cases/model_stimulus.hex", model_stimulus);
      $readmemh("tests/cases/model_expected.hex", model_expect);
      model_mode = 1'b1;
      for (int i = 0; i < MAX_STIMULUS; i++) begin
        word = model_stimulus[i];
        if (int'(word[575:568]) == OP_END)
          break;
        case (int'(word[575:568]))
          OP_WRITE: model_write(word[43:32], word[31:0], OKAY);
          OP_WRITE_ERROR: model_write(word[43:32], word[31:0], ERROR);
          OP_READ: begin
            reg_read(word[43:32], data);
            if (data != word[31:0])
              fail($sformatf("read of %03x gave %08x, the model expects %08x", word[43:32], data, word[31:0]));
          end
          OP_HEADER: begin
            index = send(word[511:0], 0, {1'b1, word[543:512]});
            if (index[19:0] != word[531:512])
              fail("bench: model case handles out of step");
          end
          OP_DRAIN: begin
            wait_drain();
            wait_cycles(int'(word[567:544]));
          end
          default: fail($sformatf("bench: unknown model operation %0d", word[575:568]));
        endcase
      end
      wait_drain();
      if (model_expect[model_next][1:0] != 2'd0)
        fail($sformatf("the model has descriptors after the %0d that the bench predicted", model_next));
      $display("NOTE model case: %0d headers, %0d descriptors", packets, model_next);
    endtask

  endclass

  bench_procedures bench = new;

  // ASSERTIONS
  // The design's own assertions start when the core reset is first released, since a register may
  // hold any value before its first reset.
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  // CLOCKS

  // Each half period is rounded to the picosecond, the high half down, so the period stays exact.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    real high_ns;
    wait (clocks_go);
    high_ns = $floor(fabric_period_ns * 500.0) / 1000.0;
    #(fabric_phase_ns);
    forever begin
      #(fabric_period_ns - high_ns);
      fabric_clk = 1'b1;
      #(high_ns);
      fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  always @(posedge fabric_clk)
    ahb_chain = 1'b0;

  // SCAN ENABLE PULSES
  // Each pulse rises a quarter period after a rising edge of core_clk and falls a quarter period
  // before the next one. A cycle in which fabric_clk rises near the pulse is skipped, because the
  // fabric-domain clock gates take SE up to their own rising edge.
  always @(posedge fabric_clk)
    fabric_rise_ns = $realtime;

  always @(posedge core_clk) begin
    if (scan_pulsing) begin
      pulse_start_ns = $realtime;
      next_fabric_ns = fabric_rise_ns + fabric_period_ns;
      while (next_fabric_ns <= pulse_start_ns)
        next_fabric_ns += fabric_period_ns;
      if (next_fabric_ns < pulse_start_ns + 0.1 * core_period_ns || next_fabric_ns > pulse_start_ns + 0.9 * core_period_ns) begin
        #(core_period_ns / 4.0);
        scan_en = 1'b1;
        #(core_period_ns / 2.0);
        scan_en = 1'b0;
        scan_pulses++;
      end
    end
  end

  // CORE-SIDE MONITOR AND DRIVERS

  // Inputs change on the falling edge. A transfer at the next rising edge is decided here, from the
  // outputs that the last rising edge gave and the inputs just driven.
  always @(negedge core_clk) begin
    // inputs for the next rising edge
    if (hdr_taken) begin
      hdr_valid = 1'b0;
      hdr_taken = 1'b0;
      hdr_wait = hdr_gap;
    end
    if (!hdr_valid) begin
      if (hdr_wait > 0)
        hdr_wait--;
      else if (!hdr_pause && hdr_queue.size() > 0 && bench.chance(hdr_pct, 2)) begin
        hdr_valid = 1'b1;
        hdr_data = pkt_window[hdr_queue[0]];
        hdr_handle = pkt_handle[hdr_queue[0]];
        flood_offered = 1'b0;
      end else if (!hdr_pause && flood_left > 0) begin
        hdr_valid = 1'b1;
        hdr_data = flood_window[flood_sent % 4];
        hdr_handle = bench.flood_handle(flood_sent);
        flood_offered = 1'b1;
      end
    end
    copy_ready = (!ready_hold_low && bench.chance(ready_pct, 2)) || ready_pulses > 0;

    if (trace && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE cycle %0d copy_valid %b copy_ready %b handle %08x kind %0d last %0d hdr_valid %b hdr_ready %b",
               cycle, copy_valid, copy_ready, copy_desc[C_HANDLE +: 32], copy_desc[C_KIND +: 2], copy_desc[C_LAST], hdr_valid, hdr_ready);

    // reset windows
    // Until the power-up reset has reached the registers, the outputs may show any value.
    if (cycle < RESET_SETTLE) begin
      copy_pending = 1'b0;
    end else if (core_down && cycle >= core_fall + RESET_SETTLE) begin
      for (int index = first_open; index < packets; index++)
        if (pkt_state[index] == OPEN && pkt_lossy[index])
          bench.close_packet(index, LOST);
      if (tables_stale) begin
        bench.forget_tables();
        tables_stale = 1'b0;
      end
      if (hdr_ready !== 1'b0 && (!core_rst_n || cycle < core_rise + SYNC_STAGES))
        bench.fail("hdr_ready high while the core domain is in reset");
      if (copy_valid !== 1'b0)
        bench.fail("copy_valid high while the core domain is in reset");
      if (core_rst_n && cycle >= core_rise + SYNC_STAGES && hdr_ready === 1'b1) begin
        core_down = 1'b0;
        core_ready_cycle = cycle;
      end
      copy_pending = 1'b0;
    end else begin
      if (!core_down && ($isunknown(hdr_ready) || $isunknown(copy_valid)))
        bench.fail("hdr_ready or copy_valid unknown after reset");

      // copy egress; a reset may take a held descriptor away
      if (copy_pending && !core_down && (copy_valid !== 1'b1 || copy_desc !== copy_last_desc))
        bench.fail($sformatf("copy descriptor changed before it was taken\n  held %s\n  now  %s", bench.show(copy_last_desc), bench.show(copy_desc)));
      if (copy_shown && !core_down && copy_valid === 1'b0 && copy_desc !== copy_prev_desc)
        bench.fail($sformatf("copy_desc changed while copy_valid is low\n  was %s\n  now %s", bench.show(copy_prev_desc), bench.show(copy_desc)));
      if (copy_valid === 1'b1) begin
        copy_shown = 1'b1;
        if (!copy_pending)
          desc_first = cycle;
        if (copy_ready && copy_desc[C_HANDLE + FLOOD_TAG]) begin
          bench.take_flood(copy_desc);
          if (ready_pulses > 0)
            ready_pulses--;
        end else if (copy_ready) begin
          bench.take_descriptor(copy_desc, desc_first);
          if (ready_pulses > 0)
            ready_pulses--;
        end
        copy_pending = !copy_ready;
        copy_last_desc = copy_desc;
      end else begin
        copy_pending = 1'b0;
      end
    end
    copy_prev_desc = copy_desc;

    // header ingress
    if (hdr_valid && hdr_ready === 1'b1 && flood_offered) begin
      flood_sent++;
      flood_left--;
      flood_open++;
      if (!core_down) begin
        headers_since_reset++;
        flood_drops++;
      end
      hdr_taken = 1'b1;
      last_progress = cycle;
    end else if (hdr_valid && hdr_ready === 1'b1) begin
      bench.accept_header(hdr_queue[0]);
      void'(hdr_queue.pop_front());
      hdr_taken = 1'b1;
    end

    if (cycle - last_progress > 40000 && (outstanding > 0 || hdr_queue.size() > 0)) begin
      bench.stop($sformatf("no progress for 40000 cycles with %0d packets open and %0d queued", outstanding, hdr_queue.size()));
      last_progress = cycle;
    end
  end

  // FABRIC-SIDE MONITOR

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && fabric_cycle >= fabric_fall + 3 && ahb_hreadyout !== 1'b0)
      bench.fail("ahb_hreadyout high while the fabric domain is in reset");
    if (!fabric_rst_n) begin
      ahb_error_pending = 1'b0;
      ahb_bus_reset = 1'b1;
    end else if (ahb_hreadyout === 1'b1) begin
      ahb_bus_reset = 1'b0;
    end
    if (fabric_rst_n && fabric_rst_n_next && fabric_down) begin
      if (ahb_hreadyout === 1'b1) begin
        fabric_down = 1'b0;
        if (fabric_cycle < fabric_rise + SYNC_STAGES)
          bench.fail($sformatf("ahb_hreadyout rose %0d fabric cycles after the reset pin", fabric_cycle - fabric_rise));
      end
    end
    if (!fabric_down) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        bench.fail("ahb_hreadyout or ahb_hresp unknown");
      if (ahb_error_pending && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) && fabric_rst_n)
        bench.fail("ERROR response without its second cycle");
      if (!ahb_error_pending && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        bench.fail("ERROR response without its first cycle");
      ahb_error_pending = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    end
  end

  initial begin
    longint limit_ns;
    for (int index = 0; index < MAX_PACKETS; index++)
      pkt_state[index] = QUEUED;
    for (int row = 0; row < 256; row++) begin
      nbr_known[row] = 1'b0;
      mask_known[row] = 1'b0;
      lbl_count[row] = 0;
      lbl_seen[row] = 0;
    end
    for (int w = 0; w < 8; w++) begin
      tbl_known[w] = 1'b0;
      tbl_data[w] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("pipelined=%d", ahb_pipelined_pct));
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++)
      rng[stream] = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15) ^ (64'(stream + 1) << 40);
    fabric_phase_ns = 0.05 + 0.01 * (bench.rand32() % 150);
    clocks_go = 1'b1;
    limit_ns = 200000;
    fork
      begin
        #(limit_ns * 1ns);
        bench.fail($sformatf("watchdog: test %s ran past %0d ns", test_name, limit_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    fork
      bench.traffic_loop();
    join_none
    bench.start_up();
    case (test_name)
      "parse": bench.test_parse();
      "tables": bench.test_tables();
      "core_reset": bench.test_core_reset();
      "fabric_reset": bench.test_fabric_reset();
      "backpressure": bench.test_backpressure();
      "latency": bench.test_latency();
      "workload": bench.test_workload();
      "random": bench.test_random();
      "vectors": bench.test_vectors();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule

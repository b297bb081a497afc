// Core-domain registers behind the AHB slave, with the label blocks, table staging and counters.
module bfe_config
  import bfe_pkg::*;
  import bfe_config_pkg::*;
#(
  parameter int BLOCKS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  // handshake with the fabric side
  input  logic                      request,          // fabric domain
  input  logic [WORD_ADDRESS_W-1:0] held_address,     // fabric domain, held while request is high
  input  logic                      held_write,
  input  logic [31:0]               held_wdata,
  output logic                      acknowledge,
  output logic [31:0]               response_rdata,   // held while acknowledge is high
  output logic                      response_error,
  output logic                      offline,          // in reset, or request not yet seen low
  // label blocks
  output logic [BLOCKS-1:0]         block_valid,
  output logic [BLOCKS-1:0][16:0]   block_group,      // base label bits 19:3
  output logic [BLOCKS-1:0][16:0]   block_next,       // block_group plus 1
  output logic [BLOCKS-1:0][7:0]    block_first,      // labels of the block in block_group
  output logic [BLOCKS-1:0][7:0]    block_second,     // labels of the block in block_next
  output logic [BLOCKS-1:0][2:0]    block_offset,     // base table minus base label, modulo 8
  output logic [BLOCKS-1:0][1:0]    block_bsl,
  // table broadcast
  output logic                      table_request,
  output logic [1:0]                table_target,
  output logic [7:0]                table_row,
  output logic [BITS-1:0]           table_data,
  input  logic                      table_accept,
  // front-end events
  input  logic                      accepted,
  input  logic                      push,
  input  logic [SLICES-1:0]         push_slice,
  input  logic                      push_counted,
  input  logic [2:0]                push_table,
  input  logic [SLICES-1:0]         drain,
  output logic [SLICES-1:0]         drain_room
);

  localparam int WORDS = BITS / 32;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    CHECK,
    CHECK_LAST,
    DECIDE,
    BROADCAST,
    ANSWER
  } state_t;

  // Register groups that a read can select, one flag each
  localparam int SELECT_STAGE_BASE = 0;
  localparam int SELECT_STAGE_CFG = 1;
  localparam int SELECT_BLOCK = 2;
  localparam int SELECT_TABLE = 3;
  localparam int SELECT_INFLIGHT = 4;
  localparam int SELECT_HEADERS = 5;
  localparam int SELECT_DROPS = 6;
  localparam int SELECTS = 7;

  state_t state;
  logic executing;                                 // state is EXECUTE
  logic request_seen;
  logic start;
  logic [WORD_ADDRESS_W-1:0] command_address;
  logic command_write;
  logic [31:0] command_data;
  logic command_clock;
  logic [SELECTS-1:0] read_select;                 // one-hot, zero for an unmapped address
  logic [31:0] read_value;
  logic read_done;
  logic answer_clock;

  logic [31:0] stage_base;
  logic [31:0] stage_cfg;
  logic stage_base_write;
  logic stage_cfg_write;
  logic stage_base_clock;
  logic stage_cfg_clock;
  logic [WORDS-1:0] table_write;
  logic [WORDS-1:0] table_clock;

  logic [2:0] commit_index;
  logic [8:0] next_low;
  logic [16:0] next_group;
  logic [16:0] commit_group;
  logic [16:0] commit_next;
  logic [7:0] commit_first;
  logic [7:0] commit_second;
  logic [15:0] window;
  logic [4:0] window_end;
  logic [BLOCKS-1:0] probe;                        // one-hot block under check
  logic probe_valid;
  logic [16:0] probe_group;
  logic [16:0] probe_next;
  logic [7:0] probe_first;
  logic [7:0] probe_second;
  logic picked_live;                              // picked_* hold a block under check
  logic picked_valid;
  logic [16:0] picked_group;
  logic [16:0] picked_next;
  logic [7:0] picked_first;
  logic [7:0] picked_second;
  logic picked_hit;
  logic overlap;
  logic [4:0] top_table;
  logic commit_error;
  logic commit_write;

  logic [BLOCKS-1:0][2:0] block_low;
  logic [BLOCKS-1:0][3:0] block_count;
  logic [BLOCKS-1:0][7:0] block_subdomain;
  logic [BLOCKS-1:0][2:0] block_table;
  logic [BLOCKS-1:0] block_clock;

  logic drop_event;
  logic [31:0] headers;
  logic [31:0] drops;
  logic headers_settling;
  logic drops_settling;
  logic [TABLES-1:0][7:0] inflight;

  // REQUEST SYNCHRONIZER
  bfe_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request raised before or during a reset is never acted on, because
  // the core waits to see the request low first.
  always_ff @(posedge clk) begin
    if (reset) begin
      offline <= 1'b1;
    end else if (!request_seen) begin
      offline <= 1'b0;
    end
  end

  assign start = state == IDLE && !offline && request_seen;

  // EXECUTE is also kept as a flag of its own, because its decode enables
  // most of the registers below.
  always_ff @(posedge clk) begin
    if (reset) begin
      executing <= 1'b0;
    end else begin
      executing <= start;
    end
  end

  // COMMAND CAPTURE
  // The held fields are stable from before the request rose until the
  // acknowledge is seen, so they are taken here without a synchronizer.
  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= held_address;
      command_write <= held_write;
    end
  end

  bfe_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_data <= held_wdata;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!command_write) begin
            state <= READ;
          end else if (command_address == ADDR_COMMIT) begin
            state <= CHECK;
          end else if (command_address == ADDR_TABLE_CMD && command_data[9:8] != 2'd3) begin
            state <= BROADCAST;
            table_request <= 1'b1;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        READ: begin
          if (read_done) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        CHECK: begin
          if (probe[BLOCKS-1]) begin
            state <= CHECK_LAST;
          end
        end
        CHECK_LAST: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        BROADCAST: begin
          if (table_accept) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
            table_request <= 1'b0;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  // No reset: a core reset must not change what the fabric side may be
  // sampling under an acknowledge seen just before it.
  always_ff @(posedge clk) begin
    if (start) begin
      response_error <= 1'b0;
    end else if (state == DECIDE) begin
      response_error <= commit_error;
    end
  end

  // READ DATA
  // The address ranges do not overlap, so the flags are one-hot and the read
  // is an AND-OR of the groups.
  always_ff @(posedge clk) begin
    if (executing) begin
      read_select[SELECT_STAGE_BASE] <= command_address == ADDR_STAGE_BASE;
      read_select[SELECT_STAGE_CFG] <= command_address == ADDR_STAGE_CFG;
      read_select[SELECT_BLOCK] <= command_address[9:4] == ADDR_BLOCK[9:4];
      read_select[SELECT_TABLE] <= command_address[9:3] == ADDR_TABLE_DATA[9:3];
      read_select[SELECT_INFLIGHT] <= command_address[9:3] == ADDR_INFLIGHT[9:3];
      read_select[SELECT_HEADERS] <= command_address == ADDR_HEADERS;
      read_select[SELECT_DROPS] <= command_address == ADDR_DROPS;
    end
  end

  always_comb begin
    logic [31:0] block_word;
    block_word = '0;
    if (command_address[0]) begin
      block_word[CFG_VALID] = block_valid[command_address[3:1]];
      block_word[CFG_TABLE +: 3] = block_table[command_address[3:1]];
      block_word[CFG_SUBDOMAIN +: 8] = block_subdomain[command_address[3:1]];
      block_word[CFG_BSL +: 2] = block_bsl[command_address[3:1]];
      block_word[CFG_COUNT +: 4] = block_count[command_address[3:1]];
    end else begin
      block_word[19:0] = {block_group[command_address[3:1]], block_low[command_address[3:1]]};
    end

    read_value = '0;
    read_value = read_value | (stage_base & {32{read_select[SELECT_STAGE_BASE]}});
    read_value = read_value | (stage_cfg & {32{read_select[SELECT_STAGE_CFG]}});
    read_value = read_value | (block_word & {32{read_select[SELECT_BLOCK]}});
    read_value = read_value | (table_data[32*command_address[2:0] +: 32] & {32{read_select[SELECT_TABLE]}});
    read_value = read_value | ({24'd0, inflight[command_address[2:0]]} & {32{read_select[SELECT_INFLIGHT]}});
    read_value = read_value | (headers & {32{read_select[SELECT_HEADERS]}});
    read_value = read_value | (drops & {32{read_select[SELECT_DROPS]}});
  end

  // A read waits while a counter carry is on its way, so that every segment
  // of a counter is taken from the same count.
  assign read_done = state == READ && !headers_settling && !drops_settling;

  bfe_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    response_rdata <= read_value;
  end

  // STAGING REGISTERS
  // Unlike other data registers these take the core reset, because an access
  // that a core reset cuts is answered ERROR and may already have written
  // one of them. The reset also opens each gate.
  assign stage_base_write = executing && command_write && command_address == ADDR_STAGE_BASE;
  assign stage_cfg_write = executing && command_write && command_address == ADDR_STAGE_CFG;

  bfe_clock_gate u_stage_base_gate (
    .clk       (clk),
    .enable    (reset || stage_base_write),
    .scan_en   (scan_en),
    .gated_clk (stage_base_clock)
  );

  bfe_clock_gate u_stage_cfg_gate (
    .clk       (clk),
    .enable    (reset || stage_cfg_write),
    .scan_en   (scan_en),
    .gated_clk (stage_cfg_clock)
  );

  always_ff @(posedge stage_base_clock) begin
    if (reset) begin
      stage_base <= '0;
    end else begin
      stage_base <= command_data;
    end
  end

  always_ff @(posedge stage_cfg_clock) begin
    if (reset) begin
      stage_cfg <= '0;
    end else begin
      stage_cfg <= command_data;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_table_word
    logic [31:0] word;

    assign table_write[w] = executing && command_write
                         && command_address == ADDR_TABLE_DATA + 10'(w);

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || table_write[w]),
      .scan_en   (scan_en),
      .gated_clk (table_clock[w])
    );

    always_ff @(posedge table_clock[w]) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= command_data;
      end
    end

    assign table_data[32*w +: 32] = word;
  end

  // TABLE COMMAND
  always_ff @(posedge clk) begin
    if (executing) begin
      table_target <= command_data[9:8];
      table_row <= command_data[7:0];
    end
  end

  // STAGED RANGE
  // The staged range is kept as two aligned groups of 8 labels, the group of
  // the base label and the one after it. Labels above 2^20 - 1 do not exist,
  // so the second group is empty when the first is the last.
  assign window_end = {2'b00, stage_base[2:0]} + {1'b0, stage_cfg[CFG_COUNT +: 4]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window[i] = 5'(i) >= {2'b00, stage_base[2:0]} && 5'(i) < window_end;
    end
  end

  // The group after the staged one is built in two cycles, with a registered
  // carry out of its low 8 bits. LB_STAGE_BASE is written at least one whole
  // handshake ahead of a commit, so the commit never sees the lag.
  always_ff @(posedge clk) begin
    next_low <= {1'b0, stage_base[10:3]} + 9'd1;
    next_group <= {stage_base[19:11] + 9'(next_low[8]), next_low[7:0]};
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      commit_index <= command_data[2:0];
      commit_group <= stage_base[19:3];
      commit_first <= window[7:0];
      commit_second <= &stage_base[19:3] ? 8'd0 : window[15:8];
    end
    if (1'b1) begin
      commit_next <= next_group;
    end
  end

  // OVERLAP CHECK
  // One block a cycle, in two steps: the block's range is picked into
  // registers, and compared with the staged range in the next cycle. The
  // block being replaced is not counted.
  always_comb begin
    probe_valid = 1'b0;
    probe_group = '0;
    probe_next = '0;
    probe_first = '0;
    probe_second = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      probe_valid = probe_valid | (probe[b] & block_valid[b] & (commit_index != 3'(b)));
      probe_group = probe_group | (block_group[b] & {17{probe[b]}});
      probe_next = probe_next | (block_next[b] & {17{probe[b]}});
      probe_first = probe_first | (block_first[b] & {8{probe[b]}});
      probe_second = probe_second | (block_second[b] & {8{probe[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      probe <= BLOCKS'(1);
    end else if (state == CHECK) begin
      probe <= probe << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_live <= 1'b0;
    end else begin
      picked_live <= state == CHECK;
    end
  end

  always_ff @(posedge clk) begin
    picked_valid <= probe_valid;
    picked_group <= probe_group;
    picked_next <= probe_next;
    picked_first <= probe_first;
    picked_second <= probe_second;
  end

  always_comb begin
    picked_hit = 1'b0;
    if (commit_group == picked_group) begin
      picked_hit = |(commit_first & picked_first) || |(commit_second & picked_second);
    end else if (commit_group == picked_next) begin
      picked_hit = |(commit_first & picked_second);
    end else if (commit_next == picked_group) begin
      picked_hit = |(commit_second & picked_first);
    end
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      overlap <= 1'b0;
    end else if (picked_live) begin
      overlap <= overlap | (picked_valid & picked_hit);
    end
  end

  assign top_table = {2'b00, stage_cfg[CFG_TABLE +: 3]} + {1'b0, stage_cfg[CFG_COUNT +: 4]};

  assign commit_error = stage_cfg[CFG_VALID]
                     && (stage_cfg[CFG_COUNT +: 4] == 4'd0
                         || stage_cfg[CFG_COUNT +: 4] > 4'd8
                         || top_table > 5'd8
                         || stage_cfg[CFG_BSL +: 2] == 2'd0
                         || overlap);

  // LABEL BLOCKS
  // All fields of a block change on one edge, so a header in F2 sees
  // either the whole old block or the whole new one.
  assign commit_write = state == DECIDE && !commit_error;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic valid;
    logic [16:0] group;
    logic [2:0] low;
    logic [16:0] next;
    logic [7:0] first;
    logic [7:0] second;
    logic [2:0] offset;
    logic [1:0] bsl;
    logic [3:0] count;
    logic [7:0] subdomain;
    logic [2:0] base_table;

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || (commit_write && commit_index == 3'(b))),
      .scan_en   (scan_en),
      .gated_clk (block_clock[b])
    );

    always_ff @(posedge block_clock[b]) begin
      if (reset) begin
        valid <= 1'b0;
        group <= '0;
        low <= '0;
        next <= '0;
        first <= '0;
        second <= '0;
        offset <= '0;
        bsl <= '0;
        count <= '0;
        subdomain <= '0;
        base_table <= '0;
      end else begin
        valid <= stage_cfg[CFG_VALID];
        group <= commit_group;
        low <= stage_base[2:0];
        next <= commit_next;
        first <= commit_first;
        second <= commit_second;
        offset <= stage_cfg[CFG_TABLE +: 3] - stage_base[2:0];
        bsl <= stage_cfg[CFG_BSL +: 2];
        count <= stage_cfg[CFG_COUNT +: 4];
        subdomain <= stage_cfg[CFG_SUBDOMAIN +: 8];
        base_table <= stage_cfg[CFG_TABLE +: 3];
      end
    end

    assign block_valid[b] = valid;
    assign block_group[b] = group;
    assign block_low[b] = low;
    assign block_next[b] = next;
    assign block_first[b] = first;
    assign block_second[b] = second;
    assign block_offset[b] = offset;
    assign block_bsl[b] = bsl;
    assign block_count[b] = count;
    assign block_subdomain[b] = subdomain;
    assign block_table[b] = base_table;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= push & ~push_counted;
    end
  end

  bfe_config_counter u_headers (
    .clk      (clk),
    .reset    (reset),
    .count    (accepted),
    .value    (headers),
    .settling (headers_settling)
  );

  bfe_config_counter u_drops (
    .clk      (clk),
    .reset    (reset),
    .count    (drop_event),
    .value    (drops),
    .settling (drops_settling)
  );

  // IN-FLIGHT COUNTS
  bfe_config_inflight u_inflight (
    .clk          (clk),
    .reset        (reset),
    .push         (push),
    .push_slice   (push_slice),
    .push_counted (push_counted),
    .push_table   (push_table),
    .drain        (drain),
    .room         (drain_room),
    .inflight     (inflight)
  );

endmodule

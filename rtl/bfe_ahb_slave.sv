// AHB-Lite slave on the fabric clock, with a request and acknowledge handshake into the core domain.
module bfe_ahb_slave
  import bfe_config_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_in,         // from the reset synchronizer
  input  logic                      scan_en,
  // AHB-Lite
  input  logic                      ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               ahb_haddr,        // word aligned, [1:0] ignored
  input  logic [1:0]                ahb_htrans,       // NONSEQ and SEQ alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hresp,
  // handshake with the core side
  output logic                      request,
  output logic [WORD_ADDRESS_W-1:0] held_address,
  output logic                      held_write,
  output logic [31:0]               held_wdata,
  input  logic                      acknowledge,      // core domain
  input  logic [31:0]               response_rdata,   // core domain, held while acknowledge is high
  input  logic                      response_error,
  input  logic                      core_offline      // core domain
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  state_t state_next;
  logic reset_early;
  logic reset;
  logic acknowledge_seen;
  logic offline_seen;
  logic [WORD_ADDRESS_W-1:0] word;
  logic address_phase;
  logic bad_size;
  logic to_core;
  logic take_address;
  logic finish;
  logic fail;
  logic rdata_load;
  logic [31:0] rdata_next;
  logic rdata_clock;
  logic wdata_clock;

  // RESET STAGES
  always_ff @(posedge clk) begin
    reset_early <= reset_in;
    reset <= reset_early;
  end

  // SYNCHRONIZERS
  bfe_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bfe_sync u_offline_sync (
    .clk      (clk),
    .data_in  (core_offline),
    .data_out (offline_seen)
  );

  // ADDRESS PHASE
  assign word = ahb_haddr[11:2];
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_size = ahb_hsize != 3'd2;
  assign to_core = core_register(word);

  // Core accesses end with ERROR while the core is offline, and when its
  // reset arrives before the acknowledge.
  assign fail = (state == IDLE && address_phase && (bad_size || (to_core && offline_seen)))
             || ((state == REQUEST || state == WAIT) && offline_seen)
             || (state == WAIT && acknowledge_seen && response_error);
  assign finish = state == WAIT && acknowledge_seen && !offline_seen && !response_error;
  assign take_address = state == IDLE && address_phase && !bad_size && to_core && !offline_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (fail) begin
          state_next = ERROR;
        end else if (take_address) begin
          state_next = ahb_hwrite ? DATA : REQUEST;
        end
      end
      DATA: begin
        state_next = REQUEST;
      end
      REQUEST: begin
        if (fail) begin
          state_next = ERROR;
        end else if (!acknowledge_seen) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (fail) begin
          state_next = ERROR;
        end else if (finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (reset) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // RESPONSE
  // ERROR takes two cycles, the first with hreadyout low.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hresp <= 1'b0;
    end else if (fail) begin
      ahb_hresp <= 1'b1;
    end else if (state != ERROR) begin
      ahb_hresp <= 1'b0;
    end
  end

  // Released from the earlier reset stage, so hreadyout rises in the first
  // cycle after the fabric domain leaves reset.
  always_ff @(posedge clk) begin
    if (reset_early) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= state_next == IDLE;
    end
  end

  always_comb begin
    if (state == WAIT) begin
      rdata_next = held_write ? '0 : response_rdata;
    end else if (word == ADDR_ID && !ahb_hwrite) begin
      rdata_next = ID_VALUE;
    end else if (word == ADDR_STATUS && !ahb_hwrite) begin
      rdata_next = {31'd0, offline_seen};
    end else begin
      rdata_next = '0;
    end
  end

  assign rdata_load = reset || finish || (state == IDLE && address_phase);

  bfe_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    ahb_hrdata <= reset ? '0 : rdata_next;
  end

  // HANDSHAKE
  // The request rises only once the acknowledge of the last access is seen
  // low, and falls when the acknowledge is seen high.
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (state == REQUEST && !fail && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (state == WAIT && (acknowledge_seen || fail)) begin
      request <= 1'b0;
    end
  end

  // HELD ACCESS
  // No reset here: a fabric reset must never change an access that the
  // core side may be taking.
  always_ff @(posedge clk) begin
    if (take_address && !reset) begin
      held_address <= word;
      held_write <= ahb_hwrite;
    end
  end

  bfe_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (state == DATA && !reset),
    .scan_en   (scan_en),
    .gated_clk (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    held_wdata <= ahb_hwdata;
  end

endmodule

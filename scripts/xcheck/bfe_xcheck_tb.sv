`timescale 1ns/1ps
module bfe_xcheck_tb;
  import bfe_pkg::*;

  localparam int RESET_CYCLES = 24;      // core cycles with a reset pin low
  localparam int SETTLE_CYCLES = 12;     // core cycles from the pins falling to the last reset register
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_REPORTS = 10;

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_STAGE_BASE = 12'h010;
  localparam logic [11:0] A_STAGE_CFG = 12'h014;
  localparam logic [11:0] A_COMMIT = 12'h018;
  localparam logic [11:0] A_TBL_DATA = 12'h080;
  localparam logic [11:0] A_TBL_CMD = 12'h0A0;
  localparam logic [11:0] A_HEADERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h51BF0001;

  // CONFIGURATION
  localparam logic [19:0] BASE_LABEL = 20'd1000;
  localparam logic [19:0] UNKNOWN_LABEL = 20'd5000;
  localparam logic [7:0] EGRESS_PORT = 8'd7;
  localparam logic [19:0] NEIGHBOR_LABEL = 20'd3000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always begin
    #0.444 core_clk = 1'b1;
    #0.445 core_clk = 1'b0;
  end

  always begin
    #0.833 fabric_clk = 1'b1;
    #0.834 fabric_clk = 1'b0;
  end

  // PORTS
  // Every input holds a known value from time 0. ahb_hready follows ahb_hreadyout but stays
  // known when the output is not, so an unknown output never feeds back as an unknown input.
  logic              core_rst_n = 1'b0;
  logic              fabric_rst_n = 1'b0;
  logic              hdr_valid = 1'b0;
  logic              hdr_ready;
  logic [HDR_W-1:0]  hdr_data = {16{32'h9e3779b9}};
  logic [31:0]       hdr_handle = 32'h0;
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
  logic [CHAINS:0]   scan_in = '0;
  logic [CHAINS:0]   scan_out;

  assign ahb_hready = ahb_hreadyout !== 1'b0;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // MONITORS
  // Outputs are sampled in the middle of each cycle of their clock, where they are settled.
  // The fabric chain's scan_out is counted apart: the chain has no output gate and ends on a
  // write data register without reset, so in a netlist it shows that register until the first
  // write. It is a test output only.
  bit checking = 1'b0;
  bit failed = 1'b0;
  int unknown = 0;
  int samples = 0;
  int fabric_chain_unknown = 0;
  longint core_cycle = 0;
  int copies = 0;
  int drops = 0;
  int others = 0;

  function automatic void fail(input string message);
    failed = 1'b1;
    $display("XCHECK FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void unknown_output(input string name, input string value);
    unknown++;
    fail($sformatf("%s is unknown (%s)", name, value));
    if (unknown >= MAX_REPORTS) begin
      $display("XCHECK FAIL: stopped after %0d unknown outputs", unknown);
      $error("four-state check failed");
      $finish;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      samples++;
      if ($isunknown(hdr_ready)) begin
        unknown_output("hdr_ready", $sformatf("%b", hdr_ready));
      end
      if ($isunknown(copy_valid)) begin
        unknown_output("copy_valid", $sformatf("%b", copy_valid));
      end
      if ($isunknown(scan_out[CHAINS-1:0])) begin
        unknown_output("scan_out", $sformatf("%b", scan_out));
      end
      if ($isunknown(scan_out[CHAINS])) begin
        fabric_chain_unknown++;
      end
      if (copy_valid === 1'b1 && $isunknown(copy_desc)) begin
        unknown_output("copy_desc with copy_valid high", $sformatf("%h", copy_desc));
      end
      if (copy_valid === 1'b1 && copy_ready === 1'b1) begin
        case (copy_desc[C_KIND +: 2])
          COPY_COPY: copies++;
          COPY_DROP: drops++;
          default: others++;
        endcase
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) begin
        unknown_output("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        unknown_output("ahb_hresp", $sformatf("%b", ahb_hresp));
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("no end after %0d core cycles", WATCHDOG_CYCLES));
      $error("four-state check failed");
      $finish;
    end
  end

  // AHB MASTER
  // A transfer's address phase is taken at the first edge with ahb_hready high, and its data
  // phase ends at the next one. Read data must be known when the response is OKAY.
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hready === 1'b1) begin
        break;
      end
    end
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hready === 1'b1) begin
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write && error === 1'b0 && $isunknown(ahb_hrdata)) begin
      unknown_output($sformatf("ahb_hrdata of a read at %03h", address), $sformatf("%h", ahb_hrdata));
    end
    @(posedge fabric_clk);
    #0.1;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write to %03h answered %b", address, error));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h answered %b", address, error));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_read(A_STATUS, status);
      if (status === 32'd0) begin
        return;
      end
    end
    fail("STATUS[0] stays set after the core reset");
  endtask

  // HEADERS
  // Entry 0 carries the BIER label with S set, then the BIER words, and a BSL of 64 puts bit
  // position 1 at hdr_data[352]. The rest of the window keeps its known filler.
  function automatic logic [HDR_W-1:0] header(input logic [19:0] label, input logic bottom, input logic [7:0] ttl);
    logic [HDR_W-1:0] window;
    window = {16{32'h9e3779b9}};
    window[511:480] = {label, 3'd0, bottom, ttl};
    if (!bottom) begin
      for (int entry = 1; entry < STACK_ENTRIES; entry++) begin
        window[511-32*entry -: 32] = {20'd16 + 20'(entry), 3'd0, 1'b0, 8'd64};
      end
    end
    window[479:448] = {4'b0101, 4'd0, 4'd1, 20'h12345};
    window[447:416] = 32'd0;
    window[415:160] = '0;
    window[352] = 1'b1;
    return window;
  endfunction

  task automatic send_header(input logic [HDR_W-1:0] window, input logic [31:0] handle);
    @(posedge core_clk);
    #0.1;
    hdr_valid = 1'b1;
    hdr_data = window;
    hdr_handle = handle;
    forever begin
      @(negedge core_clk);
      if (hdr_ready === 1'b1) begin
        break;
      end
    end
    @(posedge core_clk);
    #0.1;
    hdr_valid = 1'b0;
    hdr_data = {16{32'h9e3779b9}};
  endtask

  task automatic wait_descriptors(input int count);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      if (copies + drops + others >= count) begin
        return;
      end
    end
    fail($sformatf("%0d descriptors of %0d came out", copies + drops + others, count));
  endtask

  // The receiver stalls one cycle in four.
  always @(posedge core_clk) begin
    #0.1;
    copy_ready = core_cycle % 4 != 1;
  end

  // SEQUENCE
  // Both resets from time 0, a check window that opens once the reset has reached every
  // register, configuration and four headers, then each reset alone with traffic around it.
  logic [31:0] value;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // CONFIGURATION
    ahb_read(A_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    wait_core_ready();
    ahb_read(A_HEADERS, value);
    ahb_write(A_STAGE_BASE, 32'(BASE_LABEL));
    ahb_write(A_STAGE_CFG, {1'b1, 12'd0, 3'd0, 8'd0, 2'd0, BSL_64, 4'd1});
    ahb_write(A_COMMIT, 32'd0);
    ahb_write(A_TBL_DATA, 32'h0000_0080);
    ahb_write(A_TBL_CMD, {22'd0, TARGET_NEIGHBOR, 8'd0});
    ahb_write(A_TBL_DATA, 32'h0000_0001);
    ahb_write(A_TBL_CMD, {22'd0, TARGET_MASK, 8'd0});
    ahb_write(A_TBL_DATA, {1'b1, 3'd0, EGRESS_PORT, NEIGHBOR_LABEL});
    ahb_write(A_TBL_CMD, {22'd0, TARGET_LABEL, 8'd0});
    repeat (40) @(posedge core_clk);

    // TRAFFIC
    send_header(header(BASE_LABEL, 1'b1, 8'd64), 32'h0000_0001);
    send_header(header(UNKNOWN_LABEL, 1'b1, 8'd64), 32'h0000_0002);
    send_header(header(BASE_LABEL, 1'b0, 8'd64), 32'h0000_0003);
    send_header(header(BASE_LABEL, 1'b1, 8'd1), 32'h0000_0004);
    wait_descriptors(4);
    if (copies != 1 || drops != 3 || others != 0) begin
      fail($sformatf("%0d copies, %0d drops and %0d other descriptors, expected 1, 3 and 0", copies, drops, others));
    end

    // CORE RESET ALONE
    send_header(header(BASE_LABEL, 1'b1, 8'd64), 32'h0000_0005);
    send_header(header(UNKNOWN_LABEL, 1'b1, 8'd64), 32'h0000_0006);
    repeat (2) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    copies = 0;
    drops = 0;
    others = 0;
    send_header(header(UNKNOWN_LABEL, 1'b1, 8'd64), 32'h0000_0007);
    wait_descriptors(1);
    wait_core_ready();

    // FABRIC RESET ALONE
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    repeat (30) @(posedge fabric_clk);
    ahb_read(A_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the fabric reset", value));
    end
    ahb_read(A_HEADERS, value);
    repeat (20) @(posedge core_clk);

    if (copies + drops + others != 1) begin
      fail($sformatf("%0d descriptors after the core reset, expected 1", copies + drops + others));
    end
    if (fabric_chain_unknown > 0) begin
      $display("XCHECK NOTE: scan_out[%0d] was unknown in %0d core cycles", CHAINS, fabric_chain_unknown);
    end
    if (failed) begin
      $display("XCHECK FAIL: %0d unknown outputs in %0d core cycles", unknown, samples);
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS: %0d core cycles with every control output known, %0d descriptors after the core reset",
               samples, copies + drops + others);
    end
    $finish;
  end

endmodule

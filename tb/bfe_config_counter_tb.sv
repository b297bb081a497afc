`timescale 1ns/1ps
module bfe_config_counter_tb;

  // LIMITS
  localparam int SEGMENT_W = 8;
  localparam int SETTLE_LIMIT = 32 / SEGMENT_W - 1;   // cycles a carry takes to reach the top segment
  localparam int RUN_EVENTS = 32;
  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_CYCLES = 20000;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always @(posedge clk)
    cycle++;

  // DESIGN
  logic        reset = 1'b1;
  logic        count = 1'b0;
  logic [31:0] value;
  logic        settling;

  bfe_config_counter #(
    .SEGMENT_W (SEGMENT_W)
  ) dut (
    .clk      (clk),
    .reset    (reset),
    .count    (count),
    .value    (value),
    .settling (settling)
  );

  // REFERENCE MODEL
  logic [31:0] expected = '0;

  always @(posedge clk)
    if (reset)
      expected <= '0;
    else if (count)
      expected <= expected + 1'b1;

  // RUN STATE
  int errors = 0;
  int reads = 0;
  int settled_cycles = 0;
  int settling_run = 0;
  bit preloading = 1'b0;
  bit preloaded = 1'b0;          // a preload since the last reset
  bit read_top_bit = 1'b0;       // 80000000 was read after a carry into bit 31
  bit read_wrap = 1'b0;          // 00000000 was read after the wrap
  logic [31:0] preload_value;

  function void fail(input string message);
    errors++;
    $error("COUNTER FAIL at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      $fatal(1, "COUNTER FAIL: stopped after %0d errors", errors);
  endfunction

  function void compare(input string where);
    if (value !== expected) begin
      fail($sformatf("%s: value %08x, expected %08x", where, value, expected));
      return;
    end
    if (preloaded && value == 32'h8000_0000)
      read_top_bit = 1'b1;
    if (preloaded && value == 32'h0000_0000)
      read_wrap = 1'b1;
  endfunction

  // SETTLED VALUE MONITOR
  // Every cycle with settling low is one in which a register read could take the value, so the
  // value must equal the model in each of them, whatever the spacing of the events.
  always @(negedge clk) begin
    if (!reset && !preloading) begin
      if ($isunknown(settling) || $isunknown(value)) begin
        fail($sformatf("unknown output: value %08x, settling %b", value, settling));
      end else if (settling) begin
        settling_run++;
        if (settling_run > SETTLE_LIMIT)
          fail($sformatf("settling high for %0d cycles", settling_run));
      end else begin
        settling_run = 0;
        settled_cycles++;
        compare("settled cycle");
      end
    end
  end

  // DRIVERS
  // Inputs change on the falling edge, halfway between the rising edges that sample them.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    count = 1'b0;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    preloaded = 1'b0;
    settling_run = 0;
  endtask

  // A register read waits while a carry is on its way, as the HEADERS read does.
  task automatic read_settled(input string where);
    int waited;
    waited = 0;
    count = 1'b0;
    @(negedge clk);
    while (settling === 1'b1) begin
      waited++;
      if (waited > SETTLE_LIMIT) begin
        fail($sformatf("%s: settling still high after %0d cycles", where, waited));
        return;
      end
      @(negedge clk);
    end
    reads++;
    compare(where);
  endtask

  // The segment registers are written through hierarchical references, since the counter has no
  // load port. Every segment is forced across one rising edge with count low, and keeps its value
  // after the release. The forces read a module variable, because a force may not read a task's
  // automatic argument.
  task automatic preload(input logic [31:0] start);
    @(negedge clk);
    if (settling !== 1'b0)
      fail("preload while a carry is on its way");
    preloading = 1'b1;
    count = 1'b0;
    preload_value = start;
    force dut.g_segment[0].part = preload_value[0 +: SEGMENT_W];
    force dut.g_segment[1].part = preload_value[SEGMENT_W +: SEGMENT_W];
    force dut.g_segment[2].part = preload_value[2*SEGMENT_W +: SEGMENT_W];
    force dut.g_segment[3].part = preload_value[3*SEGMENT_W +: SEGMENT_W];
    expected = start;
    @(negedge clk);
    release dut.g_segment[0].part;
    release dut.g_segment[1].part;
    release dut.g_segment[2].part;
    release dut.g_segment[3].part;
    preloaded = 1'b1;
    preloading = 1'b0;
    if (value !== start)
      fail($sformatf("preload: value %08x, expected %08x", value, start));
  endtask

  // EVENT PATTERNS

  // count held high for every event
  task automatic back_to_back(input int events);
    count = 1'b1;
    repeat (events) @(negedge clk);
    count = 1'b0;
  endtask

  // Gaps of 0 to 3 idle cycles in turn, so that events land on every cycle of a carry's travel.
  task automatic spaced(input int events);
    for (int e = 0; e < events; e++) begin
      count = 1'b1;
      @(negedge clk);
      count = 1'b0;
      repeat (e % (SETTLE_LIMIT + 1)) @(negedge clk);
    end
  endtask

  // one event, then a read
  task automatic read_each(input int events);
    for (int e = 0; e < events; e++) begin
      count = 1'b1;
      @(negedge clk);
      read_settled($sformatf("read after event %0d", e + 1));
    end
  endtask

  // Starts RUN_EVENTS / 2 events below the boundary and crosses it with one pattern.
  task automatic cross_boundary(input logic [31:0] boundary, input int pattern);
    logic [31:0] start;
    start = boundary - RUN_EVENTS / 2;
    preload(start);
    case (pattern)
      0: back_to_back(RUN_EVENTS);
      1: spaced(RUN_EVENTS);
      default: read_each(RUN_EVENTS);
    endcase
    read_settled($sformatf("read after %0d events from %08x", RUN_EVENTS, start));
    if (expected !== start + RUN_EVENTS)
      fail($sformatf("bench: model at %08x after %0d events from %08x", expected, RUN_EVENTS, start));
  endtask

  // TESTS
  initial begin
    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $fatal(1, "COUNTER FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
      end
    join_none

    // reset and a few events, the first in the cycle after reset
    apply_reset(4);
    if (value !== 32'h0 || settling !== 1'b0)
      fail($sformatf("after reset: value %08x, settling %b", value, settling));
    read_each(3);
    spaced(5);
    back_to_back(4);
    read_settled("read after 12 events");

    // first segment through two carries
    back_to_back(500);
    read_settled("read after 512 events");

    // Segments 1 and 2 are crossed at their middle (7F to 80) too, where no carry may start.
    for (int pattern = 0; pattern < 3; pattern++) begin
      cross_boundary(32'h0000_8000, pattern);
      cross_boundary(32'h0001_0000, pattern);
      cross_boundary(32'h0080_0000, pattern);
      cross_boundary(32'h0100_0000, pattern);
    end

    // carry into bit 31
    for (int pattern = 0; pattern < 3; pattern++)
      cross_boundary(32'h8000_0000, pattern);

    // wrap to 0
    for (int pattern = 0; pattern < 3; pattern++)
      cross_boundary(32'h0000_0000, pattern);

    // reset while a carry is on its way to the top segment
    preload(32'hFFFF_FFFF);
    count = 1'b1;
    @(negedge clk);
    count = 1'b0;
    if (settling !== 1'b1)
      fail("no carry on its way after FFFFFFFF");
    apply_reset(1);
    if (value !== 32'h0 || settling !== 1'b0)
      fail($sformatf("after a reset during a carry: value %08x, settling %b", value, settling));
    spaced(6);
    read_settled("read after a reset during a carry");

    // VERDICT
    if (!read_top_bit)
      fail("no read of 80000000 after a carry into bit 31");
    if (!read_wrap)
      fail("no read of 00000000 after the wrap");
    if (errors > 0)
      $fatal(1, "COUNTER FAIL: %0d errors", errors);
    $display("COUNTER PASS: %0d reads and %0d settled cycles checked in %0d cycles", reads, settled_cycles, cycle);
    $finish;
  end

endmodule

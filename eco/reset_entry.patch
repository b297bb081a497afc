diff --git a/rtl/bfe_ahb_slave.sv b/rtl/bfe_ahb_slave.sv
index 224760c..3a73a93 100644
--- a/rtl/bfe_ahb_slave.sv
+++ b/rtl/bfe_ahb_slave.sv
@@ -3,7 +3,7 @@ module bfe_ahb_slave
   import bfe_config_pkg::*;
 (
   input  logic                      clk,
-  input  logic                      reset_in,         // from the reset synchronizer
+  input  logic                      reset_in,         // from the reset synchronizer, high from the pin's fall
   input  logic                      scan_en,
   // AHB-Lite
   input  logic                      ahb_hsel,
@@ -76,7 +76,9 @@ module bfe_ahb_slave
 
   // ADDRESS PHASE
   assign word = ahb_haddr[11:2];
-  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
+  // No address phase is taken from the pin's fall on, while the top holds
+  // ahb_hreadyout low, so the master keeps it until the reset ends.
+  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ~reset_in;
   assign bad_size = ahb_hsize != 3'd2;
   assign to_core = core_register(word);
 
@@ -119,7 +121,7 @@ module bfe_ahb_slave
         state_next = IDLE;
       end
     endcase
-    if (reset) begin
+    if (reset || reset_in) begin
       state_next = IDLE;
     end
   end
@@ -131,7 +133,7 @@ module bfe_ahb_slave
   // RESPONSE
   // ERROR takes two cycles, the first with hreadyout low.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || reset_in) begin
       ahb_hresp <= 1'b0;
     end else if (fail) begin
       ahb_hresp <= 1'b1;
@@ -141,7 +143,8 @@ module bfe_ahb_slave
   end
 
   // Released from the earlier reset stage, so hreadyout rises in the first
-  // cycle after the fabric domain leaves reset.
+  // cycle after the fabric domain leaves reset. The top gates it low from the
+  // pin's fall.
   always_ff @(posedge clk) begin
     if (reset_early) begin
       ahb_hreadyout <= 1'b0;
@@ -177,9 +180,10 @@ module bfe_ahb_slave
 
   // HANDSHAKE
   // The request rises only once the acknowledge of the last access is seen
-  // low, and falls when the acknowledge is seen high.
+  // low, and falls when the acknowledge is seen high, or at the first edge
+  // after the reset pin falls.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || reset_in) begin
       request <= 1'b0;
     end else if (state == REQUEST && !fail && !acknowledge_seen) begin
       request <= 1'b1;
diff --git a/rtl/bfe_config.sv b/rtl/bfe_config.sv
index 7408432..1a69249 100644
--- a/rtl/bfe_config.sv
+++ b/rtl/bfe_config.sv
@@ -7,6 +7,7 @@ module bfe_config
 ) (
   input  logic                      clk,
   input  logic                      reset,
+  input  logic                      reset_in,         // from the reset synchronizer, high from the pin's fall
   input  logic                      scan_en,
   // handshake with the fabric side
   input  logic                      request,          // fabric domain
@@ -134,16 +135,18 @@ module bfe_config
   );
 
   // A request raised before or during a reset is never acted on, because
-  // the core waits to see the request low first.
+  // the core waits to see the request low first. The flag and the sequence
+  // take the reset from the first edge after the pin falls, so no access is
+  // performed or acknowledged from then on.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || reset_in) begin
       offline <= 1'b1;
     end else if (!request_seen) begin
       offline <= 1'b0;
     end
   end
 
-  assign start = state == IDLE && !offline && request_seen;
+  assign start = state == IDLE && !offline && !reset_in && request_seen;
 
   // EXECUTE is also kept as a flag of its own, because its decode enables
   // most of the registers below.
@@ -178,7 +181,7 @@ module bfe_config
 
   // SEQUENCE
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || reset_in) begin
       state <= IDLE;
       acknowledge <= 1'b0;
       table_request <= 1'b0;
diff --git a/rtl/bfe_top.sv b/rtl/bfe_top.sv
index 1a68488..471df55 100644
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -49,6 +49,10 @@ module bfe_top
   logic [PARTITIONS-1:0] partition_reset;
   logic early_reset;
   logic reset;
+  logic hdr_ready_registered;
+  logic copy_valid_registered;
+  logic copy_ready_gated;
+  logic hreadyout_registered;
 
   // CONFIGURATION
   logic request;
@@ -126,6 +130,17 @@ module bfe_top
     .local_reset     (reset)
   );
 
+  // RESET ENTRY
+  // Each synchronizer's output asserts with its pin, while the stages behind it
+  // take the reset over the next edges. It holds the port handshakes low from
+  // the pin's fall, so no port takes or offers a transfer while the logic
+  // behind it is in reset. Release is unchanged: the synchronizer's output
+  // falls before the registers that it gates leave reset.
+  assign hdr_ready = hdr_ready_registered & ~core_reset_synced;
+  assign copy_valid = copy_valid_registered & ~core_reset_synced;
+  assign copy_ready_gated = copy_ready & ~core_reset_synced;
+  assign ahb_hreadyout = hreadyout_registered & ~fabric_reset_synced;
+
   // AHB-LITE SLAVE
   bfe_ahb_slave u_ahb_slave (
     .clk            (fabric_clk),
@@ -138,7 +153,7 @@ module bfe_top
     .ahb_hsize      (ahb_hsize),
     .ahb_hwdata     (ahb_hwdata),
     .ahb_hready     (ahb_hready),
-    .ahb_hreadyout  (ahb_hreadyout),
+    .ahb_hreadyout  (hreadyout_registered),
     .ahb_hrdata     (ahb_hrdata),
     .ahb_hresp      (ahb_hresp),
     .request        (request),
@@ -157,6 +172,7 @@ module bfe_top
   ) u_config (
     .clk            (core_clk),
     .reset          (reset),
+    .reset_in       (core_reset_synced),
     .scan_en        (scan_en),
     .request        (request),
     .held_address   (held_address),
@@ -196,8 +212,8 @@ module bfe_top
     .reset         (reset),
     .early_reset   (early_reset),
     .scan_en       (scan_en),
-    .hdr_valid     (hdr_valid),
-    .hdr_ready     (hdr_ready),
+    .hdr_valid     (hdr_valid & ~core_reset_synced),
+    .hdr_ready     (hdr_ready_registered),
     .hdr_data      (hdr_data),
     .hdr_handle    (hdr_handle),
     .block_valid   (block_valid),
@@ -324,8 +340,8 @@ module bfe_top
     .lane_in       (lane_out[SLICES-1]),
     .credit_out    (copy_credit),
     .table_in      ({disp[SLICES][D_BITS +: 32], disp[SLICES][D_TTL + 8 - 1:0]}),
-    .copy_valid    (copy_valid),
-    .copy_ready    (copy_ready),
+    .copy_valid    (copy_valid_registered),
+    .copy_ready    (copy_ready_gated),
     .copy_desc     (copy_desc)
   );
 
diff --git a/tb/bfe_tb.sv b/tb/bfe_tb.sv
index 87375f6..547366d 100644
--- a/tb/bfe_tb.sv
+++ b/tb/bfe_tb.sv
@@ -5,7 +5,7 @@ module bfe_tb;
   localparam int MAX_PACKETS = 16384;
   localparam int MAX_EXPECT = 262144;
   localparam int MAX_CAND = 3;
-  localparam int MAX_VERSIONS = 64;
+  localparam int MAX_VERSIONS = 256;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
   localparam int LABEL_LANDING = 30;   // core cycles from TBL_CMD completion to the row write
   localparam int LABEL_BEHIND = 12;    // descriptors that can sit past the label read in u_copy
@@ -107,9 +107,10 @@ module bfe_tb;
 
   // AHB-LITE MULTIPLEXOR
   // The slave that owns the data phase gives the bus ready. Outside its data phases another slave
-  // gives it, so an address phase can be taken while ahb_hreadyout is low. The rest of the fabric
-  // waits for this slave after a fabric reset.
-  assign ahb_hready = ahb_selected ? ahb_hreadyout : !ahb_other_wait && !ahb_bus_reset;
+  // gives it, so an address phase can be taken while ahb_hreadyout is low. From a fabric reset pin's
+  // fall until ahb_hreadyout is next seen high, the rest of the fabric waits for this slave, so the
+  // bus ready is its ahb_hreadyout.
+  assign ahb_hready = ahb_selected || ahb_bus_reset ? ahb_hreadyout : !ahb_other_wait;
 
   always @(posedge fabric_clk)
     if (ahb_hready === 1'b1)
@@ -146,6 +147,7 @@ module bfe_tb;
 
   // RUN STATE
   string test_name = "parse";
+  string test_part = "";               // core or fabric: one part of a test alone
   int seed = 1;
   int errors = 0;
   int max_errors = 10;
@@ -217,6 +219,10 @@ module bfe_tb;
   bit core_down = 1'b1;
   longint core_fall = 0;
   longint core_rise = 0;
+  real core_fall_ns = 0.0;
+  bit core_held = 1'b0;                // a descriptor was offered as the pin fell
+  logic [COPY_W-1:0] core_held_desc;
+  bit core_fall_busy = 1'b0;           // hdr_ready and copy_valid were high as the pin fell
   longint core_ready_cycle = 0;
   longint fabric_fall = 0;
   longint fabric_rise = 0;
@@ -277,6 +283,9 @@ module bfe_tb;
   bit ahb_chain = 1'b0;
   int ahb_pipelined_pct = 50;          // transfers whose address phase overlaps the previous data phase
   bit ahb_error_pending = 1'b0;
+  bit ahb_ready_sampled = 1'b0;        // ahb_hready at the last rising fabric edge
+  longint ahb_sampled_cycle = 0;
+  int ahb_sampled_resets = 0;
 
   // DROP FLOOD
   // A flood header carries FLOOD_TAG in its handle, so it never meets a packet of the scoreboard.
@@ -374,7 +383,7 @@ module bfe_tb;
       $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
       if (errors >= max_errors) begin
         $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
-        $finish;
+        $fatal(1);
       end
     endfunction
 
@@ -382,7 +391,7 @@ module bfe_tb;
     function void stop(input string message);
       fail(message);
       $display("BENCH FAIL: stopped at a stall in test %s", test_name);
-      $finish;
+      $fatal(1);
     endfunction
 
     function string show(input logic [359:0] desc);
@@ -875,12 +884,14 @@ module bfe_tb;
       lb_versions++;
     endfunction
 
-    task core_reset_pulse(input int cycles);
-      @(negedge core_clk);
-      core_rst_n_next = 1'b0;
-      -> drive_inputs;
+    // Called as the pin falls, before the ports can react to it.
+    function void core_reset_fall();
       core_down = 1'b1;
       core_fall = cycle;
+      core_fall_ns = $realtime;
+      core_held = copy_valid === 1'b1;
+      core_held_desc = copy_desc;
+      core_fall_busy = core_held && hdr_ready === 1'b1;
       core_resets++;
       headers_since_reset = 0;
       flood_drops = 0;
@@ -888,30 +899,67 @@ module bfe_tb;
         if (pkt_state[index] == OPEN)
           pkt_lossy[index] = 1'b1;
       forget_core_state();
+    endfunction
+
+    task core_reset_pulse(input int cycles);
+      @(negedge core_clk);
+      core_rst_n_next = 1'b0;
+      core_reset_fall();
+      -> drive_inputs;
       repeat (cycles) @(negedge core_clk);
       core_rst_n_next = 1'b1;
       -> drive_inputs;
       core_rise = cycle;
     endtask
 
+    // The pin falls offset_ns after a rising edge of core_clk, for width_ns.
+    task core_reset_at(input real offset_ns, input real width_ns);
+      @(posedge core_clk);
+      #(offset_ns);
+      core_rst_n_next = 1'b0;
+      core_reset_fall();
+      -> drive_inputs;
+      #(width_ns);
+      core_rst_n_next = 1'b1;
+      -> drive_inputs;
+      core_rise = cycle;
+    endtask
+
     // Returns in the cycle in which hdr_ready is first seen high.
     task wait_core_ready();
       wait (core_down == 1'b0);
     endtask
 
+    function void fabric_reset_fall();
+      fabric_down = 1'b1;
+      fabric_fall = fabric_cycle;
+      fabric_resets++;
+    endfunction
+
     task fabric_reset_pulse(input int cycles);
       @(negedge fabric_clk);
       fabric_rst_n_next = 1'b0;
+      fabric_reset_fall();
       -> drive_inputs;
-      fabric_down = 1'b1;
-      fabric_fall = fabric_cycle;
-      fabric_resets++;
       repeat (cycles) @(negedge fabric_clk);
       fabric_rst_n_next = 1'b1;
       -> drive_inputs;
       fabric_rise = fabric_cycle;
     endtask
 
+    // The pin falls offset_ns after a rising edge of fabric_clk, for width_ns.
+    task fabric_reset_at(input real offset_ns, input real width_ns);
+      @(posedge fabric_clk);
+      #(offset_ns);
+      fabric_rst_n_next = 1'b0;
+      fabric_reset_fall();
+      -> drive_inputs;
+      #(width_ns);
+      fabric_rst_n_next = 1'b1;
+      -> drive_inputs;
+      fabric_rise = fabric_cycle;
+    endtask
+
     task wait_fabric_ready();
       wait (fabric_down == 1'b0);
     endtask
@@ -922,24 +970,25 @@ module bfe_tb;
 
     // AHB MASTER
 
-    // One transfer. Starts at the current fabric negedge when the previous one just completed.
+    // One transfer. Starts at the current fabric negedge when the previous one just completed, or
+    // when now is set, which also gives a NONSEQ transfer that no other slave delays.
     task ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, output logic [31:0] rdata, output int response,
-                              output longint taken, output longint done);
+                              output longint taken, output longint done, input bit now = 1'b0);
       int waits;
       int resets_at_start;
-      if (!ahb_chain)
+      if (!ahb_chain && !now)
         @(negedge fabric_clk);
       ahb_hsel_next = 1'b1;
       ahb_haddr_next = address;
-      ahb_htrans_next = chance(20, 3) ? 2'b11 : 2'b10;
+      ahb_htrans_next = !now && chance(20, 3) ? 2'b11 : 2'b10;
       ahb_hburst_next = ahb_htrans_next == 2'b11 ? 3'd1 : 3'd0;
       ahb_hwrite_next = write;
       ahb_hsize_next = size;
       -> drive_inputs;
 
       // another slave's data phase holds hready low before this address phase is taken
-      if (!ahb_chain && chance(10, 3)) begin
+      if (!ahb_chain && !now && chance(10, 3)) begin
         ahb_other_wait_next = 1'b1;
         -> drive_inputs;
         repeat (rand_range(1, 3, 3)) @(negedge fabric_clk);
@@ -947,17 +996,16 @@ module bfe_tb;
         -> drive_inputs;
       end
       waits = 0;
-      while (!bus_ready()) begin
+      do begin
         @(negedge fabric_clk);
         waits++;
         if (waits > 4000) begin
           fail("AHB address phase never taken");
           break;
         end
-      end
-      taken = cycle;
-      resets_at_start = fabric_resets;
-      @(negedge fabric_clk);
+      end while (!ahb_ready_sampled);
+      taken = ahb_sampled_cycle;
+      resets_at_start = ahb_sampled_resets;
       ahb_hsel_next = 1'b0;
       ahb_htrans_next = 2'b00;
       ahb_hwdata_next = write ? data : rand32(3);
@@ -1006,13 +1054,6 @@ module bfe_tb;
              || address[11:2] == A_HEADERS[11:2] || address[11:2] == A_DROPS[11:2];
     endfunction
 
-    // The bus ready at the coming rising edge, from inputs just driven.
-    function bit bus_ready();
-      if (ahb_selected)
-        return ahb_hreadyout === 1'b1;
-      return !ahb_other_wait_next && !ahb_bus_reset;
-    endfunction
-
     task ahb_idle_transfer(input logic [1:0] trans);
       if (!ahb_chain)
         @(negedge fabric_clk);
@@ -1021,9 +1062,9 @@ module bfe_tb;
       ahb_haddr_next = 12'h100;
       ahb_hwrite_next = 1'b1;
       -> drive_inputs;
-      while (!bus_ready())
+      do
         @(negedge fabric_clk);
-      @(negedge fabric_clk);
+      while (!ahb_ready_sampled);
       ahb_hsel_next = 1'b0;
       ahb_htrans_next = 2'b00;
       -> drive_inputs;
@@ -1542,6 +1583,7 @@ module bfe_tb;
         $display("BENCH PASS");
       end else begin
         $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
+        $fatal(1);
       end
       $finish;
     endtask
@@ -2669,8 +2711,8 @@ module bfe_tb;
       for (int i = 0; i < 17; i++) begin
         depth = i % STACK_ENTRIES;
         if (i < 8) begin
-          // Offered in the first cycles after the reset pin falls, the header is taken and then lost in the
-          // front end. Offered later, it is refused, and goes in the first cycle after the reset.
+          // Offered from the pin's fall on, the header is refused, and goes in the first cycle after the
+          // reset.
           fork
             core_reset_pulse(20);
             begin
@@ -3692,6 +3734,198 @@ module bfe_tb;
       check_quiet_registers();
     endtask
 
+    // RESET ENTRY
+    // Pulses shorter than one cycle fall at eight phases after a rising edge, in traffic. The monitors
+    // check the ports from the first edge after each fall.
+
+    localparam int ENTRY_PHASES = 8;
+    localparam real ENTRY_WIDTH_NS = 0.05;
+
+    function real entry_offset(input real period_ns, input int phase);
+      return period_ns * real'(2 * phase + 1) / real'(2 * ENTRY_PHASES);
+    endfunction
+
+    task entry_traffic();
+      setup_small(0, 600);
+      traffic_groups_on(600, 1, 8, 1, 3);
+      ready_pct = 100;
+      wait_cycles(300);
+    endtask
+
+    // Headers left in the queue go in after the reset and give UNKNOWN_LABEL drops.
+    task entry_core_recover();
+      traffic_on = 1'b0;
+      wait_core_ready();
+      wait_status_clear();
+      read_staging();
+      wait_drain();
+    endtask
+
+    // The STATUS read has its address phase at the first fabric edge from one core and three fabric
+    // cycles after the fall.
+    task entry_core_status(input real offset_ns);
+      logic [31:0] data;
+      int response;
+      longint taken;
+      longint done;
+      real bound_ns;
+      fork
+        core_reset_at(offset_ns, ENTRY_WIDTH_NS);
+        begin
+          @(negedge core_rst_n);
+          bound_ns = $realtime + core_period_ns + 3.0 * fabric_period_ns;
+          @(negedge fabric_clk);
+          while (fabric_rise_ns + fabric_period_ns < bound_ns)
+            @(negedge fabric_clk);
+          ahb_access(1'b0, A_STATUS, 32'd0, 3'd2, data, response, taken, done, 1'b1);
+          if (data !== 32'd1)
+            fail($sformatf("STATUS reads %08x in an address phase %0.3f ns after core_rst_n fell",
+                           data, fabric_rise_ns - core_fall_ns));
+        end
+      join
+    endtask
+
+    // A staging write on the bus as the pin falls. Its data phase may end OKAY only within one core
+    // and three fabric cycles of the fall, and LB_STAGE_BASE reads 0 after the reset either way.
+    task entry_core_write(input real offset_ns, input real width_ns, input int delay, inout int okay);
+      logic [31:0] data;
+      int response;
+      longint taken;
+      longint done;
+      real end_ns;
+      fork
+        begin
+          ahb_access(1'b1, A_STAGE_BASE, 32'h22000 + 32'(delay), 3'd2, data, response, taken, done);
+          end_ns = fabric_rise_ns + fabric_period_ns;
+        end
+        begin
+          repeat (delay) @(negedge fabric_clk);
+          core_reset_at(offset_ns, width_ns);
+        end
+      join
+      if (response == OKAY && end_ns > core_fall_ns + core_period_ns + 3.0 * fabric_period_ns)
+        fail($sformatf("write pending at a core reset ended OKAY %0.3f ns after core_rst_n fell", end_ns - core_fall_ns));
+      else if (response != OKAY && response != ERROR)
+        fail($sformatf("write pending at a core reset: response %0d", response));
+      if (response == OKAY)
+        okay++;
+    endtask
+
+    // The write is in its address phase at the first fabric edge after the fall, and is held while
+    // ahb_hready is low.
+    task entry_fabric_held(input real offset_ns);
+      logic [31:0] data;
+      int response;
+      longint taken;
+      longint done;
+      reg_write(A_STAGE_BASE, 32'h11000);
+      fork
+        fabric_reset_at(offset_ns, ENTRY_WIDTH_NS);
+        begin
+          @(posedge fabric_clk);
+          @(negedge fabric_clk);
+          ahb_access(1'b1, A_STAGE_BASE, 32'h33000, 3'd2, data, response, taken, done, 1'b1);
+        end
+      join
+      if (response != OKAY)
+        fail($sformatf("write held through a fabric reset: response %0d", response));
+      else
+        shadow_write(A_STAGE_BASE, 32'h33000);
+      reg_check(A_STAGE_BASE);
+    endtask
+
+    task entry_fabric_first(input real offset_ns, input logic [31:0] value);
+      logic [31:0] data;
+      int response;
+      longint taken;
+      longint done;
+      fabric_reset_at(offset_ns, ENTRY_WIDTH_NS);
+      while (ahb_hreadyout !== 1'b1)
+        @(negedge fabric_clk);
+      ahb_access(1'b1, A_STAGE_BASE, value, 3'd2, data, response, taken, done, 1'b1);
+      if (response != OKAY)
+        fail($sformatf("write in the first cycle after a fabric reset: response %0d", response));
+      else
+        shadow_write(A_STAGE_BASE, value);
+      reg_check(A_STAGE_BASE);
+    endtask
+
+    task test_reset_entry();
+      int okay;
+      int busy;
+      int response;
+      int version;
+
+      // CORE PULSES
+      if (test_part != "fabric") begin
+        okay = 0;
+        busy = 0;
+        for (int phase = 0; phase < ENTRY_PHASES; phase++) begin
+          entry_traffic();
+          entry_core_status(entry_offset(core_period_ns, phase));
+          busy += core_fall_busy;
+          entry_core_recover();
+          entry_traffic();
+          entry_core_write(entry_offset(core_period_ns, phase), ENTRY_WIDTH_NS, 2 + phase, okay);
+          busy += core_fall_busy;
+          entry_core_recover();
+        end
+        entry_traffic();
+        entry_core_write(entry_offset(core_period_ns, 3), 20.0 * core_period_ns, 5, okay);
+        entry_core_recover();
+
+        // STATUS AT MORE PHASES OF THE FABRIC CLOCK
+        for (int pulse = 0; pulse < 2 * ENTRY_PHASES; pulse++) begin
+          wait_cycles(rand_range(1, 9));
+          entry_core_status(entry_offset(core_period_ns, pulse % ENTRY_PHASES));
+          wait_core_ready();
+          wait_status_clear();
+        end
+
+        $display("NOTE %0d of 17 core pulses in traffic fell with hdr_ready and copy_valid high, %0d of 9 pending writes ended OKAY",
+                 busy, okay);
+        if (busy == 0)
+          fail("bench: no core pulse fell while a header and a descriptor were offered");
+        entry_traffic();
+        wait_cycles(500);
+        traffic_on = 1'b0;
+        wait_drain();
+        wait_cycles(64);
+        check_quiet_registers();
+      end
+
+      // FABRIC PULSES
+      if (test_part != "core") begin
+        entry_traffic();
+        for (int phase = 0; phase < ENTRY_PHASES; phase++) begin
+          entry_fabric_held(entry_offset(fabric_period_ns, phase));
+          entry_fabric_first(entry_offset(fabric_period_ns, phase), 32'h44000 + 32'(phase));
+        end
+
+        // REFUSED COMMITS CUT AROUND THEIR ERROR RESPONSE
+        // One of these pulses falls in the cycle before the ERROR would begin, which the slave in reset
+        // must not show on ahb_hresp.
+        stage_block(650, 0, 1, 1);
+        for (int delay = 8; delay < 18; delay++) begin
+          fork
+            commit_staged(3, response, version);
+            begin
+              repeat (delay) @(negedge fabric_clk);
+              fabric_reset_at(entry_offset(fabric_period_ns, delay % ENTRY_PHASES), ENTRY_WIDTH_NS);
+            end
+          join
+          wait_fabric_ready();
+        end
+        reg_check(A_LB + 24);
+        reg_check(A_LB + 28);
+
+        traffic_on = 1'b0;
+        wait_drain();
+        wait_cycles(64);
+        check_quiet_registers();
+      end
+    endtask
+
     // BACK-PRESSURE ON COPY_READY
 
     task test_backpressure();
@@ -4102,8 +4336,7 @@ module bfe_tb;
 
   // CORE-SIDE MONITOR AND DRIVERS
 
-  // Inputs change on the falling edge. A transfer at the next rising edge is decided here, from the
-  // outputs that the last rising edge gave and the inputs just driven.
+  // Inputs change on the falling edge, and the checks that need a whole cycle are made there.
   always @(negedge core_clk) begin
     // inputs for the next rising edge
     if (hdr_taken) begin
@@ -4133,10 +4366,11 @@ module bfe_tb;
                cycle, copy_valid, copy_ready, copy_desc[C_HANDLE +: 32], copy_desc[C_KIND +: 2], copy_desc[C_LAST], hdr_valid, hdr_ready);
 
     // reset windows
-    // Until the power-up reset has reached the registers, the outputs may show any value.
+    // Until the power-up reset has reached the registers, the outputs may show any value. From the
+    // pin's fall no descriptor leaves, so the packets inside are lost at once.
     if (cycle < RESET_SETTLE) begin
       copy_pending = 1'b0;
-    end else if (core_down && cycle >= core_fall + RESET_SETTLE) begin
+    end else if (core_down) begin
       for (int index = first_open; index < packets; index++)
         if (pkt_state[index] == OPEN && pkt_lossy[index])
           bench.close_packet(index, LOST);
@@ -4144,11 +4378,7 @@ module bfe_tb;
         bench.forget_tables();
         tables_stale = 1'b0;
       end
-      if (hdr_ready !== 1'b0 && (!core_rst_n || cycle < core_rise + SYNC_STAGES))
-        bench.fail("hdr_ready high while the core domain is in reset");
-      if (copy_valid !== 1'b0)
-        bench.fail("copy_valid high while the core domain is in reset");
-      if (core_rst_n && cycle >= core_rise + SYNC_STAGES && hdr_ready === 1'b1) begin
+      if (core_rst_n && core_rst_n_next && cycle >= core_rise + SYNC_STAGES && hdr_ready === 1'b1) begin
         core_down = 1'b0;
         core_ready_cycle = cycle;
       end
@@ -4166,15 +4396,6 @@ module bfe_tb;
         copy_shown = 1'b1;
         if (!copy_pending)
           desc_first = cycle;
-        if (copy_ready && copy_desc[C_HANDLE + FLOOD_TAG]) begin
-          bench.take_flood(copy_desc);
-          if (ready_pulses > 0)
-            ready_pulses--;
-        end else if (copy_ready) begin
-          bench.take_descriptor(copy_desc, desc_first);
-          if (ready_pulses > 0)
-            ready_pulses--;
-        end
         copy_pending = !copy_ready;
         copy_last_desc = copy_desc;
       end else begin
@@ -4183,47 +4404,89 @@ module bfe_tb;
     end
     copy_prev_desc = copy_desc;
 
-    // header ingress
-    if (hdr_valid && hdr_ready === 1'b1 && flood_offered) begin
-      flood_sent++;
-      flood_left--;
-      flood_open++;
-      if (!core_down) begin
-        headers_since_reset++;
-        flood_drops++;
-      end
-      hdr_taken = 1'b1;
-      last_progress = cycle;
-    end else if (hdr_valid && hdr_ready === 1'b1) begin
-      bench.accept_header(hdr_queue[0]);
-      void'(hdr_queue.pop_front());
-      hdr_taken = 1'b1;
-    end
-
     if (cycle - last_progress > 40000 && (outstanding > 0 || hdr_queue.size() > 0)) begin
       bench.stop($sformatf("no progress for 40000 cycles with %0d packets open and %0d queued", outstanding, hdr_queue.size()));
       last_progress = cycle;
     end
   end
 
+  // CORE-SIDE TRANSFERS
+  // Transfers are booked at the rising edge, from the port values that the edge samples. A reset pin
+  // that falls after the falling edge takes hdr_ready and copy_valid low before this edge. From the
+  // first edge after the fall until the internal reset ends, no transfer may happen, and a
+  // descriptor offered as the pin fell stays on copy_desc.
+  always @(posedge core_clk) begin
+    if (cycle >= RESET_SETTLE && core_down) begin
+      if (hdr_ready !== 1'b0 && (!core_rst_n || cycle < core_rise + SYNC_STAGES))
+        bench.fail($sformatf("hdr_ready %b at core edge %0d after core_rst_n fell", hdr_ready, cycle - core_fall + 1));
+      if (copy_valid !== 1'b0)
+        bench.fail($sformatf("copy_valid %b at core edge %0d after core_rst_n fell", copy_valid, cycle - core_fall + 1));
+      if (core_held && copy_desc !== core_held_desc) begin
+        bench.fail($sformatf("copy_desc changed by core edge %0d after core_rst_n fell\n  held %s\n  now  %s",
+                             cycle - core_fall + 1, bench.show(core_held_desc), bench.show(copy_desc)));
+        core_held = 1'b0;
+      end
+    end else begin
+      // copy egress
+      if (copy_valid === 1'b1 && copy_ready) begin
+        if (copy_desc[C_HANDLE + FLOOD_TAG])
+          bench.take_flood(copy_desc);
+        else
+          bench.take_descriptor(copy_desc, desc_first);
+        if (ready_pulses > 0)
+          ready_pulses--;
+      end
+
+      // header ingress
+      if (hdr_valid && hdr_ready === 1'b1 && flood_offered) begin
+        flood_sent++;
+        flood_left--;
+        flood_open++;
+        headers_since_reset++;
+        flood_drops++;
+        hdr_taken = 1'b1;
+        last_progress = cycle;
+      end else if (hdr_valid && hdr_ready === 1'b1) begin
+        bench.accept_header(hdr_queue[0]);
+        void'(hdr_queue.pop_front());
+        hdr_taken = 1'b1;
+      end
+    end
+  end
+
   // FABRIC-SIDE MONITOR
 
+  // The master and the rest of the fabric are reset with the pin, however short its pulse.
+  always @(negedge fabric_rst_n) begin
+    ahb_error_pending = 1'b0;
+    ahb_bus_reset = 1'b1;
+  end
+
+  // The edge's own ahb_hready decides an address phase. From the first edge after the pin falls
+  // until the internal reset ends, ahb_hreadyout must be low, and ahb_hresp too from the second
+  // edge on, since the first may still carry an ERROR that began before the fall. The first three
+  // edges after power-up are left out, as the outputs are unknown until the synchronizer is set.
+  always @(posedge fabric_clk) begin
+    ahb_ready_sampled = ahb_hready === 1'b1;
+    ahb_sampled_cycle = cycle;
+    ahb_sampled_resets = fabric_resets;
+    if (fabric_down && fabric_cycle >= 3 && (!fabric_rst_n || fabric_cycle < fabric_rise + SYNC_STAGES)) begin
+      if (ahb_hreadyout !== 1'b0)
+        bench.fail($sformatf("ahb_hreadyout %b at fabric edge %0d after fabric_rst_n fell", ahb_hreadyout, fabric_cycle - fabric_fall + 1));
+      if (fabric_cycle > fabric_fall && ahb_hresp !== 1'b0)
+        bench.fail($sformatf("ahb_hresp %b at fabric edge %0d after fabric_rst_n fell", ahb_hresp, fabric_cycle - fabric_fall + 1));
+    end
+  end
+
   always @(negedge fabric_clk) begin
-    if (!fabric_rst_n && fabric_cycle >= fabric_fall + 3 && ahb_hreadyout !== 1'b0)
-      bench.fail("ahb_hreadyout high while the fabric domain is in reset");
     if (!fabric_rst_n) begin
       ahb_error_pending = 1'b0;
       ahb_bus_reset = 1'b1;
     end else if (ahb_hreadyout === 1'b1) begin
       ahb_bus_reset = 1'b0;
     end
-    if (fabric_rst_n && fabric_rst_n_next && fabric_down) begin
-      if (ahb_hreadyout === 1'b1) begin
-        fabric_down = 1'b0;
-        if (fabric_cycle < fabric_rise + SYNC_STAGES)
-          bench.fail($sformatf("ahb_hreadyout rose %0d fabric cycles after the reset pin", fabric_cycle - fabric_rise));
-      end
-    end
+    if (fabric_rst_n && fabric_rst_n_next && fabric_down && fabric_cycle >= fabric_rise + SYNC_STAGES && ahb_hreadyout === 1'b1)
+      fabric_down = 1'b0;
     if (!fabric_down) begin
       if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
         bench.fail("ahb_hreadyout or ahb_hresp unknown");
@@ -4250,6 +4513,7 @@ module bfe_tb;
       tbl_data[w] = '0;
     end
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("part=%s", test_part));
     trace = $test$plusargs("trace");
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
@@ -4266,7 +4530,7 @@ module bfe_tb;
         #(limit_ns * 1ns);
         bench.fail($sformatf("watchdog: test %s ran past %0d ns", test_name, limit_ns));
         $display("BENCH FAIL: watchdog");
-        $finish;
+        $fatal(1);
       end
     join_none
     fork
@@ -4278,8 +4542,18 @@ module bfe_tb;
       "version": bench.test_version();
       "order": bench.test_order();
       "tables": bench.test_tables();
-      "core_reset": bench.test_core_reset();
-      "fabric_reset": bench.test_fabric_reset();
+      // The reset runs end with their half of the reset-entry test.
+      "core_reset": begin
+        bench.test_core_reset();
+        test_part = "core";
+        bench.test_reset_entry();
+      end
+      "fabric_reset": begin
+        bench.test_fabric_reset();
+        test_part = "fabric";
+        bench.test_reset_entry();
+      end
+      "reset_entry": bench.test_reset_entry();
       "backpressure": bench.test_backpressure();
       "latency": bench.test_latency();
       "workload": bench.test_workload();

diff --git a/designs/bfe_top.json b/designs/bfe_top.json
index 4fc815d..59d7da7 100644
--- a/designs/bfe_top.json
+++ b/designs/bfe_top.json
@@ -75,6 +75,7 @@
     "plusargs": [
       "+test=parse",
       "+test=version",
+      "+test=order",
       "+test=vectors",
       "+test=tables",
       "+test=core_reset",
diff --git a/model/bfe_model.py b/model/bfe_model.py
index 8bf7b55..ecc8886 100644
--- a/model/bfe_model.py
+++ b/model/bfe_model.py
@@ -29,6 +29,7 @@ DROP_BSL_MISMATCH = 3
 DROP_TTL_EXPIRED = 4
 DROP_NO_LABEL = 5
 DROP_BAD_VERSION = 6
+CAUSE_ORDER = (DROP_NO_BOS, DROP_UNKNOWN_LABEL, DROP_BAD_VERSION, DROP_BSL_MISMATCH, DROP_TTL_EXPIRED)
 
 BSL_BITS = {1: 64, 2: 128, 3: 256}
 TABLES = 8
@@ -295,7 +296,7 @@ class Engine:
             causes.add(DROP_TTL_EXPIRED)
         if header.version != 0:
             causes.add(DROP_BAD_VERSION)
-        reason = min(causes, default=0)
+        reason = next((cause for cause in CAUSE_ORDER if cause in causes), 0)
         if reason:
             self.drops += 1
             return [dict(drop, reason=reason)]
diff --git a/rtl/bfe_frontend_dispatch.sv b/rtl/bfe_frontend_dispatch.sv
index 783ce8c..4b623e2 100644
--- a/rtl/bfe_frontend_dispatch.sv
+++ b/rtl/bfe_frontend_dispatch.sv
@@ -113,12 +113,15 @@ module bfe_frontend_dispatch
   assign in_ready = header_fire;
 
   // DROP REASON
-  // The first cause that applies gives the code.
+  // The first cause that applies in this order gives the code. The BSL belongs to the header
+  // whose layout the version defines, so BAD_VERSION comes ahead of BSL_MISMATCH and TTL_EXPIRED.
+  localparam logic [2:0] CAUSE_ORDER [5] = '{DROP_NO_BOS, DROP_UNKNOWN_LABEL, DROP_BAD_VERSION, DROP_BSL_MISMATCH, DROP_TTL_EXPIRED};
+
   always_comb begin
     reason = DROP_NONE;
-    for (int c = 6; c >= 1; c--) begin
-      if (in_causes[c-1]) begin
-        reason = 3'(c);
+    for (int i = 4; i >= 0; i--) begin
+      if (in_causes[CAUSE_ORDER[i] - 1]) begin
+        reason = CAUSE_ORDER[i];
       end
     end
   end
diff --git a/tb/bfe_tb.sv b/tb/bfe_tb.sv
index 9429359..87375f6 100644
--- a/tb/bfe_tb.sv
+++ b/tb/bfe_tb.sv
@@ -500,6 +500,11 @@ module bfe_tb;
         push_expect(COPY_DROP, 1'b1, DROP_UNKNOWN_LABEL, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
         return -1;
       end
+      // The version is checked before the BSL field and the TTL, as in the table of front-end drops.
+      if (word1[27:24] != 4'd0) begin
+        push_expect(COPY_DROP, 1'b1, REASON_BAD_VERSION, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
+        return -1;
+      end
       if (word1[23:20] != {2'b00, lb_cfg[version][block][5:4]}) begin
         push_expect(COPY_DROP, 1'b1, DROP_BSL_MISMATCH, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
         return -1;
@@ -508,10 +513,6 @@ module bfe_tb;
         push_expect(COPY_DROP, 1'b1, DROP_TTL_EXPIRED, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
         return -1;
       end
-      if (word1[27:24] != 4'd0) begin
-        push_expect(COPY_DROP, 1'b1, REASON_BAD_VERSION, entry[7:0], 2'd0, 5'd0, 3'd0, word1[19:0], handle, '0);
-        return -1;
-      end
 
       table_id = int'(lb_cfg[version][block][18:16]) + label - int'(lb_base[version][block][19:0]);
       remaining = following[255:0] >> (256 - bsl_width(lb_cfg[version][block][5:4]));
@@ -736,6 +737,12 @@ module bfe_tb;
       if (matched < 0) begin
         fail($sformatf("descriptor %0d of packet %0d (accepted at cycle %0d) differs\n  expected %s\n  seen     %s",
                        pkt_pos[index], index, pkt_accept[index], expected, show(desc)));
+        // A header that every prediction drops still counts in DROPS, so a wrong reason fails once and
+        // not again at every later read of the counter.
+        pkt_drop[index] = pkt_cands[index] > 0;
+        for (int c = 0; c < pkt_cands[index]; c++)
+          if (pkt_table[index][c] >= 0)
+            pkt_drop[index] = 1'b0;
         close_packet(index, DONE);
         return;
       end
@@ -1945,7 +1952,7 @@ module bfe_tb;
       expect_used = start;
     endfunction
 
-    // The four front-end drop reasons that come before the version check.
+    // The four front-end drop reasons other than BAD_VERSION, each with version 0.
     function void flood_templates(input int unknown_label, input int label, input int bsl_code);
       int bsl_bits;
       bsl_bits = bsl_width(2'(bsl_code));
@@ -2271,44 +2278,54 @@ module bfe_tb;
     endtask
 
     // CR-6
-    // Every BSL field other than the block's, valid codes, 0 and the invalid codes 4 to 15.
+    // Every BSL field other than the block's, valid codes, 0 and the invalid codes 4 to 15. With a nonzero
+    // version the header gives BAD_VERSION, which ranks before BSL_MISMATCH. The same fields with version 0
+    // give BSL_MISMATCH, so a compare that drops the upper bits of the field still shows.
     task version_mismatch();
       int example [$];
+      int plain [$];
       case_start();
       for (int field = 0; field < 16; field++)
-        if (field != 3)
-          example.push_back(send_case(example_window(EXAMPLE_LABEL, 64, 9, field), DROP_BSL_MISMATCH));
+        if (field != 3) begin
+          example.push_back(send_case(example_window(EXAMPLE_LABEL, 64, 9, field), REASON_BAD_VERSION));
+          plain.push_back(send_case(example_window(EXAMPLE_LABEL, 64, 0, field), DROP_BSL_MISMATCH));
+        end
       for (int b = 0; b < 3; b++)
         for (int field = 0; field < 16; field++)
-          if (field != b + 1)
+          if (field != b + 1) begin
             void'(send_case(version_window(VERSION_LABEL + 100 * b, rand_range(2, 255), field, b, field % STACK_ENTRIES,
-                                           rand_range(1, 15), rand_range(0, 15)), DROP_BSL_MISMATCH));
+                                           rand_range(1, 15), rand_range(0, 15)), REASON_BAD_VERSION));
+            void'(send_case(version_window(VERSION_LABEL + 100 * b, rand_range(2, 255), field, b, (field + 3) % STACK_ENTRIES,
+                                           0, rand_range(0, 15)), DROP_BSL_MISMATCH));
+          end
       wait_drain();
       foreach (example[i])
-        expect_drop_word(example[i], 72'h12_3450_0100_0000_001F);
+        expect_drop_word(example[i], 72'h12_3450_0100_0000_0037);
+      foreach (plain[i])
+        expect_drop_word(plain[i], 72'h12_3450_0100_0000_001F);
       check_planned();
       case_done("CR-6");
     endtask
 
     // CR-7
-    // TTL 1 and 0 with every nonzero version. In the worked example TTL 1 gives the same word with
-    // version 1 and version 0, and TTL 2 gives BAD_VERSION.
+    // TTL 1 and 0 with every nonzero version give BAD_VERSION, which ranks before TTL_EXPIRED. In the
+    // worked example TTL 1 gives the same word as TTL 2 but for the TTL, and TTL_EXPIRED with version 0.
     task version_ttl();
       int example [4];
       case_start();
-      example[0] = send_case(example_window(EXAMPLE_LABEL, 1, 1, 3), DROP_TTL_EXPIRED);
+      example[0] = send_case(example_window(EXAMPLE_LABEL, 1, 1, 3), REASON_BAD_VERSION);
       example[1] = send_case(example_window(EXAMPLE_LABEL, 1, 0, 3), DROP_TTL_EXPIRED);
-      example[2] = send_case(example_window(EXAMPLE_LABEL, 0, 1, 3), DROP_TTL_EXPIRED);
+      example[2] = send_case(example_window(EXAMPLE_LABEL, 0, 1, 3), REASON_BAD_VERSION);
       example[3] = send_case(example_window(EXAMPLE_LABEL, 2, 1, 3), REASON_BAD_VERSION);
       for (int b = 0; b < 3; b++)
         for (int ttl = 0; ttl < 2; ttl++)
           for (int version = 1; version < 16; version++)
             void'(send_case(version_window(VERSION_LABEL + 100 * b, ttl, b + 1, b, (version + ttl) % STACK_ENTRIES, version,
-                                           rand_range(0, 15)), DROP_TTL_EXPIRED));
+                                           rand_range(0, 15)), REASON_BAD_VERSION));
       wait_drain();
-      expect_drop_word(example[0], 72'h12_3450_0004_0000_0027);
+      expect_drop_word(example[0], 72'h12_3450_0004_0000_0037);
       expect_drop_word(example[1], 72'h12_3450_0004_0000_0027);
-      expect_drop_word(example[2], 72'h12_3450_0000_0000_0027);
+      expect_drop_word(example[2], 72'h12_3450_0000_0000_0037);
       expect_drop_word(example[3], 72'h12_3450_0008_0000_0037);
       check_planned();
       case_done("CR-7");
@@ -2316,7 +2333,8 @@ module bfe_tb;
 
     // CR-8
     // Every subset of UNKNOWN_LABEL, BSL_MISMATCH and TTL_EXPIRED with every version. The mismatching
-    // BSL field runs through all fifteen other codes.
+    // BSL field runs through all fifteen other codes. A nonzero version gives BAD_VERSION unless the
+    // label is unknown.
     task version_priority();
       int label;
       int bsl_field;
@@ -2331,12 +2349,14 @@ module bfe_tb;
             ttl = causes[2] ? version % 2 : rand_range(2, 255);
             if (causes[0])
               reason = DROP_UNKNOWN_LABEL;
+            else if (version != 0)
+              reason = REASON_BAD_VERSION;
             else if (causes[1])
               reason = DROP_BSL_MISMATCH;
             else if (causes[2])
               reason = DROP_TTL_EXPIRED;
             else
-              reason = version != 0 ? REASON_BAD_VERSION : 0;
+              reason = 0;
             void'(send_case(version_window(label, ttl, bsl_field, b, (causes + version) % STACK_ENTRIES, version,
                                            rand_range(0, 15)), reason));
           end
@@ -2712,6 +2732,472 @@ module bfe_tb;
       version_reset();
     endtask
 
+    // DROP REASON ORDER
+    // The blocks of the version parts, with block 6 on ORDER_LABEL for the commits of CR-30 and block 7 on
+    // label 0 for CR-27. A header names a block b (0 to 2) and takes its causes from the label, the BSL
+    // field, the TTL and the version. Each part ends with a CASE line that names its row in Design review.
+
+    localparam int ORDER_LABEL = 3000;
+
+    // One of the fifteen BSL fields other than block b's code, by k.
+    function int other_field(input int b, input int k);
+      return (b + 2 + k % 15) % 16;
+    endfunction
+
+    // A label next to block b's, below it or above it.
+    function int unknown_label(input int b, input int side);
+      return VERSION_LABEL + 100 * b + (side == 0 ? -1 : 1);
+    endfunction
+
+    function logic [511:0] order_window(input int label, input int ttl, input int bsl_field, input int b, input int depth,
+                                        input int version);
+      return version_window(label, ttl, bsl_field, b, depth, version, rand_range(0, 15));
+    endfunction
+
+    // No entry has its S bit, and every entry holds the label of a valid block, an expired TTL and, in
+    // the entry below it, the bits of a nonzero version and of a BSL field.
+    function logic [511:0] no_bos_crowded_window();
+      logic [511:0] window;
+      window = no_bos_window();
+      for (int i = 0; i < STACK_ENTRIES; i++) begin
+        window[511 - 32*i -: 20] = 20'(chance(50) ? HIGH_LABEL : TOP_LABEL);
+        window[488 - 32*i] = 1'b0;
+        window[487 - 32*i -: 8] = 8'(rand_range(0, 1));
+      end
+      return window;
+    endfunction
+
+    // No S bit in entries 0 to 5, and a BIER label with a bad version in entry 6 or 7.
+    function logic [511:0] deep_label_window(input int entry, input int version);
+      logic [511:0] window;
+      window = no_bos_version_window();
+      window[511 - 32*entry -: 32] = {20'(VERSION_LABEL), 3'd0, 1'b1, 8'd64};
+      window[479 - 32*entry -: 32] = {4'h5, 4'(version), 4'd1, 20'(rand32())};
+      return window;
+    endfunction
+
+    task order_setup();
+      version_setup();
+      set_block(7, 0, 1, 3, 0);
+    endtask
+
+    // CR-23
+    // BAD_VERSION with BSL_MISMATCH at every depth on each BSL. On each block the fifteen other BSL
+    // fields, 0 and 4 to 15 among them, and the fifteen versions come in turn. The worked example with
+    // BSL field 2 is checked by hand.
+    task order_version_mismatch();
+      int example;
+      case_start();
+      example = send_case(example_window(EXAMPLE_LABEL, 64, 1, 2), REASON_BAD_VERSION);
+      wait_drain();
+      for (int b = 0; b < 3; b++)
+        for (int depth = 0; depth < STACK_ENTRIES; depth++)
+          for (int k = 0; k < 4; k++)
+            void'(send_case(order_window(VERSION_LABEL + 100 * b, rand_range(2, 255), other_field(b, 4 * depth + k), b, depth,
+                                         1 + (4 * depth + k + 5 * b) % 15), REASON_BAD_VERSION));
+      wait_drain();
+      expect_drop_word(example, 72'h12_3450_0100_0000_0037);
+      check_planned();
+      case_done("CR-23");
+    endtask
+
+    // CR-24
+    // BAD_VERSION with TTL 0 and 1 at every depth on each BSL, the fifteen versions in turn on each block.
+    // The drop keeps the TTL. In the worked example TTL 1 and 0 give BAD_VERSION, and TTL_EXPIRED with
+    // version 0.
+    task order_version_ttl();
+      int example [5];
+      case_start();
+      example[0] = send_case(example_window(EXAMPLE_LABEL, 1, 1, 3), REASON_BAD_VERSION);
+      example[1] = send_case(example_window(EXAMPLE_LABEL, 0, 15, 3), REASON_BAD_VERSION);
+      example[2] = send_case(example_window(EXAMPLE_LABEL, 1, 0, 3), DROP_TTL_EXPIRED);
+      example[3] = send_case(example_window(EXAMPLE_LABEL, 0, 0, 3), DROP_TTL_EXPIRED);
+      example[4] = send_case(example_window(EXAMPLE_LABEL + 1, 2, 8, 3), REASON_BAD_VERSION);
+      wait_drain();
+      for (int b = 0; b < 3; b++)
+        for (int depth = 0; depth < STACK_ENTRIES; depth++)
+          for (int ttl = 0; ttl < 2; ttl++)
+            for (int j = 0; j < 2; j++)
+              void'(send_case(order_window(VERSION_LABEL + 100 * b, ttl, b + 1, b, depth,
+                                           1 + (4 * depth + 2 * ttl + j + 5 * b) % 15), REASON_BAD_VERSION));
+      wait_drain();
+      expect_drop_word(example[0], 72'h12_3450_0004_0000_0037);
+      expect_drop_word(example[1], 72'h12_3450_0000_0000_0037);
+      expect_drop_word(example[2], 72'h12_3450_0004_0000_0027);
+      expect_drop_word(example[3], 72'h12_3450_0000_0000_0027);
+      expect_drop_word(example[4], 72'h12_3450_0008_0000_0037);
+      check_planned();
+      case_done("CR-24");
+    endtask
+
+    // CR-25
+    // BAD_VERSION with BSL_MISMATCH and TTL_EXPIRED together, at every depth on each BSL with TTL 0 and 1.
+    task order_version_both();
+      int example [2];
+      case_start();
+      example[0] = send_case(example_window(EXAMPLE_LABEL, 1, 1, 2), REASON_BAD_VERSION);
+      example[1] = send_case(example_window(EXAMPLE_LABEL, 0, 15, 0), REASON_BAD_VERSION);
+      wait_drain();
+      for (int b = 0; b < 3; b++)
+        for (int depth = 0; depth < STACK_ENTRIES; depth++)
+          for (int ttl = 0; ttl < 2; ttl++)
+            void'(send_case(order_window(VERSION_LABEL + 100 * b, ttl, other_field(b, 2 * depth + ttl + 3 * b), b, depth,
+                                         1 + (2 * depth + ttl + 7 * b) % 15), REASON_BAD_VERSION));
+      wait_drain();
+      expect_drop_word(example[0], 72'h12_3450_0004_0000_0037);
+      expect_drop_word(example[1], 72'h12_3450_0000_0000_0037);
+      check_planned();
+      case_done("CR-25");
+    endtask
+
+    // CR-26
+    // An unknown label with a nonzero version, alone, with BSL_MISMATCH, with TTL_EXPIRED and with both,
+    // at every depth next to each block. UNKNOWN_LABEL still ranks first.
+    task order_unknown();
+      int example;
+      int ttl;
+      int field;
+      case_start();
+      example = send_case(example_window(EXAMPLE_LABEL + 2, 1, 1, 2), DROP_UNKNOWN_LABEL);
+      wait_drain();
+      for (int b = 0; b < 3; b++)
+        for (int depth = 0; depth < STACK_ENTRIES; depth++)
+          for (int causes = 0; causes < 4; causes++)
+            for (int side = 0; side < 2; side++) begin
+              field = causes[0] ? other_field(b, depth + 5 * side) : b + 1;
+              ttl = causes[1] ? side : rand_range(2, 255);
+              void'(send_case(order_window(unknown_label(b, side), ttl, field, b, depth, rand_range(1, 15)),
+                              DROP_UNKNOWN_LABEL));
+            end
+      void'(send_case(order_window(HIGH_LABEL + 1, 1, 0, 2, 5, 15), DROP_UNKNOWN_LABEL));
+      void'(send_case(order_window(TOP_LABEL - 1, 0, 7, 0, 4, 1), DROP_UNKNOWN_LABEL));
+      wait_drain();
+      expect_drop_word(example, 72'h12_3450_0004_0000_0017);
+      check_planned();
+      case_done("CR-26");
+    endtask
+
+    // CR-27
+    // Headers without an S bit in entries 0 to 5: version bits behind every entry, entries that hold valid
+    // labels with an expired TTL, a BIER label with a bad version in entry 6 or 7, and all-zero and
+    // all-one windows. Without an S bit the front end sees label 0, which block 7 holds. The drops
+    // wait on copy_desc while INFLIGHT_0 is read.
+    task order_no_bos();
+      logic [511:0] windows [$];
+      logic [511:0] window;
+      logic [31:0] data;
+      int index [$];
+      case_start();
+      for (int i = 0; i < 4; i++) begin
+        windows.push_back(no_bos_version_window());
+        windows.push_back(no_bos_crowded_window());
+      end
+      windows.push_back(deep_label_window(6, 1));
+      windows.push_back(deep_label_window(6, 15));
+      windows.push_back(deep_label_window(7, 8));
+      windows.push_back('0);
+      window = '1;
+      for (int i = 0; i < STACK_ENTRIES; i++)
+        window[488 - 32*i] = 1'b0;
+      windows.push_back(window);
+      foreach (windows[i]) begin
+        index.push_back(send_case(windows[i], DROP_NO_BOS));
+        wait_drain();
+      end
+      ready_hold_low = 1'b1;
+      foreach (windows[i])
+        index.push_back(send_case(windows[i], DROP_NO_BOS));
+      wait_cycles(60);
+      reg_read(A_INFLIGHT, data);
+      if (data != 0)
+        fail($sformatf("INFLIGHT_0 reads %0d with only NO_BOS drops in flight", data));
+      ready_hold_low = 1'b0;
+      wait_drain();
+      foreach (index[i])
+        expect_drop_word(index[i], 72'h0F);
+      check_planned();
+      case_done("CR-27");
+    endtask
+
+    // CR-28
+    // The edges of the version field and the order of the causes it does not outrank. A BSL field with
+    // bit 23 set or a nibble with bit 28 set beside version 0, versions 1 and 8 alone, BSL field 0, fields
+    // that match the block's code on their two low bits, and BSL_MISMATCH before TTL_EXPIRED.
+    task order_edges();
+      int label;
+      int code;
+      case_start();
+      for (int b = 0; b < 3; b++)
+        for (int depth = 0; depth < STACK_ENTRIES; depth++) begin
+          label = VERSION_LABEL + 100 * b;
+          code = b + 1;
+          void'(send_case(version_window(label, rand_range(2, 255), code + 8, b, depth, 0, 4'h4), DROP_BSL_MISMATCH));
+          void'(send_case(version_window(label, rand_range(2, 255), code, b, depth, 0, 4'h1), 0));
+          void'(send_case(version_window(label, rand_range(2, 255), code, b, depth, 1, 4'h0), REASON_BAD_VERSION));
+          void'(send_case(version_window(label, rand_range(2, 255), code, b, depth, 8, 4'h0), REASON_BAD_VERSION));
+          void'(send_case(order_window(label, rand_range(2, 255), 0, b, depth, 0), DROP_BSL_MISMATCH));
+          void'(send_case(order_window(label, rand_range(2, 255), 0, b, depth, rand_range(1, 15)), REASON_BAD_VERSION));
+          void'(send_case(order_window(label, rand_range(2, 255), code + 4 * rand_range(1, 3), b, depth, 0), DROP_BSL_MISMATCH));
+          void'(send_case(order_window(label, depth % 2, other_field(b, depth), b, depth, 0), DROP_BSL_MISMATCH));
+          void'(send_case(order_window(label, depth % 2, code, b, depth, 0), DROP_TTL_EXPIRED));
+          void'(send_case(order_window(label, 2, code, b, depth, 0), 0));
+        end
+      wait_drain();
+      check_planned();
+      case_done("CR-28");
+    endtask
+
+    // Five headers of block b: BSL_MISMATCH, good, TTL_EXPIRED, good and both causes, all but the good
+    // ones with a nonzero version.
+    function void order_group(input int b, input int depth);
+      int label;
+      label = VERSION_LABEL + 100 * b;
+      void'(send_planned(order_window(label, rand_range(2, 255), other_field(b, depth), b, depth, rand_range(1, 15)),
+                         REASON_BAD_VERSION));
+      void'(send_planned(order_window(label, rand_range(2, 255), b + 1, b, (depth + 1) % STACK_ENTRIES, 0), 0));
+      void'(send_planned(order_window(label, rand_range(0, 1), b + 1, b, (depth + 2) % STACK_ENTRIES, rand_range(1, 15)),
+                         REASON_BAD_VERSION));
+      void'(send_planned(order_window(label, rand_range(2, 255), b + 1, b, (depth + 3) % STACK_ENTRIES, 0), 0));
+      void'(send_planned(order_window(label, rand_range(0, 1), other_field(b, depth + 7), b, (depth + 4) % STACK_ENTRIES,
+                                      rand_range(1, 15)), REASON_BAD_VERSION));
+    endfunction
+
+    // CR-29
+    // Groups of five in consecutive cycles from idle. Then groups while copy_ready is held low, so that
+    // the front end stalls with them in its stages, and the headers of CR-23 to CR-28 in random order at
+    // three copy rates.
+    task order_back_to_back();
+      int first;
+      int low_cycles;
+      int pick;
+      int rates [3];
+      int counts [3];
+      logic [31:0] data;
+      case_start();
+      for (int t = 0; t < 6; t++) begin
+        first = packets;
+        order_group(t % 3, t % STACK_ENTRIES);
+        wait_drain();
+        for (int i = 1; i < 5; i++)
+          if (pkt_accept[first + i] != pkt_accept[first] + i)
+            fail($sformatf("bench: header %0d was accepted at cycle %0d, not %0d cycles after header %0d",
+                           first + i, pkt_accept[first + i], i, first));
+      end
+
+      ready_hold_low = 1'b1;
+      for (int t = 0; t < 16; t++)
+        order_group(t % 3, (t + 1) % STACK_ENTRIES);
+      low_cycles = 0;
+      repeat (300) begin
+        @(negedge core_clk);
+        if (hdr_ready === 1'b0)
+          low_cycles++;
+      end
+      if (low_cycles < 150)
+        fail($sformatf("bench: hdr_ready was low for only %0d of 300 cycles, so the front end was not stalled", low_cycles));
+      for (int b = 0; b < 3; b++)
+        reg_read(A_INFLIGHT + 12'(4 * b), data);
+      ready_hold_low = 1'b0;
+      ready_pct = 30;
+      wait_cycles(400);
+      ready_pct = 100;
+      wait_drain();
+
+      rates = '{100, 30, 5};
+      counts = '{120, 120, 60};
+      for (int r = 0; r < 3; r++) begin
+        ready_pct = rates[r];
+        for (int i = 0; i < counts[r]; i++) begin
+          pick = rand_range(0, matrix_window.size() - 1);
+          void'(send_planned(matrix_window[pick], matrix_reason[pick]));
+        end
+        wait_drain();
+      end
+      ready_pct = 100;
+      check_planned();
+      wait_cycles(64);
+      check_quiet_registers();
+      case_done("CR-29");
+    endtask
+
+    // CR-30
+    // Table commands of all three targets while the headers of CR-23 to CR-28 stream in, so that table
+    // words take dispatch slots between them. Mask and neighbor rows are written again with their own
+    // contents, and label rows get new valid labels. Then commits change the BSL code of block 6 while
+    // headers of its label stream in. A bad header gives BAD_VERSION under every code, whatever its BSL
+    // field, and a good one gives a packet or BSL_MISMATCH.
+    task order_tables_and_commits();
+      int first;
+      int pick;
+      int met;
+      int raced;
+      int depth;
+      int b;
+      int row;
+      bit bad;
+      expect_t entry;
+      case_start();
+      hdr_pct = 8;
+      met = 0;
+      for (int k = 0; k < 16; k++) begin
+        for (int i = 0; i < 16; i++) begin
+          pick = rand_range(0, matrix_window.size() - 1);
+          void'(send_planned(matrix_window[pick], matrix_reason[pick]));
+        end
+        b = k % 3;
+        row = b * 32 + 4 * b + rand_range(0, 3);
+        case (k % 4)
+          1: write_row(TARGET_MASK, row, mask_rows[row]);
+          3: begin
+            row = b * 32 + rand_range(0, bsl_width(2'(b + 1)) / 8 - 1);
+            write_row(TARGET_NEIGHBOR, row, 256'(nbr_rows[row]));
+          end
+          default: write_row(TARGET_LABEL, row, label_value(1'b1));
+        endcase
+        if (hdr_queue.size() > 0)
+          met++;
+      end
+      hdr_pct = 100;
+      wait_drain();
+      check_planned();
+      $display("NOTE %0d of 16 table commands ended with headers still waiting", met);
+      if (met < 8)
+        fail($sformatf("bench: only %0d of 16 table commands met a stream of headers", met));
+
+      set_block(6, ORDER_LABEL, 1, 1, 0);
+      first = packets;
+      hdr_pct = 20;
+      for (int i = 0; i < 240; i++) begin
+        depth = i % STACK_ENTRIES;
+        case (i % 4)
+          0: void'(send(order_window(ORDER_LABEL, rand_range(2, 255), 1, 0, depth, rand_range(1, 15))));
+          1: void'(send(order_window(ORDER_LABEL, rand_range(2, 255), 3, 0, depth, rand_range(1, 15))));
+          2: void'(send(order_window(ORDER_LABEL, rand_range(0, 1), rand_range(1, 3), 0, depth, rand_range(1, 15))));
+          default: void'(send(order_window(ORDER_LABEL, rand_range(2, 255), 1, 0, depth, 0)));
+        endcase
+      end
+      wait_cycles(40);
+      for (int k = 0; k < 8; k++) begin
+        set_block(6, ORDER_LABEL, 1, 1 + (k + 1) % 3, 0);
+        wait_cycles(rand_range(5, 40));
+      end
+      hdr_pct = 100;
+      wait_drain();
+      raced = 0;
+      for (int index = first; index < packets; index++) begin
+        depth = 0;
+        for (int i = STACK_ENTRIES - 1; i >= 0; i--)
+          if (pkt_window[index][488 - 32*i])
+            depth = i;
+        bad = pkt_window[index][475 - 32*depth -: 4] != 4'd0;
+        if (pkt_cands[index] > 1)
+          raced++;
+        for (int c = 0; c < pkt_cands[index]; c++) begin
+          entry = expect_mem[pkt_start[index][c]];
+          if (bad ? entry.kind != COPY_DROP || entry.reason != REASON_BAD_VERSION
+                  : entry.kind == COPY_DROP && entry.reason != DROP_BSL_MISMATCH)
+            fail($sformatf("bench: header %0d of the commits predicted as kind %0d reason %0d", index, entry.kind, entry.reason));
+        end
+      end
+      $display("NOTE %0d of %0d headers were taken while a commit of block 6 was on its way", raced, packets - first);
+      if (raced == 0)
+        fail("bench: no header met a commit of block 6");
+      wait_cycles(64);
+      check_quiet_registers();
+      case_done("CR-30");
+    endtask
+
+    // CR-31
+    // Drops at one a cycle past a carry of both counters while HEADERS and DROPS are read: BAD_VERSION
+    // with TTL_EXPIRED and with both other causes, an unknown label with all three, and NO_BOS.
+    task order_flood();
+      case_start();
+      flood_template(0, order_window(VERSION_LABEL + 100, 1, 2, 1, 4, 12), REASON_BAD_VERSION);
+      flood_template(1, order_window(VERSION_LABEL + 200, 0, 9, 2, 5, 1), REASON_BAD_VERSION);
+      flood_template(2, order_window(unknown_label(1, 1), 0, 15, 1, 0, 15), DROP_UNKNOWN_LABEL);
+      flood_template(3, no_bos_crowded_window(), DROP_NO_BOS);
+      drop_flood(300, 2);
+      wait_cycles(64);
+      check_quiet_registers();
+      case_done("CR-31");
+    endtask
+
+    // CR-32
+    // A core reset while a header with a bad version and a bad BSL field or TTL is in the front end, and
+    // later while its drop is in a slice or in u_copy. A header with every cause but NO_BOS goes in the
+    // first cycle after the reset, when no block is valid, and gives UNKNOWN_LABEL. Block 0 is then
+    // committed again and the order is checked once more.
+    task order_reset();
+      int index;
+      int first;
+      int depth;
+      int delays [10];
+      delays = '{0, 1, 2, 3, 4, 5, 6, 7, 10, 14};
+      case_start();
+      for (int i = 0; i < 18; i++) begin
+        depth = i % STACK_ENTRIES;
+        if (i < 8) begin
+          fork
+            core_reset_pulse(20);
+            begin
+              wait_cycles(i);
+              void'(send(order_window(VERSION_LABEL, i % 2, other_field(0, i), 0, depth, rand_range(1, 15))));
+            end
+          join
+          wait_core_ready();
+        end else begin
+          index = send_planned(order_window(VERSION_LABEL, i % 2 == 0 ? rand_range(2, 255) : rand_range(0, 1),
+                                            i % 2 == 0 ? other_field(0, i) : 1, 0, depth, rand_range(1, 15)),
+                               REASON_BAD_VERSION);
+          while (pkt_state[index] == QUEUED)
+            @(negedge core_clk);
+          wait_cycles(delays[i - 8]);
+          hdr_pause = 1'b1;
+          first = send_planned(order_window(VERSION_LABEL, rand_range(0, 1), other_field(0, i), 0, depth, rand_range(1, 15)),
+                               DROP_UNKNOWN_LABEL);
+          fork
+            core_reset_pulse(20);
+            begin
+              wait (core_rst_n == 1'b0);
+              wait_cycles(RESET_SETTLE);
+              hdr_pause = 1'b0;
+            end
+          join
+          first_cycle_after_core_reset(first, 32'(ORDER_LABEL + i));
+        end
+        wait_status_clear();
+        set_block(0, VERSION_LABEL, 1, 1, 0);
+        void'(send_planned(order_window(VERSION_LABEL, rand_range(2, 255), other_field(0, i), 0, depth, rand_range(1, 15)),
+                           REASON_BAD_VERSION));
+        void'(send_planned(order_window(VERSION_LABEL, rand_range(0, 1), 1, 0, depth, rand_range(1, 15)), REASON_BAD_VERSION));
+        // The tables are not loaded again, so the good header carries an empty bitstring.
+        void'(send_planned(with_version(make_window(VERSION_LABEL, rand_range(2, 255), 1, '0, 64, depth), depth, 0,
+                                        rand_range(0, 15)), 0));
+        void'(send_planned(order_window(VERSION_LABEL, rand_range(0, 1), other_field(0, i + 3), 0, depth, 0), DROP_BSL_MISMATCH));
+        void'(send_planned(order_window(unknown_label(0, i % 2), rand_range(0, 1), other_field(0, i), 0, depth, rand_range(1, 15)),
+                           DROP_UNKNOWN_LABEL));
+        wait_drain();
+        wait_cycles(64);
+        check_quiet_registers();
+      end
+      check_planned();
+      case_done("CR-32");
+    endtask
+
+    task test_order();
+      order_setup();
+      order_version_mismatch();
+      order_version_ttl();
+      order_version_both();
+      order_unknown();
+      order_no_bos();
+      order_edges();
+      order_back_to_back();
+      order_tables_and_commits();
+      order_flood();
+      order_reset();
+    endtask
+
     // TABLE AND LABEL-BLOCK UPDATES DURING TRAFFIC
 
     task test_tables();
@@ -3790,6 +4276,7 @@ module bfe_tb;
     case (test_name)
       "parse": bench.test_parse();
       "version": bench.test_version();
+      "order": bench.test_order();
       "tables": bench.test_tables();
       "core_reset": bench.test_core_reset();
       "fabric_reset": bench.test_fabric_reset();
diff --git a/tests/cases/model_expected.hex b/tests/cases/model_expected.hex
index e10be6b..8a195b6 100644
--- a/tests/cases/model_expected.hex
+++ b/tests/cases/model_expected.hex
@@ -1037,29 +1037,29 @@
 0000000000000000000000000000000000000000000000000000000040000000eca0022019a2ca46640000002f
 0000000000000000000000000000000000000000000000000000000000000000bc6002210fc9a0032c00000037
 0000000000000000000000000000000000000000000000000000000000000000f0400222b46740010c00000017
-000000000000000000000000000000000000000000000000000000000000000067f00223f41f80023c0000001f
+000000000000000000000000000000000000000000000000000000000000000067f00223f41f80023c00000037
 0000000000000000000000000000000000000000000000000000000000000000524002243c3bb0015c00000017
-000000000000000000000000000000000000000000000000000000000000000026300225294d30000400000027
+000000000000000000000000000000000000000000000000000000000000000026300225294d30000400000037
 000000000000000000000000000000000000000000000000000000000000000076a002269c9490000000000017
-000000000000000000000000000000000000000000000000000000000000000066a00227e8528000040000001f
+000000000000000000000000000000000000000000000000000000000000000066a00227e85280000400000037
 00000000000000000000000000000000000000000000000000000000000000008520022808cf60000000000017
 00000000000000000000000000000000000000000000000000000000000000005cf0022900000000000000000f
 0000000000000000000000000000000000000000000000000000000000000000a0a0022a1541b001b000000037
 00000000000000000000000000000000000000000000000000000000000000000690022b5e079001e000000017
-00000000000000000000000000000000000000000000000000000000000000000600022cc59e40017c0000001f
+00000000000000000000000000000000000000000000000000000000000000000600022cc59e40017c00000037
 00000000000000000000000000000000000000000000000000000000000000009670022d9c1e40018400000017
-0000000000000000000000000000000000000000000000000000000000000000e820022edb9d80000000000027
+0000000000000000000000000000000000000000000000000000000000000000e820022edb9d80000000000037
 00000000000000000000000000000000000000000000000000000000000000001b30022f6df5e0000400000017
-0000000000000000000000000000000000000000000000000000000000000000e2f002305aefd000000000001f
+0000000000000000000000000000000000000000000000000000000000000000e2f002305aefd0000000000037
 000000000000000000000000000000000000000000000000000000000000000080900231ec48b0000400000017
 00000000000000000000000000000000000000000000000000000000000000007c20023200000000000000000f
 00000000000000000000000000000000000000000000000000000000000000007d00023313c63003e800000037
 000000000000000000000000000000000000000000000000000000000000000093c0023440e8d0002800000017
-00000000000000000000000000000000000000000000000000000000000000004cf0023572111003b00000001f
+00000000000000000000000000000000000000000000000000000000000000004cf0023572111003b000000037
 0000000000000000000000000000000000000000000000000000000000000000c410023650fa20007400000017
-0000000000000000000000000000000000000000000000000000000000000000a0e002377bb010000000000027
+0000000000000000000000000000000000000000000000000000000000000000a0e002377bb010000000000037
 00000000000000000000000000000000000000000000000000000000000000005ca00238462110000000000017
-00000000000000000000000000000000000000000000000000000000000000005e400239798d9000040000001f
+00000000000000000000000000000000000000000000000000000000000000005e400239798d90000400000037
 00000000000000000000000000000000000000000000000000000000000000006f40023a3cd930000000000017
 00000000000000000000000000000000000000000000000000000000000000001770023b00000000000000000f
 00000000000000000000000000000000000000000000000000000000000000003f40023c1cd4b0035000000017

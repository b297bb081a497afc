diff --git a/rtl/bfe_copy.sv b/rtl/bfe_copy.sv
index 41e1107..9aa025e 100644
--- a/rtl/bfe_copy.sv
+++ b/rtl/bfe_copy.sv
@@ -40,6 +40,7 @@ module bfe_copy
   logic [31:0] write_data;
   logic write_clock;
   logic ram_enable;
+  logic ram_clock_enable;
   logic [7:0] ram_address;
   logic [31:0] label_entry;
   logic stage_valid;
@@ -131,8 +132,14 @@ module bfe_copy
   assign ram_enable = write_valid | |(grant & head_copy);
   assign ram_address = write_valid ? write_row : {selected[L_TABLE +: 3], selected[L_NEIGHBOR +: 5]};
 
+  // The macro's clock runs while a copy waits at a lane head and in a write cycle. The grant is
+  // left out of the gate's enable, which must settle before the clock edge.
+  assign ram_clock_enable = write_valid | |(pending & head_copy);
+
   bfe_label_ram u_label_ram (
     .clk        (core_clk),
+    .scan_en    (scan_en),
+    .clock_enable (ram_clock_enable),
     .enable     (ram_enable),
     .write      (write_valid),
     .address    (ram_address),
diff --git a/rtl/bfe_label_ram.sv b/rtl/bfe_label_ram.sv
index d2d9528..d3fb0f0 100644
--- a/rtl/bfe_label_ram.sv
+++ b/rtl/bfe_label_ram.sv
@@ -1,6 +1,10 @@
 // Label table RAM of the copy builder.
+// The macro's clock runs only in the cycles that clock_enable names, since the macro's view
+// charges each clock edge whether ce_in is high or not. The gate stands beside the macro.
 module bfe_label_ram (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        clock_enable,   // every read and write cycle, from registers
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,     // {table, neighbor}
@@ -8,8 +12,17 @@ module bfe_label_ram (
   output logic [31:0] read_data
 );
 
+  logic ram_clk;
+
+  bfe_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +30,9 @@ module bfe_label_ram (
     .rd_out  (read_data)
   );
 
+  // CHECKS
+  // The macro never sees ce_in in a cycle whose clock edge the gate holds back.
+  ce_in_clock_open: assert property (@(posedge clk)
+    !(enable === 1'b1 && clock_enable !== 1'b1 && scan_en !== 1'b1));
+
 endmodule
diff --git a/rtl/bfe_mask_ram.sv b/rtl/bfe_mask_ram.sv
index 5b8811c..eb07f04 100644
--- a/rtl/bfe_mask_ram.sv
+++ b/rtl/bfe_mask_ram.sv
@@ -1,6 +1,10 @@
 // One half of the forwarding-mask table on a 256x128 macro.
+// The macro's clock runs only in the cycles that clock_enable names, since the macro's view
+// charges each clock edge whether ce_in is high or not. The gate stands beside the macro.
 module bfe_mask_ram (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,  // every read and write cycle, from registers
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,8 +12,17 @@ module bfe_mask_ram (
   output logic [127:0] read_data
 );
 
+  logic ram_clk;
+
+  bfe_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +30,9 @@ module bfe_mask_ram (
     .rd_out  (read_data)
   );
 
+  // CHECKS
+  // The macro never sees ce_in in a cycle whose clock edge the gate holds back.
+  ce_in_clock_open: assert property (@(posedge clk)
+    !(enable === 1'b1 && clock_enable !== 1'b1 && scan_en !== 1'b1));
+
 endmodule
diff --git a/rtl/bfe_neighbor_ram.sv b/rtl/bfe_neighbor_ram.sv
index a59d3ce..75c30ae 100644
--- a/rtl/bfe_neighbor_ram.sv
+++ b/rtl/bfe_neighbor_ram.sv
@@ -1,6 +1,10 @@
 // Neighbor-index table of one slice on a 256x64 macro.
+// The macro's clock runs only in the cycles that clock_enable names, since the macro's view
+// charges each clock edge whether ce_in is high or not. The gate stands beside the macro.
 module bfe_neighbor_ram (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        clock_enable,   // every read and write cycle, from registers
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +12,17 @@ module bfe_neighbor_ram (
   output logic [63:0] read_data
 );
 
+  logic ram_clk;
+
+  bfe_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +30,9 @@ module bfe_neighbor_ram (
     .rd_out  (read_data)
   );
 
+  // CHECKS
+  // The macro never sees ce_in in a cycle whose clock edge the gate holds back.
+  ce_in_clock_open: assert property (@(posedge clk)
+    !(enable === 1'b1 && clock_enable !== 1'b1 && scan_en !== 1'b1));
+
 endmodule
diff --git a/rtl/bfe_slice.sv b/rtl/bfe_slice.sv
index 89816cc..68ad570 100644
--- a/rtl/bfe_slice.sv
+++ b/rtl/bfe_slice.sv
@@ -78,6 +78,8 @@ module bfe_slice
   logic [63:0]       neighbor_row;
   logic              mask_busy;
   logic              mask_read;
+  logic              neighbor_clock_enable;
+  logic              mask_clock_enable;
   logic [7:0]        mask_address;
   logic [BITS-1:0]   mask_row;
 
@@ -287,8 +289,17 @@ module bfe_slice
   end
 
   // TABLE RAMS
+  // Each macro's clock runs in the cycles of its reads and writes alone. The enables come from
+  // registers, since a clock gate takes its enable before the clock edge: the mask RAMs' ce_in
+  // waits on the neighbor row (entry_present), so their gate opens for every L1 cycle of a
+  // lookup (mask_busy) and for a waiting write.
+  assign neighbor_clock_enable = neighbor_read || neighbor_pending;
+  assign mask_clock_enable = mask_busy || mask_pending;
+
   bfe_neighbor_ram u_neighbor_ram (
     .clk        (core_clk),
+    .scan_en    (scan_en),
+    .clock_enable (neighbor_clock_enable),
     .enable     (neighbor_read || neighbor_write),
     .write      (neighbor_write),
     .address    (neighbor_write ? write_row : neighbor_address),
@@ -298,6 +309,8 @@ module bfe_slice
 
   bfe_mask_ram u_mask_low (
     .clk        (core_clk),
+    .scan_en    (scan_en),
+    .clock_enable (mask_clock_enable),
     .enable     (mask_read || mask_write),
     .write      (mask_write),
     .address    (mask_write ? write_row : mask_address),
@@ -307,6 +320,8 @@ module bfe_slice
 
   bfe_mask_ram u_mask_high (
     .clk        (core_clk),
+    .scan_en    (scan_en),
+    .clock_enable (mask_clock_enable),
     .enable     (mask_read || mask_write),
     .write      (mask_write),
     .address    (mask_write ? write_row : mask_address),

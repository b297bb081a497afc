diff -ru a/designs/bfe_copy.json b/designs/bfe_copy.json
--- a/designs/bfe_copy.json
+++ b/designs/bfe_copy.json
@@ -48,7 +48,7 @@
       "rtl/bfe_sync.sv",
       "rtl/bfe_top.sv",
       "tb/models/fakeram_256x64.v",
-      "tb/models/fakeram_256x128.v",
+      "tb/models/fakeram7_256x256.v",
       "tb/models/fakeram7_256x32.v",
       "tb/models/ICGx1_ASAP7_75t_R.v",
       "tb/bfe_tb.sv"
diff -ru a/designs/bfe_slice.json b/designs/bfe_slice.json
--- a/designs/bfe_slice.json
+++ b/designs/bfe_slice.json
@@ -48,7 +48,7 @@
       "rtl/bfe_sync.sv",
       "rtl/bfe_top.sv",
       "tb/models/fakeram_256x64.v",
-      "tb/models/fakeram_256x128.v",
+      "tb/models/fakeram7_256x256.v",
       "tb/models/fakeram7_256x32.v",
       "tb/models/ICGx1_ASAP7_75t_R.v",
       "tb/bfe_tb.sv"
@@ -78,7 +78,7 @@
   "model": "model/bfe_model.py",
   "macros": [
     "fakeram_256x64",
-    "fakeram_256x128"
+    "fakeram7_256x256"
   ],
   "platform": "asap7",
   "flow": {
diff -ru a/designs/bfe_top.json b/designs/bfe_top.json
--- a/designs/bfe_top.json
+++ b/designs/bfe_top.json
@@ -60,7 +60,7 @@
     "top": "bfe_tb",
     "files": [
       "tb/models/fakeram_256x64.v",
-      "tb/models/fakeram_256x128.v",
+      "tb/models/fakeram7_256x256.v",
       "tb/models/fakeram7_256x32.v",
       "tb/models/ICGx1_ASAP7_75t_R.v",
       "tb/bfe_tb.sv"
@@ -91,7 +91,7 @@
   "model": "model/bfe_model.py",
   "macros": [
     "fakeram_256x64",
-    "fakeram_256x128",
+    "fakeram7_256x256",
     "fakeram7_256x32",
     "bfe_slice",
     "bfe_copy"
diff -ru a/rtl/bfe_mask_ram.sv b/rtl/bfe_mask_ram.sv
--- a/rtl/bfe_mask_ram.sv
+++ b/rtl/bfe_mask_ram.sv
@@ -1,4 +1,5 @@
-// One half of the forwarding-mask table on a 256x128 macro.
+// The forwarding-mask table of one slice on a 256x256 macro: a row holds mask bit positions 1
+// to 256 of one {table, neighbor} address.
 // The macro's clock runs only in the cycles that clock_enable names, since the macro's view
 // charges each clock edge whether ce_in is high or not. The gate stands beside the macro.
 module bfe_mask_ram (
@@ -8,8 +9,8 @@
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
+  input  logic [255:0] write_data,
+  output logic [255:0] read_data
 );
 
   logic ram_clk;
@@ -21,7 +22,7 @@
     .gated_clk (ram_clk)
   );
 
-  fakeram_256x128 u_macro (
+  fakeram7_256x256 u_macro (
     .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write),
diff -ru a/rtl/bfe_pkg.sv b/rtl/bfe_pkg.sv
--- a/rtl/bfe_pkg.sv
+++ b/rtl/bfe_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [1:0] DISP_TABLE = 2'd3;
 
   localparam logic [1:0] TARGET_NEIGHBOR = 2'd0;    // fakeram_256x64, row {table, position[7:3]}
-  localparam logic [1:0] TARGET_MASK = 2'd1;        // both fakeram_256x128, row {table, neighbor}
+  localparam logic [1:0] TARGET_MASK = 2'd1;        // the fakeram7_256x256, row {table, neighbor}
   localparam logic [1:0] TARGET_LABEL = 2'd2;       // fakeram7_256x32 in u_copy, row {table, neighbor}
 
   localparam int DISP_W = 328;
diff -ru a/rtl/bfe_slice.sv b/rtl/bfe_slice.sv
--- a/rtl/bfe_slice.sv
+++ b/rtl/bfe_slice.sv
@@ -290,8 +290,8 @@
 
   // TABLE RAMS
   // Each macro's clock runs in the cycles of its reads and writes alone. The enables come from
-  // registers, since a clock gate takes its enable before the clock edge: the mask RAMs' ce_in
-  // waits on the neighbor row (entry_present), so their gate opens for every L1 cycle of a
+  // registers, since a clock gate takes its enable before the clock edge: the mask RAM's ce_in
+  // waits on the neighbor row (entry_present), so its gate opens for every L1 cycle of a
   // lookup (mask_busy) and for a waiting write.
   assign neighbor_clock_enable = neighbor_read || neighbor_pending;
   assign mask_clock_enable = mask_busy || mask_pending;
@@ -307,26 +307,15 @@
     .read_data  (neighbor_row)
   );
 
-  bfe_mask_ram u_mask_low (
+  bfe_mask_ram u_mask (
     .clk        (core_clk),
     .scan_en    (scan_en),
     .clock_enable (mask_clock_enable),
     .enable     (mask_read || mask_write),
     .write      (mask_write),
     .address    (mask_write ? write_row : mask_address),
-    .write_data (write_data[127:0]),
-    .read_data  (mask_row[127:0])
-  );
-
-  bfe_mask_ram u_mask_high (
-    .clk        (core_clk),
-    .scan_en    (scan_en),
-    .clock_enable (mask_clock_enable),
-    .enable     (mask_read || mask_write),
-    .write      (mask_write),
-    .address    (mask_write ? write_row : mask_address),
-    .write_data (write_data[255:128]),
-    .read_data  (mask_row[255:128])
+    .write_data (write_data),
+    .read_data  (mask_row)
   );
 
   // OWN LANE

functional change 1 of the top, applied to a copy of rtl/ (patch -p1)
the answer of an APB transfer whose psel or penable fell while it was awaited is discarded

--- a/rtl/lepus_rdp.sv
+++ b/rtl/lepus_rdp.sv
@@ -102,6 +102,7 @@
     .rst_n       (rst_apb_leaf_n),
     .scan_en     (scan_en),
     .apb_psel    (apb_psel),
+    .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
     .apb_paddr   (apb_paddr[17:2]),
     .apb_pstrb   (apb_pstrb),
--- a/rtl/rdp_apb_if.sv
+++ b/rtl/rdp_apb_if.sv
@@ -4,6 +4,7 @@
   input  logic             scan_en,
 
   input  logic             apb_psel,
+  input  logic             apb_penable,
   input  logic             apb_pwrite,
   input  logic [17:2]      apb_paddr,
   input  logic [3:0]       apb_pstrb,
@@ -22,6 +23,8 @@
 
   logic        reset_n;
   logic        waiting;
+  logic        abandoned;
+  logic        answered;
   logic        transfer_start;
   logic [3:0]  target;
   logic [11:0] offset;
@@ -45,7 +48,7 @@
 
   // address decode
   // a transfer is decoded in its setup phase, or in its first access cycle if a reset still held
-  // this block during the setup phase, so penable is not needed.
+  // this block during the setup phase, so penable is not needed to start one.
   assign transfer_start = apb_psel && !waiting && !apb_pready;
   assign target = apb_paddr[17:14];
   assign offset = apb_paddr[13:2];
@@ -86,17 +89,23 @@
   end
 
   // transfer end
-  assign complete = immediate || (waiting && done);
+  // a master reset by the pin drops psel or penable while this block waits, and may start its next
+  // transfer before this block's own reset arrives. the answer of a transfer that lost psel or
+  // penable at any edge while it was awaited is discarded.
+  assign answered = waiting && done && apb_psel && apb_penable && !abandoned;
+  assign complete = immediate || answered;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       waiting <= 1'b0;
+      abandoned <= 1'b0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
     end else begin
       waiting <= forward || (waiting && !done);
+      abandoned <= waiting && !done && (abandoned || !apb_psel || !apb_penable);
       apb_pready <= complete;
-      apb_pslverr <= (immediate && immediate_error) || (waiting && done_error);
+      apb_pslverr <= (immediate && immediate_error) || (answered && done_error);
     end
   end
 

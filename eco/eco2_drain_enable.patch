functional change 2 of the top, applied after change 1 to a copy of rtl/ (patch -p1)
a disable of a subchannel waits until every accepted burst is delivered, and dfi_init_complete falls
as soon as the written enable is 0

--- a/rtl/lepus_rdp.sv
+++ b/rtl/lepus_rdp.sv
@@ -60,6 +60,7 @@
   logic [7:0][4:0]  read_latency;
   logic [7:0]       dropped_read;
   logic [7:0]       bad_cs;
+  logic [7:0]       decode_busy;
 
   logic [7:0]       subch_start;
   logic [7:0]       subch_ready;
@@ -173,6 +174,7 @@
       .read_latency       (read_latency[k]),
       .dropped_read       (dropped_read[k]),
       .bad_cs             (bad_cs[k]),
+      .decode_busy        (decode_busy[k]),
       .init_complete      (dfi_init_complete[k])
     );
 
@@ -190,7 +192,8 @@
       .cmd_rank_lead  (cmd_rank_lead[k]),
       .cmd_gate       (cmd_gate[k]),
       .dropped_read   (dropped_read[k]),
-      .bad_cs         (bad_cs[k])
+      .bad_cs         (bad_cs[k]),
+      .busy           (decode_busy[k])
     );
   end
 
--- a/rtl/rdp_read_decode.sv
+++ b/rtl/rdp_read_decode.sv
@@ -15,7 +15,8 @@
   output logic [4:0]  cmd_rank_lead,
   output logic [3:0]  cmd_gate,
   output logic        dropped_read,
-  output logic        bad_cs
+  output logic        bad_cs,
+  output logic        busy
 );
 
   localparam int LEAD_MIN = 6;
@@ -166,4 +167,9 @@
 
   assign cmd_gate = line[0];
 
+  // drain
+  // the decoder is busy while it finds a first phase with the subchannel enabled, or an accepted
+  // burst still waits for its gates, so that a disable lets every accepted burst out whole.
+  assign busy = (start && enable) || !line_empty;
+
 endmodule
--- a/rtl/rdp_subch_regs.sv
+++ b/rtl/rdp_subch_regs.sv
@@ -32,6 +32,7 @@
   output logic [4:0]  read_latency,
   input  logic        dropped_read,
   input  logic        bad_cs,
+  input  logic        decode_busy,
   output logic        init_complete
 );
 
@@ -119,6 +120,8 @@
   // enable and gains change only in a cycle that starts with the partition disabled or neither
   // tracking nor training, because the partition takes them as static. a write that changes them
   // at another time takes effect once tracking and training are off.
+  // a disable waits while init_complete is still high and while the decoder is busy, so that every
+  // burst presented while init_complete was high, and every burst accepted, is delivered whole.
   assign quiet = !cfg_enable || (!cfg_track_en && !cfg_train_en);
   assign fsp = ctrl_fsp;
   assign read_latency = ctrl_read_latency;
@@ -139,7 +142,7 @@
       cfg_kp <= 2'd1;
       cfg_ki <= 2'd1;
     end else if (quiet) begin
-      cfg_enable <= ctrl_enable;
+      cfg_enable <= ctrl_enable || init_complete || decode_busy;
       cfg_kp <= ctrl_kp;
       cfg_ki <= ctrl_ki;
     end
@@ -156,7 +159,7 @@
       dropped_read_sticky <= dropped_read || (dropped_read_sticky && !status_clear);
       bad_cs_sticky <= bad_cs || (bad_cs_sticky && !status_clear);
       cfg_sticky_clear <= status_clear;
-      init_complete <= sts_ready && cfg_enable;
+      init_complete <= sts_ready && cfg_enable && ctrl_enable;
     end
   end
 

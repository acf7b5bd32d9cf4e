functional change 4 of the partition, applied after changes 1 to 3 to a copy of rtl/ (patch -p1)
a burst is searched for its preamble only when the three window phases before its first phase are
inactive, so that the span holds no window phase and no postamble of the burst before it

--- a/rtl/rdp_preamble.sv
+++ b/rtl/rdp_preamble.sv
@@ -70,8 +70,11 @@
   // a burst that starts on phase 3 is searched a cycle later, because its span reaches 7 samples
   // into the next cycle. it keeps the training enable and fine gate position of its own cycle.
   // each select is registered once for each span mux below, to halve the load of each register.
+  // a burst is searched only when the three phases before its first phase are inactive, so that
+  // its span holds no window phase of the burst before and no postamble of up to 1.5 tCK.
   logic       late_start;
   logic [2:0] start_next;
+  logic [3:0] start_clear;
   logic [3:0] first_next;
   logic [2:0] fine_last_q;
   logic [2:0] fine_next;
@@ -83,10 +86,14 @@
 
   assign late_start = window_sample[3] && !window_sample[2];
   assign start_next = window[2:0] & ~{window[1:0], window_sample[3]};
-  assign first_next[0] = late_start && train_sample;
-  assign first_next[1] = start_next[0] && !late_start;
-  assign first_next[2] = start_next[1] && !late_start && !start_next[0];
-  assign first_next[3] = start_next[2] && !late_start && (start_next[1:0] == 2'b00);
+  assign start_clear[0] = (window_sample[2:0] == 3'b000);
+  assign start_clear[1] = (window_sample[3:1] == 3'b000);
+  assign start_clear[2] = (window_sample[3:2] == 2'b00) && !window[0];
+  assign start_clear[3] = !window_sample[3] && (window[1:0] == 2'b00);
+  assign first_next[0] = late_start && train_sample && start_clear[0];
+  assign first_next[1] = start_next[0] && !late_start && start_clear[1];
+  assign first_next[2] = start_next[1] && !late_start && !start_next[0] && start_clear[2];
+  assign first_next[3] = start_next[2] && !late_start && (start_next[1:0] == 2'b00) && start_clear[3];
   assign fine_next = late_start ? fine_last_q : gate_fine;
 
   always_ff @(posedge clk) begin

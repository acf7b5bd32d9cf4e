functional change 3 of the partition, applied after changes 1 and 2 to a copy of rtl/ (patch -p1)
the gate enable takes the incoming rank's coarse position when a swap is decided, a training update
of the active entry waits until no window can fall in its cycle or the next at any coarse position,
and a later miss leaves an earlier match waiting for its write

--- a/rtl/rdp_preamble.sv
+++ b/rtl/rdp_preamble.sv
@@ -5,7 +5,11 @@
   input  logic [3:0]  gate_new,
   input  logic [3:0]  gate_last,
   input  logic [3:0]  gate_older,
+  input  logic [3:0]  gate_oldest,
   input  logic [1:0]  coarse_next,
+  input  logic        swap_next,
+  input  logic [1:0]  coarse_shadow_next,
+  input  logic        train_active_next,
   input  logic [2:0]  gate_fine,
 
   input  logic [31:0] filtered,
@@ -30,13 +34,20 @@
   // nibble window, one cycle ahead
   logic [7:0] window_history;
   logic [7:0] enable_history;
+  logic [3:0] enable_current;
+  logic [3:0] enable_incoming;
   logic [3:0] enable_phases;
   logic       window_older;
 
   assign window_history = {gate_last, gate_older};
-  assign enable_history = {gate_new, gate_last};
   assign window_next = window_history[3'd4 - {1'b0, coarse_next} +: 4];
-  assign enable_phases = enable_history[3'd4 - {1'b0, coarse_next} +: 4];
+
+  // the enable is formed two cycles ahead of its window phases. a swap decided now loads the
+  // shadow's c_k at the end of the next cycle, so the enable takes the incoming rank's position.
+  assign enable_history = {gate_new, gate_last};
+  assign enable_current = enable_history[3'd4 - {1'b0, coarse_next} +: 4];
+  assign enable_incoming = enable_history[3'd4 - {1'b0, coarse_shadow_next} +: 4];
+  assign enable_phases = swap_next ? enable_incoming : enable_current;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -202,34 +213,46 @@
     end
   end
 
-  // the write waits for the first cycle without window phases
+  // the write waits for the first cycle without window phases. when it lands in the active
+  // state, it also waits until no burst can have a window phase in this or the next cycle at any
+  // coarse position, so that a new c_k moves no window or gate enable that is already formed.
   logic       pending_q;
   logic       pending_match_q;
   logic [4:0] pending_index_q;
   logic       detect;
   logic       window_idle;
+  logic       window_quiet;
+  logic       update_edge;
+  logic       keep_match;
+  logic       take_result;
 
   assign detect = found_late || (found_early && train_sample);
   assign window_idle = (window == 4'd0);
+  assign window_quiet = (gate_last == 4'd0) && (gate_older == 4'd0) && (gate_oldest[3:1] == 3'd0);
+  assign update_edge = window_idle && (window_quiet || !train_active_next);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_q <= 1'b0;
     end else if (detect) begin
       pending_q <= 1'b1;
-    end else if (window_idle) begin
+    end else if (update_edge) begin
       pending_q <= 1'b0;
     end
   end
 
+  // a miss leaves an earlier match waiting for its write
+  assign keep_match = pending_q && pending_match_q && !update_edge && !matched;
+  assign take_result = detect && !keep_match;
+
   always_ff @(posedge clk) begin
-    if (detect) begin
+    if (take_result) begin
       pending_match_q <= matched;
       pending_index_q <= rise_index - {2'b00, fine_q};
     end
   end
 
-  assign train_tag_next = detect ? tag_sample : train_tag;
+  assign train_tag_next = take_result ? tag_sample : train_tag;
 
   always_ff @(posedge clk) begin
     train_tag <= train_tag_next;
@@ -249,7 +272,7 @@
   logic [4:0] offset;
   logic [9:0] gate_sum;
 
-  assign train_write = pending_q && pending_match_q && window_idle;
+  assign train_write = pending_q && pending_match_q && update_edge;
   assign offset = pending_index_q - 5'd8;
   assign gate_sum = {2'b00, lookup_gate} + {offset[4], offset[4], offset, 3'b000};
 
--- a/rtl/rdp_rank_store.sv
+++ b/rtl/rdp_rank_store.sv
@@ -26,12 +26,15 @@
   input  logic [31:0]  mem_wdata,
 
   output logic [9:0]   swap,
+  output logic [9:0]   swap_next,
   output logic [59:0]  active_tag,
   output logic [279:0] active_trim,
   output logic [199:0] active_align,
   output logic [99:0]  active_delay,
   output logic [79:0]  active_gate,
   output logic [19:0]  coarse_next,
+  output logic [19:0]  coarse_shadow_next,
+  output logic [9:0]   train_active_next,
 
   output logic [199:0] lookup_align,
   output logic [99:0]  lookup_delay,
@@ -173,7 +176,6 @@
   logic [9:0] swap_done;
   logic [5:0] due_distance;
   logic       due_next;
-  logic [9:0] swap_next;
 
   assign swap_done = swapped_q | swap_q;
   assign pop = head_valid && (&swap_done);
@@ -505,6 +507,7 @@
     assign loop_in_active = (loop_tag_next_k == active_tag_next);
     assign loop_in_shadow = shadow_valid_next && (loop_tag_next_k == shadow_tag_next);
     assign train_in_active = (train_tag_next_k == active_tag_next);
+    assign train_active_next[k] = (train_tag_k == active_tag_next);
     assign train_in_shadow = shadow_valid_next && (train_tag_next_k == shadow_tag_next);
 
     assign loop_select = {!loop_in_active && !loop_in_shadow, !loop_in_active && loop_in_shadow, loop_in_active};
@@ -626,6 +629,7 @@
     assign shadow_mem_hit = mem_we && mem_in_shadow;
     assign shadow_next = tagged_write(shadow_base, shadow_loop_hit, align_k, delay_k, integ_k,
                                       shadow_train_hit, gate_k, shadow_mem_hit, mem_mask, mem_data);
+    assign coarse_shadow_next[2 * k +: 2] = shadow_next[65:64];
 
     rdp_gated_register #(.WIDTH(28)) u_shadow_trim (
       .clk     (clk),
--- a/rtl/rdp_subch.sv
+++ b/rtl/rdp_subch.sv
@@ -138,9 +138,11 @@
 
   // rank store
   logic [9:0]   swap;
+  logic [9:0]   swap_next;
   logic [59:0]  active_tag;
   logic [199:0] active_align;
   logic [19:0]  coarse_next;
+  logic [19:0]  coarse_shadow_next;
   logic [39:0]  window_next;
   logic [59:0]  loop_tag_next;
   logic [9:0]   loop_write;
@@ -152,6 +154,7 @@
   logic [99:0]  lookup_delay;
   logic [99:0]  lookup_integ;
   logic [9:0]   train_write;
+  logic [9:0]   train_active_next;
   logic [59:0]  train_tag;
   logic [59:0]  train_tag_next;
   logic [79:0]  train_gate;
@@ -181,12 +184,15 @@
     .mem_addr       (mem_addr_q),
     .mem_wdata      (mem_wdata_q),
     .swap           (swap),
+    .swap_next      (swap_next),
     .active_tag     (active_tag),
     .active_trim    (ana_dq_trim),
     .active_align   (active_align),
     .active_delay   (ana_dqs_delay),
     .active_gate    (ana_gate_code),
     .coarse_next    (coarse_next),
+    .coarse_shadow_next (coarse_shadow_next),
+    .train_active_next (train_active_next),
     .lookup_align   (lookup_align),
     .lookup_delay   (lookup_delay),
     .lookup_integ   (lookup_integ),
@@ -222,7 +228,11 @@
       .gate_new       (gate_new),
       .gate_last      (gate_pipe_q[0]),
       .gate_older     (gate_pipe_q[1]),
+      .gate_oldest    (gate_pipe_q[2]),
       .coarse_next    (coarse_next[2 * k +: 2]),
+      .swap_next      (swap_next[k]),
+      .coarse_shadow_next (coarse_shadow_next[2 * k +: 2]),
+      .train_active_next (train_active_next[k]),
       .gate_fine      (ana_gate_code[8 * k + 3 +: 3]),
       .filtered       (filtered),
       .transition     (transition),

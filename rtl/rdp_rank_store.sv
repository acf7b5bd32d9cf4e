module rdp_rank_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [5:0]   cmd_tag,
  input  logic [4:0]   cmd_lead,
  input  logic [39:0]  window_next,
  input  logic         sticky_clear,

  input  logic [59:0]  loop_tag_next,
  input  logic [9:0]   loop_write,
  input  logic [59:0]  loop_tag,
  input  logic [199:0] loop_align,
  input  logic [99:0]  loop_delay,
  input  logic [99:0]  loop_integ,
  input  logic [9:0]   train_write,
  input  logic [59:0]  train_tag,
  input  logic [59:0]  train_tag_next,
  input  logic [79:0]  train_gate,

  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [10:0]  mem_addr,
  input  logic [31:0]  mem_wdata,

  output logic [9:0]   swap,
  output logic [59:0]  active_tag,
  output logic [279:0] active_trim,
  output logic [199:0] active_align,
  output logic [99:0]  active_delay,
  output logic [79:0]  active_gate,
  output logic [19:0]  coarse_next,

  output logic [199:0] lookup_align,
  output logic [99:0]  lookup_delay,
  output logic [99:0]  lookup_integ,
  output logic [79:0]  lookup_gate,

  output logic         mem_ack,
  output logic [31:0]  mem_rdata,
  output logic         ready,
  output logic         queue_overflow
);

  localparam int NIBBLES = 10;
  localparam int STATE_BITS = 76 * NIBBLES;
  localparam logic [75:0] FILL_NIBBLE = {10'd0, 8'd0, 10'd384, 20'd0, {4{7'd64}}};
  localparam logic [767:0] FILL_ENTRY = {8'd0, {NIBBLES{FILL_NIBBLE}}};

  typedef enum logic [1:0] {
    SOURCE_FILL,
    SOURCE_WRITEBACK,
    SOURCE_MERGE
  } source_t;

  // a register write is applied last and wins
  function automatic logic [75:0] tagged_write(
    input logic [75:0] base,
    input logic        loop_hit,
    input logic [19:0] align,
    input logic [9:0]  delay,
    input logic [9:0]  integ,
    input logic        train_hit,
    input logic [7:0]  gate,
    input logic        mem_hit,
    input logic [75:0] mem_mask,
    input logic [75:0] mem_data
  );
    logic [75:0] result;
    result = base;
    if (loop_hit) begin
      result[47:28] = align;
      result[57:48] = delay;
      result[75:66] = integ;
    end
    if (train_hit) begin
      result[65:58] = gate;
    end
    if (mem_hit) begin
      result = (result & ~mem_mask) | (mem_data & mem_mask);
    end
    return result;
  endfunction

  // cycle stamp
  logic [5:0] cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // rank change detection
  logic [5:0] last_tag_q;
  logic       change_valid_q;
  logic [5:0] change_tag_q;
  logic [5:0] change_time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tag_q <= '0;
      change_valid_q <= 1'b0;
    end else begin
      if (cmd_valid) begin
        last_tag_q <= cmd_tag;
      end
      change_valid_q <= cmd_valid && (cmd_tag != last_tag_q);
    end
  end

  // the pulse was on the pins one cycle before its port register
  always_ff @(posedge clk) begin
    change_tag_q <= cmd_tag;
    change_time_q <= cycle_q + {1'b0, cmd_lead} - 6'd1;
  end

  // change queue
  logic [11:0] queue_q [4];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic        head_valid;
  logic [5:0]  head_time;
  logic        push;
  logic        pop;
  logic [2:0]  count_next;
  logic [1:0]  head_next;

  assign head_valid = (count_q != 3'd0);
  assign head_time = queue_q[head_q][5:0];
  assign push = change_valid_q && ((count_q != 3'd4) || pop);
  assign head_next = head_q + {1'b0, pop};
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_next;
      count_q <= count_next;
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[tail_q] <= {change_tag_q, change_time_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_overflow <= 1'b0;
    end else if (change_valid_q && !push) begin
      queue_overflow <= 1'b1;
    end else if (sticky_clear) begin
      queue_overflow <= 1'b0;
    end
  end

  // swap decision, one cycle ahead of the swap edge
  logic [9:0] swap_q;
  logic [9:0] swapped_q;
  logic [9:0] swap_done;
  logic [5:0] due_distance;
  logic       due_next;
  logic [9:0] swap_next;

  assign swap_done = swapped_q | swap_q;
  assign pop = head_valid && (&swap_done);
  assign due_distance = cycle_q + 6'd1 - head_time;
  assign due_next = head_valid && !pop && !due_distance[5];

  for (genvar k = 0; k < NIBBLES; k++) begin : g_swap
    assign swap_next[k] = due_next && !swap_done[k] && !(|window_next[4*k +: 4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= '0;
      swapped_q <= '0;
    end else begin
      swap_q <= swap_next;
      swapped_q <= pop ? '0 : swap_done;
    end
  end

  assign swap = swap_q;

  // write-back three cycles after the last swap
  logic [1:0] writeback_stage_q;
  logic       writeback_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_stage_q <= '0;
    end else begin
      writeback_stage_q <= {writeback_stage_q[0], pop};
    end
  end

  assign writeback_next = writeback_stage_q[1];

  // prefetch of the head change
  logic       head_loaded_q;
  logic       loaded_next;
  logic       prefetch_next;
  logic [5:0] prefetch_tag_next;
  logic [5:0] prefetch_tag_q;
  logic       prefetch_read_q;
  logic       shadow_load_q;
  logic       fill_active_q;

  assign loaded_next = pop ? 1'b0 : head_loaded_q;
  assign prefetch_next = !fill_active_q && (count_next != 3'd0) && !loaded_next && !writeback_next;
  assign prefetch_tag_next = (count_q == {2'b00, pop}) ? change_tag_q : queue_q[head_next][11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded_q <= 1'b0;
      prefetch_read_q <= 1'b0;
      shadow_load_q <= 1'b0;
    end else begin
      head_loaded_q <= loaded_next || prefetch_next;
      prefetch_read_q <= prefetch_next;
      shadow_load_q <= prefetch_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_next) begin
      prefetch_tag_q <= prefetch_tag_next;
    end
  end

  // register access
  logic [5:0]  mem_tag;
  logic [4:0]  mem_word;
  logic [23:0] word_select;
  logic        mem_pending_q;
  logic        mem_read_q;
  logic        mem_merge_q;
  logic        mem_capture_q;
  logic        mem_issue;
  logic        merge_next;
  logic [2:0]  mem_macro;

  assign mem_tag = mem_addr[10:5];
  assign mem_word = mem_addr[4:0];

  for (genvar w = 0; w < 24; w++) begin : g_word_select
    assign word_select[w] = (mem_word == w[4:0]);
  end

  for (genvar m = 0; m < 3; m++) begin : g_mem_macro
    assign mem_macro[m] = (mem_word[4:3] == m[1:0]);
  end

  // a read-modify-write needs two free cycles in a row
  assign mem_issue = mem_pending_q && !mem_read_q && !mem_merge_q && !mem_capture_q && !fill_active_q
                     && !prefetch_next && !writeback_next && !(mem_write && writeback_stage_q[0]);

  // a prefetch that appears in the write slot wins, and the access starts again
  assign merge_next = mem_read_q && mem_write && !prefetch_next && !writeback_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pending_q <= 1'b0;
      mem_read_q <= 1'b0;
      mem_merge_q <= 1'b0;
      mem_capture_q <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      if (mem_req) begin
        mem_pending_q <= 1'b1;
      end else if (mem_merge_q || mem_capture_q) begin
        mem_pending_q <= 1'b0;
      end
      mem_read_q <= mem_issue;
      mem_merge_q <= merge_next;
      mem_capture_q <= mem_read_q && !mem_write;
      mem_ack <= mem_merge_q || mem_capture_q;
    end
  end

  // macro port, driven from registers
  logic [2:0]     ram_ce_q;
  logic [2:0]     ram_we_q;
  logic [5:0]     ram_addr_q;
  source_t        ram_source_q;
  logic [5:0]     writeback_tag_q;
  logic [255:0]   read_data [3];
  logic [255:0]   write_data [3];
  logic [767:0]   read_entry;
  logic [767:0]   writeback_entry;
  logic [759:0]   writeback_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= 3'b111;
      ram_we_q <= 3'b111;
      ram_addr_q <= '0;
      ram_source_q <= SOURCE_FILL;
      fill_active_q <= 1'b1;
      ready <= 1'b0;
    end else if (fill_active_q) begin
      ram_addr_q <= ram_addr_q + 6'd1;
      if (ram_addr_q == 6'd63) begin
        ram_ce_q <= '0;
        ram_we_q <= '0;
        fill_active_q <= 1'b0;
        ready <= 1'b1;
      end
    end else if (prefetch_next) begin
      ram_ce_q <= 3'b111;
      ram_we_q <= '0;
      ram_addr_q <= prefetch_tag_next;
    end else if (writeback_next) begin
      ram_ce_q <= 3'b111;
      ram_we_q <= 3'b111;
      ram_addr_q <= writeback_tag_q;
      ram_source_q <= SOURCE_WRITEBACK;
    end else if (merge_next) begin
      ram_ce_q <= mem_macro;
      ram_we_q <= mem_macro;
      ram_addr_q <= mem_tag;
      ram_source_q <= SOURCE_MERGE;
    end else if (mem_issue) begin
      ram_ce_q <= mem_macro;
      ram_we_q <= '0;
      ram_addr_q <= mem_tag;
    end else begin
      ram_ce_q <= '0;
      ram_we_q <= '0;
    end
  end

  assign read_entry = {read_data[2], read_data[1], read_data[0]};
  assign writeback_entry = {8'd0, writeback_q};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic [255:0] merged;

    // reserved bits 767..760 are written as zero
    for (genvar b = 0; b < 256; b++) begin : g_merge
      if (256 * m + b >= STATE_BITS) begin : g_reserved
        assign merged[b] = word_select[(256 * m + b) / 32] ? 1'b0 : read_data[m][b];
      end else begin : g_stored
        assign merged[b] = word_select[(256 * m + b) / 32] ? mem_wdata[b % 32] : read_data[m][b];
      end
    end

    always_comb begin
      case (ram_source_q)
        SOURCE_FILL: write_data[m] = FILL_ENTRY[256 * m +: 256];
        SOURCE_WRITEBACK: write_data[m] = writeback_entry[256 * m +: 256];
        default: write_data[m] = merged;
      endcase
    end

    rdp_sram u_sram (
      .clk          (clk),
      .chip_enable  (ram_ce_q[m]),
      .write_enable (ram_we_q[m]),
      .address      (ram_addr_q),
      .write_data   (write_data[m]),
      .read_data    (read_data[m])
    );
  end

  // read data of an access
  logic [759:0] current_entry;
  logic [31:0]  entry_word [32];
  logic [31:0]  rdata_next;

  for (genvar w = 0; w < 32; w++) begin : g_entry_word
    if (w < 23) begin : g_plain
      assign entry_word[w] = current_entry[32 * w +: 32];
    end else if (w == 23) begin : g_reserved
      assign entry_word[w] = {8'd0, current_entry[32 * w +: 24]};
    end else begin : g_absent
      assign entry_word[w] = '0;
    end
  end

  assign rdata_next = rst_n ? entry_word[mem_word] : '0;

  rdp_gated_register #(.WIDTH(32)) u_rdata (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (mem_capture_q || !rst_n),
    .d       (rdata_next),
    .q       (mem_rdata)
  );

  // state copies
  logic [759:0] active_q;
  logic [759:0] shadow_q;
  logic [5:0]   active_tag_q [NIBBLES];
  logic [5:0]   shadow_tag_q;
  logic         shadow_valid_q;
  logic         writeback_valid_q;
  logic [5:0]   shadow_tag_next;
  logic         shadow_valid_next;
  logic [5:0]   writeback_tag_next;
  logic         writeback_valid_next;
  logic [5:0]   swap_tag;
  logic         load_from_writeback;
  logic         mem_we;
  logic         mem_in_shadow;
  logic         mem_in_writeback;

  assign mem_we = mem_merge_q;
  assign shadow_tag_next = shadow_load_q ? prefetch_tag_q : shadow_tag_q;
  assign shadow_valid_next = shadow_valid_q || shadow_load_q;
  assign writeback_tag_next = (|swap_q) ? swap_tag : writeback_tag_q;
  assign writeback_valid_next = writeback_valid_q || (|swap_q);
  assign load_from_writeback = writeback_valid_q && (writeback_tag_q == prefetch_tag_q);
  assign mem_in_shadow = shadow_valid_next && (mem_tag == shadow_tag_next);
  assign mem_in_writeback = writeback_valid_next && (mem_tag == writeback_tag_next);

  // every swapping nibble leaves the same tag
  always_comb begin
    swap_tag = '0;
    for (int k = 0; k < NIBBLES; k++) begin
      swap_tag = swap_tag | (swap_q[k] ? active_tag_q[k] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid_q <= 1'b0;
      writeback_valid_q <= 1'b0;
    end else begin
      shadow_valid_q <= shadow_valid_next;
      writeback_valid_q <= writeback_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    shadow_tag_q <= shadow_tag_next;
    writeback_tag_q <= writeback_tag_next;
  end

  for (genvar k = 0; k < NIBBLES; k++) begin : g_nibble
    localparam int BASE = 76 * k;

    logic [75:0] active_now;
    logic [75:0] shadow_now;
    logic [75:0] writeback_now;
    logic [75:0] mem_mask;
    logic [75:0] mem_data;
    logic [5:0]  loop_tag_k;
    logic [5:0]  loop_tag_next_k;
    logic [5:0]  train_tag_k;
    logic [5:0]  train_tag_next_k;
    logic [19:0] align_k;
    logic [9:0]  delay_k;
    logic [9:0]  integ_k;
    logic [7:0]  gate_k;

    assign active_now = active_q[BASE +: 76];
    assign shadow_now = shadow_q[BASE +: 76];
    assign writeback_now = writeback_q[BASE +: 76];
    assign loop_tag_k = loop_tag[6 * k +: 6];
    assign loop_tag_next_k = loop_tag_next[6 * k +: 6];
    assign train_tag_k = train_tag[6 * k +: 6];
    assign train_tag_next_k = train_tag_next[6 * k +: 6];
    assign align_k = loop_align[20 * k +: 20];
    assign delay_k = loop_delay[10 * k +: 10];
    assign integ_k = loop_integ[10 * k +: 10];
    assign gate_k = train_gate[8 * k +: 8];

    for (genvar j = 0; j < 76; j++) begin : g_mem_bit
      assign mem_mask[j] = word_select[(BASE + j) / 32];
      assign mem_data[j] = mem_wdata[(BASE + j) % 32];
    end

    // lookups for the loop and training writes
    // the copies are selected one cycle ahead, from the tags that they will hold. the loop's
    // select is kept twice, for the align field and for the code fields, to halve its load.
    logic [5:0]  active_tag_next;
    logic        loop_in_active;
    logic        loop_in_shadow;
    logic        train_in_active;
    logic        train_in_shadow;
    logic [2:0]  loop_select;
    logic [2:0]  train_select;
    logic [2:0]  align_select_q;
    logic [2:0]  code_select_q;
    logic [2:0]  train_select_q;
    logic [39:0] loop_copy;
    logic [7:0]  train_copy;

    assign active_tag_next = swap_q[k] ? shadow_tag_q : active_tag_q[k];
    assign loop_in_active = (loop_tag_next_k == active_tag_next);
    assign loop_in_shadow = shadow_valid_next && (loop_tag_next_k == shadow_tag_next);
    assign train_in_active = (train_tag_next_k == active_tag_next);
    assign train_in_shadow = shadow_valid_next && (train_tag_next_k == shadow_tag_next);

    assign loop_select = {!loop_in_active && !loop_in_shadow, !loop_in_active && loop_in_shadow, loop_in_active};
    assign train_select = {!train_in_active && !train_in_shadow, !train_in_active && train_in_shadow, train_in_active};

    always_ff @(posedge clk) begin
      align_select_q <= loop_select;
      code_select_q <= loop_select;
      train_select_q <= train_select;
    end

    assign loop_copy[19:0] = ({20{align_select_q[0]}} & active_now[47:28])
                           | ({20{align_select_q[1]}} & shadow_now[47:28])
                           | ({20{align_select_q[2]}} & writeback_now[47:28]);
    assign loop_copy[39:20] = ({20{code_select_q[0]}} & {active_now[75:66], active_now[57:48]})
                            | ({20{code_select_q[1]}} & {shadow_now[75:66], shadow_now[57:48]})
                            | ({20{code_select_q[2]}} & {writeback_now[75:66], writeback_now[57:48]});
    assign train_copy = ({8{train_select_q[0]}} & active_now[65:58])
                      | ({8{train_select_q[1]}} & shadow_now[65:58])
                      | ({8{train_select_q[2]}} & writeback_now[65:58]);

    assign lookup_align[20 * k +: 20] = loop_copy[19:0];
    assign lookup_delay[10 * k +: 10] = loop_copy[29:20];
    assign lookup_integ[10 * k +: 10] = loop_copy[39:30];
    assign lookup_gate[8 * k +: 8] = train_copy;

    // active state
    logic [75:0] active_base;
    logic [75:0] active_next;
    logic        active_loop_hit;
    logic        active_train_hit;
    logic        active_mem_hit;
    logic        mem_in_active;
    logic [39:0] active_track_q;

    assign active_base = swap_q[k] ? shadow_now : active_now;
    assign active_loop_hit = loop_write[k] && (loop_tag_k == active_tag_next);
    assign active_train_hit = train_write[k] && (train_tag_k == active_tag_next);
    assign active_mem_hit = mem_we && mem_in_active;
    assign active_next = !rst_n ? FILL_NIBBLE : tagged_write(active_base, active_loop_hit, align_k, delay_k, integ_k,
                                                            active_train_hit, gate_k, active_mem_hit, mem_mask, mem_data);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_tag_q[k] <= '0;
      end else if (swap_q[k]) begin
        active_tag_q[k] <= shadow_tag_q;
      end
    end

    rdp_gated_register #(.WIDTH(28)) u_active_trim (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (!rst_n || swap_q[k] || active_mem_hit),
      .d       (active_next[27:0]),
      .q       (active_q[BASE +: 28])
    );

    rdp_gated_register #(.WIDTH(40)) u_active_track (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (!rst_n || swap_q[k] || active_loop_hit || active_mem_hit),
      .d       ({active_next[75:66], active_next[57:28]}),
      .q       (active_track_q)
    );

    assign active_q[BASE + 28 +: 30] = active_track_q[29:0];
    assign active_q[BASE + 66 +: 10] = active_track_q[39:30];

    rdp_gated_register #(.WIDTH(8)) u_active_gate (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (!rst_n || swap_q[k] || active_train_hit || active_mem_hit),
      .d       (active_next[65:58]),
      .q       (active_q[BASE + 58 +: 8])
    );

    assign coarse_next[2 * k +: 2] = active_next[65:64];
    assign active_tag[6 * k +: 6] = active_tag_q[k];
    assign active_trim[28 * k +: 28] = active_now[27:0];
    assign active_align[20 * k +: 20] = active_now[47:28];
    assign active_delay[10 * k +: 10] = active_now[57:48];
    assign active_gate[8 * k +: 8] = active_now[65:58];

    // source of a rank-store read
    // the access's tag is held, so the source is decided one cycle ahead from the next tags, in
    // the order active, write-back buffer, shadow, macros. trim changes only by register writes,
    // which also write the macro row, so it is always read from the macros.
    logic [3:0]  read_select;
    logic [3:0]  read_select_q;

    assign mem_in_active = (mem_tag == active_tag_next);
    assign read_select[0] = mem_in_active;
    assign read_select[1] = !mem_in_active && mem_in_writeback;
    assign read_select[2] = !mem_in_active && !mem_in_writeback && mem_in_shadow;
    assign read_select[3] = !mem_in_active && !mem_in_writeback && !mem_in_shadow;

    always_ff @(posedge clk) begin
      read_select_q <= read_select;
    end

    assign current_entry[BASE +: 28] = read_entry[BASE +: 28];
    assign current_entry[BASE + 28 +: 48] = ({48{read_select_q[0]}} & active_now[75:28])
                                          | ({48{read_select_q[1]}} & writeback_now[75:28])
                                          | ({48{read_select_q[2]}} & shadow_now[75:28])
                                          | ({48{read_select_q[3]}} & read_entry[BASE + 28 +: 48]);

    // shadow
    logic [75:0] shadow_base;
    logic [75:0] shadow_next;
    logic        shadow_loop_hit;
    logic        shadow_train_hit;
    logic        shadow_mem_hit;
    logic [39:0] shadow_track_q;

    assign shadow_base = !shadow_load_q ? shadow_now : (load_from_writeback ? writeback_now : read_entry[BASE +: 76]);
    assign shadow_loop_hit = shadow_valid_next && loop_write[k] && (loop_tag_k == shadow_tag_next);
    assign shadow_train_hit = shadow_valid_next && train_write[k] && (train_tag_k == shadow_tag_next);
    assign shadow_mem_hit = mem_we && mem_in_shadow;
    assign shadow_next = tagged_write(shadow_base, shadow_loop_hit, align_k, delay_k, integ_k,
                                      shadow_train_hit, gate_k, shadow_mem_hit, mem_mask, mem_data);

    rdp_gated_register #(.WIDTH(28)) u_shadow_trim (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shadow_load_q || shadow_mem_hit),
      .d       (shadow_next[27:0]),
      .q       (shadow_q[BASE +: 28])
    );

    rdp_gated_register #(.WIDTH(40)) u_shadow_track (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shadow_load_q || shadow_loop_hit || shadow_mem_hit),
      .d       ({shadow_next[75:66], shadow_next[57:28]}),
      .q       (shadow_track_q)
    );

    assign shadow_q[BASE + 28 +: 30] = shadow_track_q[29:0];
    assign shadow_q[BASE + 66 +: 10] = shadow_track_q[39:30];

    rdp_gated_register #(.WIDTH(8)) u_shadow_gate (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (shadow_load_q || shadow_train_hit || shadow_mem_hit),
      .d       (shadow_next[65:58]),
      .q       (shadow_q[BASE + 58 +: 8])
    );

    // write-back buffer
    logic [75:0] writeback_base;
    logic [75:0] writeback_next_state;
    logic        writeback_loop_hit;
    logic        writeback_train_hit;
    logic        writeback_mem_hit;
    logic [39:0] writeback_track_q;

    assign writeback_base = swap_q[k] ? active_now : writeback_now;
    assign writeback_loop_hit = writeback_valid_next && loop_write[k] && (loop_tag_k == writeback_tag_next);
    assign writeback_train_hit = writeback_valid_next && train_write[k] && (train_tag_k == writeback_tag_next);
    assign writeback_mem_hit = mem_we && mem_in_writeback;
    assign writeback_next_state = tagged_write(writeback_base, writeback_loop_hit, align_k, delay_k, integ_k,
                                               writeback_train_hit, gate_k, writeback_mem_hit, mem_mask, mem_data);

    rdp_gated_register #(.WIDTH(28)) u_writeback_trim (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (swap_q[k] || writeback_mem_hit),
      .d       (writeback_next_state[27:0]),
      .q       (writeback_q[BASE +: 28])
    );

    rdp_gated_register #(.WIDTH(40)) u_writeback_track (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (swap_q[k] || writeback_loop_hit || writeback_mem_hit),
      .d       ({writeback_next_state[75:66], writeback_next_state[57:28]}),
      .q       (writeback_track_q)
    );

    assign writeback_q[BASE + 28 +: 30] = writeback_track_q[29:0];
    assign writeback_q[BASE + 66 +: 10] = writeback_track_q[39:30];

    rdp_gated_register #(.WIDTH(8)) u_writeback_gate (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (swap_q[k] || writeback_train_hit || writeback_mem_hit),
      .d       (writeback_next_state[65:58]),
      .q       (writeback_q[BASE + 58 +: 8])
    );
  end

  // design invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      writeback_before_reload: assert (!((|swap_q) && (swapped_q == '0) && (writeback_stage_q != '0)));
    end
  end

endmodule

package rdp_model_pkg;

  localparam int NIBBLES = 10;
  localparam int LANES = 40;
  localparam int SUBCHANNELS = 8;
  localparam int ENTRIES = 64;
  localparam int ENTRY_WORDS = 24;
  localparam int QUEUE_DEPTH = 4;
  localparam int FILL_TRIM = 64;
  localparam int FILL_DELAY = 384;
  localparam int FILL_CYCLES = 64;
  localparam bit [31:0] ID_VALUE = 32'h5244_5031;
  localparam bit [31:0] CTRL_RESET = 32'h0008_0028;

  typedef bit [75:0] nibble_t;
  typedef bit [767:0] entry_t;

  typedef struct packed {
    bit       rank_valid;
    bit [5:0] rank;
    bit [4:0] lead;
    bit [3:0] gate;
  } cmd_t;

  typedef struct packed {
    bit       enable;
    bit       track_en;
    bit       train_en;
    bit [1:0] kp;
    bit [1:0] ki;
  } cfg_t;

  typedef struct {
    longint   land;
    int       nibble;
    bit [5:0] tag;
    int       error;
  } loop_update_t;

  // field access
  function automatic int trim_of(nibble_t n, int j);
    return int'(n[7*j +: 7]);
  endfunction

  function automatic int align_of(nibble_t n, int j);
    return int'(n[28+5*j +: 5]);
  endfunction

  function automatic int delay_of(nibble_t n);
    return int'(n[57:48]);
  endfunction

  function automatic int gate_of(nibble_t n);
    return int'(n[65:58]);
  endfunction

  function automatic int integ_of(nibble_t n);
    return int'($signed(n[75:66]));
  endfunction

  function automatic nibble_t with_trim(nibble_t n, int j, int value);
    n[7*j +: 7] = 7'(value);
    return n;
  endfunction

  function automatic nibble_t with_align(nibble_t n, int j, int value);
    n[28+5*j +: 5] = 5'(value);
    return n;
  endfunction

  function automatic nibble_t with_delay(nibble_t n, int value);
    n[57:48] = 10'(value);
    return n;
  endfunction

  function automatic nibble_t with_gate(nibble_t n, int value);
    n[65:58] = 8'(value);
    return n;
  endfunction

  function automatic nibble_t with_integ(nibble_t n, int value);
    n[75:66] = 10'(value);
    return n;
  endfunction

  function automatic nibble_t fill_nibble();
    nibble_t n = '0;
    for (int j = 0; j < 4; j++) n = with_trim(n, j, FILL_TRIM);
    n = with_delay(n, FILL_DELAY);
    return n;
  endfunction

  function automatic entry_t fill_entry();
    entry_t e = '0;
    for (int k = 0; k < NIBBLES; k++) e[76*k +: 76] = fill_nibble();
    return e;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit majority(bit a, bit b, bit c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic bit onehot8(bit [7:0] value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int onehot_index(bit [7:0] value);
    for (int i = 0; i < 8; i++) if (value[i]) return i;
    return 0;
  endfunction

  class rdp_partition_model;
    int window_ui;
    int vwords;
    longint cycle;

    // rank state copies
    nibble_t active[NIBBLES];
    bit [5:0] active_tag[NIBBLES];
    nibble_t shadow[NIBBLES];
    bit [5:0] shadow_tag;
    bit shadow_valid;
    nibble_t wbuf[NIBBLES];
    bit [5:0] wbuf_tag;
    bit wbuf_valid;
    entry_t macro[ENTRIES];

    bit ready;
    int fill_count;
    bit in_reset;

    // change queue
    bit [5:0] queue_tag[$];
    longint queue_start[$];
    longint queue_id[$];
    longint next_queue_id;
    bit [5:0] last_pulse_tag;
    bit head_loaded;
    bit [NIBBLES-1:0] swapped;
    bit prefetch_busy;
    bit prefetch_from_buffer;
    nibble_t prefetch_data[NIBBLES];
    bit writeback_pending;
    longint writeback_cycle;

    // histories
    bit [3:0] gate_history[64];
    bit [319:0] dq_history[8];
    bit [7:0] aligned[8][LANES];
    bit [4:0] code_used[8][LANES];
    bit last_sample[NIBBLES];
    bit [31:0] filtered_prev[NIBBLES];
    bit [31:0] filtered_older[NIBBLES];
    bit span_wait[NIBBLES];
    int span_start[NIBBLES];
    bit [3:0] window_prev[NIBBLES];
    bit [3:0] window_now[NIBBLES];

    bit hold[NIBBLES];
    longint hold_open[NIBBLES];
    bit [4:0] held_align[NIBBLES][4];
    bit [7:0] window_seen[NIBBLES];

    loop_update_t loop_pending[$];
    bit train_pending[NIBBLES];
    bit [5:0] search_tag[NIBBLES];
    bit [5:0] train_tag[NIBBLES];
    bit train_match[NIBBLES];
    int train_r[NIBBLES];
    longint train_cycle[NIBBLES];

    bit [9:0] retrain;
    bit [9:0] preamble_miss;
    bit queue_overflow;
    bit [9:0] event_retrain;
    bit [9:0] event_miss;
    bit event_overflow;

    // registered outputs of the current cycle
    bit [319:0] out_rddata;
    bit [3:0] out_valid;
    bit [39:0] out_gate_en;

    // events of the last step
    bit [NIBBLES-1:0] last_swaps;
    int dropped_updates;
    int wraps_up;
    int wraps_down;
    int refusals;
    int deferrals;
    int clamps;
    int swap_count;
    int prefetch_from_buffer_count;
    int writeback_count;
    int loop_updates;
    int train_updates;
    int misaligned_codes;
    int train_overlaps;
    int early_swaps;
    int loop_on_swap;
    int writeback_overruns;
    int late_swaps;
    int loop_on_buffer_copy;
    int loop_on_macro_load;
    longint shadow_load_cycles[$];
    bit [5:0] shadow_load_tags[$];
    bit shadow_load_from_buffer[$];
    bit trace;

    function new(int window_ui);
      this.window_ui = window_ui;
      this.vwords = (window_ui - 1 + 7) / 8;
      this.cycle = 0;
      foreach (macro[e]) macro[e] = '0;
      reset_state();
      in_reset = 1;
    endfunction

    function void reset_state();
      for (int k = 0; k < NIBBLES; k++) begin
        active[k] = fill_nibble();
        active_tag[k] = '0;
        shadow[k] = '0;
        wbuf[k] = '0;
        last_sample[k] = 0;
        filtered_prev[k] = '0;
        filtered_older[k] = '0;
        span_wait[k] = 0;
        span_start[k] = 0;
        window_prev[k] = '0;
        window_now[k] = '0;
        hold[k] = 0;
        hold_open[k] = -1;
        window_seen[k] = '0;
        train_pending[k] = 0;
        train_match[k] = 0;
        for (int j = 0; j < 4; j++) held_align[k][j] = '0;
      end
      shadow_tag = '0;
      shadow_valid = 0;
      wbuf_tag = '0;
      wbuf_valid = 0;
      ready = 0;
      fill_count = 0;
      queue_tag.delete();
      queue_start.delete();
      queue_id.delete();
      last_pulse_tag = '0;
      head_loaded = 0;
      swapped = '0;
      prefetch_busy = 0;
      prefetch_from_buffer = 0;
      writeback_pending = 0;
      foreach (gate_history[i]) gate_history[i] = '0;
      foreach (dq_history[i]) dq_history[i] = '0;
      foreach (aligned[i, j]) aligned[i][j] = '0;
      loop_pending.delete();
      retrain = '0;
      preamble_miss = '0;
      queue_overflow = 0;
      out_rddata = '0;
      out_valid = '0;
      out_gate_en = '0;
      last_swaps = '0;
    endfunction

    // window phase at an absolute phase number, from accepted gate strobes
    function bit gate_at(longint phase);
      if (phase < 0) return 0;
      if ((phase >> 2) + 60 < cycle || (phase >> 2) > cycle) return 0;
      return gate_history[(phase >> 2) & 63][phase & 3];
    endfunction

    function bit [3:0] window_of(longint c, int coarse);
      bit [3:0] w;
      for (int p = 0; p < 4; p++) w[p] = gate_at(4 * c + p - 12 - coarse);
      return w;
    endfunction

    function int coarse_of(int k);
      return gate_of(active[k]) >> 6;
    endfunction

    // no burst of a nibble can have a window phase in cycle y or y+1 at any coarse position: the
    // accepted cmd_gate had no active phase from absolute phase 4y-15 to 4y-5
    function bit update_clear(longint y);
      for (longint phase = 4 * y - 15; phase <= 4 * y - 5; phase++) if (gate_at(phase)) return 0;
      return 1;
    endfunction

    // nibble k swaps at the end of the next cycle: the head change is loaded and due then, the nibble
    // has not swapped for it, and its window of that cycle, at the c_k it has then, is inactive
    function bit swap_ahead(int k);
      if (queue_tag.size() == 0 || !head_loaded || swapped[k] || cycle + 1 < queue_start[0]) return 0;
      return window_of(cycle + 1, coarse_of(k)) == 0;
    endfunction

    // fine gate position in whole samples
    function int fine_of(int k);
      return (gate_of(active[k]) >> 3) & 7;
    endfunction

    // copy of a tag for nibble k: active, then write-back buffer, then shadow
    function bit find_copy(int k, bit [5:0] tag, output nibble_t value);
      if (active_tag[k] == tag) begin
        value = active[k];
        return 1;
      end
      if (wbuf_tag == tag) begin
        value = wbuf[k];
        return 1;
      end
      if (shadow_tag == tag) begin
        value = shadow[k];
        return 1;
      end
      value = '0;
      return 0;
    endfunction

    // tagged write of nibble fields selected by mask
    function void tagged_write(int k, bit [5:0] tag, nibble_t value, nibble_t mask);
      if (active_tag[k] == tag) active[k] = (active[k] & ~mask) | (value & mask);
      if (wbuf_tag == tag) wbuf[k] = (wbuf[k] & ~mask) | (value & mask);
      if (shadow_tag == tag) shadow[k] = (shadow[k] & ~mask) | (value & mask);
    endfunction

    // rank-store write from a register access, applied at its acknowledge
    function void register_write(bit [5:0] tag, int word, bit [31:0] data);
      entry_t value = '0;
      entry_t mask = '0;
      value[32*word +: 32] = data;
      mask[32*word +: 32] = '1;
      for (int k = 0; k < NIBBLES; k++) begin
        if (mask[76*k +: 76] != '0) tagged_write(k, tag, value[76*k +: 76], mask[76*k +: 76]);
      end
      macro[tag][32*word +: 32] = data;
      // a prefetch already read from the macros still loads the shadow
      if (prefetch_busy && !prefetch_from_buffer && queue_tag.size() > 0 && queue_tag[0] == tag) begin
        for (int k = 0; k < NIBBLES; k++)
          if (mask[76*k +: 76] != '0)
            prefetch_data[k] = (prefetch_data[k] & ~mask[76*k +: 76]) | (value[76*k +: 76] & mask[76*k +: 76]);
      end
    endfunction

    // current copy of a tag for nibble k: active, valid write-back buffer, valid shadow, macros
    function nibble_t current_nibble(bit [5:0] tag, int k);
      if (active_tag[k] == tag) return active[k];
      if (wbuf_valid && wbuf_tag == tag) return wbuf[k];
      if (shadow_valid && shadow_tag == tag) return shadow[k];
      return macro[tag][76*k +: 76];
    endfunction

    // nibbles of a tag that some register copy holds
    function bit [NIBBLES-1:0] held_nibbles(bit [5:0] tag);
      bit [NIBBLES-1:0] held = '0;
      for (int k = 0; k < NIBBLES; k++)
        held[k] = active_tag[k] == tag || (wbuf_valid && wbuf_tag == tag) || (shadow_valid && shadow_tag == tag);
      return held;
    endfunction

    function entry_t current_entry(bit [5:0] tag);
      entry_t e = '0;
      for (int k = 0; k < NIBBLES; k++) e[76*k +: 76] = current_nibble(tag, k);
      return e;
    endfunction

    function bit [31:0] register_read(bit [5:0] tag, int word);
      entry_t e = current_entry(tag);
      return e[32*word +: 32];
    endfunction

    function void clear_sticky();
      retrain = '0;
      preamble_miss = '0;
      queue_overflow = 0;
    endfunction

    // codes of the last swap stay in use up to word f+V-3, f being the first window cycle after it
    function int align_code_for(int k, int j);
      if (hold[k] && (hold_open[k] < 0 || cycle <= hold_open[k] + vwords - 3)) return int'(held_align[k][j]);
      return align_of(active[k], j);
    endfunction

    function void step(bit rst_n, bit [319:0] dq, bit [319:0] dqs, cmd_t cmd, cfg_t cfg);
      bit accept;
      bit [3:0] win_any_mask;
      bit [NIBBLES-1:0] window_active;
      bit [NIBBLES-1:0] swap_now;
      int edge_error[NIBBLES];
      int edge_count[NIBBLES];
      bit [31:0] filtered[NIBBLES];
      nibble_t pre_active[NIBBLES];
      bit [5:0] pre_active_tag[NIBBLES];
      nibble_t pre_wbuf[NIBBLES];
      bit [5:0] pre_wbuf_tag;
      nibble_t pre_shadow[NIBBLES];
      bit [5:0] pre_shadow_tag;
      bit [5:0] head_tag;
      longint head_start;
      longint head_id;
      bit head_present;
      bit writeback_now;
      bit load_shadow;
      nibble_t load_value[NIBBLES];
      loop_update_t landing[$];
      loop_update_t keep[$];
      int pre_coarse[NIBBLES];

      last_swaps = '0;
      event_retrain = '0;
      event_miss = '0;
      event_overflow = 0;
      if (!rst_n) begin
        reset_state();
        in_reset = 1;
        cycle++;
        return;
      end
      in_reset = 0;

      accept = ready && cfg.enable;
      gate_history[cycle & 63] = accept ? cmd.gate : 4'b0000;
      dq_history[cycle & 7] = dq;

      // window of this cycle
      for (int k = 0; k < NIBBLES; k++) begin
        pre_coarse[k] = coarse_of(k);
        window_now[k] = window_of(cycle, pre_coarse[k]);
        window_active[k] = window_now[k] != 0;
        window_seen[k] = {window_seen[k][6:0], window_active[k]};
        if (hold[k] && hold_open[k] < 0 && window_active[k]) hold_open[k] = cycle;
      end

      // edge detection
      for (int k = 0; k < NIBBLES; k++) begin
        bit [31:0] s = dqs[32*k +: 32];
        bit [33:0] ext = {1'b0, s, last_sample[k]};
        bit [31:0] t;
        for (int i = 0; i < 31; i++) filtered[k][i] = majority(ext[i], ext[i+1], ext[i+2]);
        filtered[k][31] = s[31];
        t[0] = filtered[k][0] ^ filtered_prev[k][31];
        for (int i = 1; i < 32; i++) t[i] = filtered[k][i] ^ filtered[k][i-1];
        edge_error[k] = 0;
        edge_count[k] = 0;
        for (int u = 0; u < 8; u++) begin
          bit [3:0] ui = t[4*u +: 4];
          if (window_now[k][u/2] && $countones(ui) == 1) begin
            int q = 0;
            for (int i = 0; i < 4; i++) if (ui[i]) q = i;
            edge_error[k] += 2 * q - 3;
            edge_count[k]++;
          end
        end
      end

      // loop launch
      if (cfg.track_en && ready) begin
        for (int k = 0; k < NIBBLES; k++) begin
          if (edge_count[k] > 0) begin
            loop_update_t u;
            u.land = cycle + 3;
            u.nibble = k;
            u.tag = active_tag[k];
            u.error = edge_error[k];
            loop_pending.push_back(u);
          end
        end
      end

      // preamble search of a burst that started in the cycle before
      // the span starts 16-g samples before sample 8F and can reach into the next cycle, so the
      // search runs one cycle after the burst's first window cycle.
      for (int k = 0; k < NIBBLES; k++) begin
        if (span_wait[k]) begin
          bit [95:0] both = {filtered[k], filtered_prev[k], filtered_older[k]};
          int start = span_start[k];
          int rise = -1;
          bit fall_ok = 0;
          bit rise_ok = 0;
          span_wait[k] = 0;
          for (int i = 0; i < 24; i++) begin
            bit tr = both[start+i] ^ both[start+i-1];
            if (rise < 0 && tr && both[start+i]) rise = i;
          end
          if (rise >= 0) begin
            for (int i = rise + 3; i <= rise + 5; i++)
              if (i < 24 && (both[start+i] ^ both[start+i-1]) && !both[start+i]) fall_ok = 1;
            for (int i = rise + 7; i <= rise + 9; i++)
              if (i < 24 && (both[start+i] ^ both[start+i-1]) && both[start+i]) rise_ok = 1;
          end
          // of several searches that reach one update edge the last match makes the update, with its
          // tag and r, and a miss leaves an earlier match waiting for its write
          if (fall_ok && rise_ok) begin
            train_match[k] = 1;
            train_r[k] = rise;
            train_tag[k] = search_tag[k];
          end
          if (!(fall_ok && rise_ok)) begin
            preamble_miss[k] = 1;
            event_miss[k] = 1;
          end
        end
      end

      // preamble detection launch
      if (cfg.train_en && ready) begin
        for (int k = 0; k < NIBBLES; k++) begin
          bit [7:0] history = {window_now[k], window_prev[k]};
          for (int p = 0; p < 4; p++) begin
            // window phases F-3 to F-1 inactive
            bit clear = history[4 + p - 3 +: 3] == 3'b000;
            if (window_now[k][p] && clear) begin
              if (train_pending[k]) train_overlaps++;
              train_pending[k] = 1;
              search_tag[k] = active_tag[k];
              train_cycle[k] = cycle;
              // span index in {next, this, previous cycle}
              span_wait[k] = 1;
              span_start[k] = 16 + 8 * p + fine_of(k);
            end
          end
        end
      end

      // alignment of word of this cycle
      for (int i = 0; i < LANES; i++) begin
        int k = i / 4;
        int d = align_code_for(k, i % 4);
        bit [31:0] stream;
        for (int back = 0; back < 4; back++)
          stream[8*(3-back) +: 8] = (cycle >= back) ? dq_history[(cycle - back) & 7][8*i +: 8] : 8'h00;
        if (d >= window_ui) misaligned_codes++;
        aligned[cycle & 7][i] = 8'(stream >> (24 - d));
        code_used[cycle & 7][i] = 5'(d);
      end

      // state before the edge
      for (int k = 0; k < NIBBLES; k++) begin
        pre_active[k] = active[k];
        pre_active_tag[k] = active_tag[k];
        pre_wbuf[k] = wbuf[k];
        pre_shadow[k] = shadow[k];
      end
      pre_wbuf_tag = wbuf_tag;
      pre_shadow_tag = shadow_tag;

      head_present = queue_tag.size() > 0;
      head_tag = head_present ? queue_tag[0] : '0;
      head_start = head_present ? queue_start[0] : 0;
      head_id = head_present ? queue_id[0] : -1;
      writeback_now = writeback_pending && writeback_cycle == cycle;

      // swaps at this edge
      // a swap that falls due before its prefetch has landed is counted, and waits for it
      swap_now = '0;
      if (head_present) begin
        for (int k = 0; k < NIBBLES; k++) begin
          if (!swapped[k] && cycle >= head_start && !window_active[k]) begin
            if (head_loaded) swap_now[k] = 1;
            else early_swaps++;
          end
        end
      end

      // prefetch load at this edge
      load_shadow = 0;
      if (prefetch_busy) begin
        load_shadow = 1;
        for (int k = 0; k < NIBBLES; k++)
          load_value[k] = prefetch_from_buffer ? pre_wbuf[k] : prefetch_data[k];
      end

      // write-back at this edge uses the buffer before the edge
      if (writeback_now) begin
        entry_t row = '0;
        for (int k = 0; k < NIBBLES; k++) row[76*k +: 76] = pre_wbuf[k];
        macro[pre_wbuf_tag] = row;
        writeback_pending = 0;
        writeback_count++;
      end

      // loads
      for (int k = 0; k < NIBBLES; k++) begin
        if (swap_now[k] && writeback_pending) writeback_overruns++;
        if (swap_now[k] && cycle > head_start + 2) late_swaps++;
        if (swap_now[k]) begin
          active[k] = pre_shadow[k];
          active_tag[k] = pre_shadow_tag;
          wbuf[k] = pre_active[k];
          wbuf_tag = pre_active_tag[k];
          for (int j = 0; j < 4; j++) held_align[k][j] = 5'(align_of(pre_active[k], j));
          swap_count++;
        end
      end
      last_swaps = swap_now;
      if (load_shadow) begin
        shadow_load_cycles.push_back(cycle);
        shadow_load_tags.push_back(head_tag);
        shadow_load_from_buffer.push_back(prefetch_from_buffer);
        if (shadow_load_cycles.size() > 64) begin
          void'(shadow_load_cycles.pop_front());
          void'(shadow_load_tags.pop_front());
          void'(shadow_load_from_buffer.pop_front());
        end
        for (int k = 0; k < NIBBLES; k++) shadow[k] = load_value[k];
        shadow_tag = head_tag;
        shadow_valid = 1;
        head_loaded = 1;
        prefetch_busy = 0;
      end

      // loop updates landing at this edge
      foreach (loop_pending[i]) begin
        if (loop_pending[i].land == cycle) landing.push_back(loop_pending[i]);
        else keep.push_back(loop_pending[i]);
      end
      loop_pending = keep;
      foreach (landing[i]) begin
        loop_update_t u = landing[i];
        int k = u.nibble;
        nibble_t source;
        nibble_t value;
        nibble_t mask;
        bit found;
        int integ;
        int delta;
        int code;
        int due;
        bit limits_ok;
        bit gap;
        found = 0;
        if (pre_active_tag[k] == u.tag) begin
          source = pre_active[k];
          found = 1;
        end else if (pre_wbuf_tag == u.tag) begin
          source = pre_wbuf[k];
          found = 1;
        end else if (pre_shadow_tag == u.tag) begin
          source = pre_shadow[k];
          found = 1;
        end
        if (!found) begin
          dropped_updates++;
          continue;
        end
        if (swap_now[k] && pre_active_tag[k] == u.tag) loop_on_swap++;
        if (load_shadow && head_tag == u.tag) begin
          if (prefetch_from_buffer) loop_on_buffer_copy++;
          else loop_on_macro_load++;
        end
        integ = saturate(integ_of(source) + (u.error <<< cfg.ki), -512, 511);
        delta = (((u.error <<< cfg.kp) + 4) >>> 3) + ((integ + 128) >>> 8);
        code = delay_of(source) - delta;
        due = (code >= 512) ? 1 : (code < 256) ? -1 : 0;
        limits_ok = 1;
        for (int j = 0; j < 4; j++) begin
          int stepped = align_of(source, j) + due;
          if (stepped < 0 || stepped > window_ui - 1) limits_ok = 0;
        end
        // window of cycles c+1 to c+3, the landing cycle being c+3
        gap = window_seen[k][2:0] == 3'b000;
        value = source;
        if (due != 0 && gap && limits_ok) begin
          value = with_delay(value, code - 256 * due);
          for (int j = 0; j < 4; j++) value = with_align(value, j, align_of(source, j) + due);
          if (due > 0) wraps_up++;
          else wraps_down++;
        end else begin
          if (due != 0 && !limits_ok) begin
            retrain[k] = 1;
            event_retrain[k] = 1;
            refusals++;
          end else if (due != 0) begin
            deferrals++;
          end
          if (code < 0 || code > 1023) begin
            retrain[k] = 1;
            event_retrain[k] = 1;
            clamps++;
          end
          value = with_delay(value, saturate(code, 0, 1023));
        end
        value = with_integ(value, integ);
        if (trace)
          $display("model %0d: loop nibble %0d tag %0d e %0d integ %0d->%0d delay %0d code %0d stored %0d align %0d",
                   cycle, k, u.tag, u.error, integ_of(source), integ, delay_of(source), code, delay_of(value),
                   align_of(value, 0));
        mask = '0;
        mask[75:28] = '1;
        mask[65:58] = '0;
        tagged_write(k, u.tag, value, mask);
        loop_updates++;
      end

      // preamble updates at the first cycle after the burst start with an inactive window. A tag that
      // is active after the edge also waits until no burst can have a window phase in this cycle or the
      // next at any coarse position. Without a match waiting, the last search's tag decides when the
      // search is dropped, as in the RTL.
      for (int k = 0; k < NIBBLES; k++) begin
        bit [5:0] pending_tag = train_match[k] ? train_tag[k] : search_tag[k];
        if (train_pending[k] && cycle > train_cycle[k] && !window_active[k]
            && (active_tag[k] != pending_tag || update_clear(cycle))) begin
          train_pending[k] = 0;
          if (train_match[k]) begin
            nibble_t source;
            nibble_t mask = '0;
            bit found = 0;
            if (pre_active_tag[k] == train_tag[k]) begin
              source = pre_active[k];
              found = 1;
            end else if (pre_wbuf_tag == train_tag[k]) begin
              source = pre_wbuf[k];
              found = 1;
            end else if (pre_shadow_tag == train_tag[k]) begin
              source = pre_shadow[k];
              found = 1;
            end
            if (found) begin
              mask[65:58] = '1;
              tagged_write(k, train_tag[k],
                           with_gate(source, saturate(gate_of(source) + 8 * (train_r[k] - 8), 0, 255)), mask);
              train_updates++;
            end else begin
              dropped_updates++;
            end
          end
          train_match[k] = 0;
        end
      end

      // held alignment codes
      for (int k = 0; k < NIBBLES; k++) begin
        if (hold[k] && hold_open[k] >= 0 && cycle >= hold_open[k] + vwords - 3) hold[k] = 0;
        if (swap_now[k]) begin
          hold[k] = 1;
          hold_open[k] = -1;
        end
      end

      // change queue
      if (head_present) begin
        swapped |= swap_now;
        if (&swapped) begin
          void'(queue_tag.pop_front());
          void'(queue_start.pop_front());
          void'(queue_id.pop_front());
          swapped = '0;
          head_loaded = 0;
          wbuf_valid = 1;
          writeback_pending = 1;
          writeback_cycle = cycle + 3;
        end
      end
      if (accept && cmd.rank_valid) begin
        if (cmd.rank != last_pulse_tag) begin
          if (queue_tag.size() >= QUEUE_DEPTH) begin
            queue_overflow = 1;
            event_overflow = 1;
          end else begin
            queue_tag.push_back(cmd.rank);
            queue_start.push_back(cycle + longint'(cmd.lead));
            queue_id.push_back(next_queue_id);
            next_queue_id++;
          end
        end
        last_pulse_tag = cmd.rank;
      end

      // prefetch start, loaded at the end of the next cycle
      if (head_present && queue_id.size() > 0 && queue_id[0] == head_id && !head_loaded
          && !prefetch_busy && !writeback_now) begin
        prefetch_busy = 1;
        prefetch_from_buffer = wbuf_valid && pre_wbuf_tag == head_tag;
        if (prefetch_from_buffer) prefetch_from_buffer_count++;
        for (int k = 0; k < NIBBLES; k++) prefetch_data[k] = macro_nibble(head_tag, k);
      end

      // reset fill
      if (!ready) begin
        macro[fill_count] = fill_entry();
        fill_count++;
        if (fill_count == FILL_CYCLES) ready = 1;
      end

      // outputs of the next cycle
      out_valid = (cycle >= 6 + vwords) ? gate_history[(cycle - 6 - vwords) & 63] : 4'b0000;
      for (int i = 0; i < LANES; i++) begin
        bit [7:0] word = (cycle >= 3) ? aligned[(cycle - 3) & 7][i] : 8'h00;
        for (int p = 0; p < 4; p++)
          out_rddata[8*i + 2*p +: 2] = out_valid[p] ? word[2*p +: 2] : 2'b00;
      end
      // the enable of the next cycle shows the window of the cycle after it at the c_k of that cycle, so a
      // swap at the end of the next cycle gives it the shadow's c_k. A rank-store write that lands at the
      // end of the next cycle is not seen, and the bench hands the model such a write only later.
      for (int k = 0; k < NIBBLES; k++) begin
        bit [3:0] ahead;
        int coarse = swap_ahead(k) ? gate_of(shadow[k]) >> 6 : coarse_of(k);
        for (int p = 0; p < 4; p++) ahead[p] = gate_at(4 * (cycle + 2) + p - 12 - coarse);
        out_gate_en[4*k +: 4] = ahead;
      end

      // state carried to the next cycle
      for (int k = 0; k < NIBBLES; k++) begin
        last_sample[k] = dqs[32*k + 31];
        filtered_older[k] = filtered_prev[k];
        filtered_prev[k] = filtered[k];
        window_prev[k] = window_now[k];
      end
      cycle++;
    endfunction

    function nibble_t macro_nibble(bit [5:0] tag, int k);
      return macro[tag][76*k +: 76];
    endfunction

    // pin views
    function bit [279:0] pin_trim();
      bit [279:0] value;
      for (int k = 0; k < NIBBLES; k++) value[28*k +: 28] = active[k][27:0];
      return value;
    endfunction

    function bit [99:0] pin_delay();
      bit [99:0] value;
      for (int k = 0; k < NIBBLES; k++) value[10*k +: 10] = active[k][57:48];
      return value;
    endfunction

    function bit [79:0] pin_gate_code();
      bit [79:0] value;
      for (int k = 0; k < NIBBLES; k++) value[8*k +: 8] = active[k][65:58];
      return value;
    endfunction

    function bit [319:0] pin_rddata();
      return in_reset ? '0 : out_rddata;
    endfunction

    function bit [3:0] pin_valid();
      return in_reset ? '0 : out_valid;
    endfunction

    function bit [39:0] pin_gate_en();
      return in_reset ? '0 : out_gate_en;
    endfunction
  endclass

  // read decoder, register block and partition of one subchannel
  class rdp_subchannel_model;
    rdp_partition_model part;
    int window_ui;
    int vwords;
    longint cycle;

    bit [31:0] ctrl;
    cfg_t applied;
    bit [31:0] events;
    bit dropped_read;
    bit bad_cs;
    bit init_complete;

    // internal enable of the partition and the decoder (cfg_enable), which outlasts the written enable
    // while the decoder holds an accepted burst
    bit enabled;
    longint hold_until;
    bit written_prev;
    int tracked_disables;

    int rl_active;
    longint line_busy_until;
    bit [3:0] sched_gate[64];
    bit sched_pulse[64];
    bit [5:0] sched_rank[64];
    bit [4:0] sched_lead[64];
    bit in_burst;
    int burst_phases;
    bit late_first;
    bit late_bad_cs;

    // served bursts for the plant: first gate cycle, phase, tag, enable cycle
    longint burst_gate_cycle[$];
    int burst_phase[$];
    bit [5:0] burst_tag[$];
    longint burst_enable_cycle[$];
    int burst_latency[$];
    int served_bursts;
    int dropped_bursts;
    int bad_cs_bursts;

    function new(int window_ui);
      this.window_ui = window_ui;
      this.vwords = (window_ui - 1 + 7) / 8;
      part = new(window_ui);
      cycle = 0;
      in_burst = 0;
      burst_phases = 0;
      late_first = 0;
      late_bad_cs = 0;
      reset_domain();
    endfunction

    function void reset_domain();
      ctrl = CTRL_RESET;
      applied = cfg_t'(0);
      applied.kp = ctrl[4:3];
      applied.ki = ctrl[6:5];
      dropped_read = 0;
      bad_cs = 0;
      init_complete = 0;
      enabled = 0;
      hold_until = -1;
      written_prev = 0;
      rl_active = 8;
      line_busy_until = -1;
      foreach (sched_gate[i]) begin
        sched_gate[i] = '0;
        sched_pulse[i] = 0;
        sched_rank[i] = '0;
        sched_lead[i] = '0;
      end
    endfunction

    function int ctrl_latency();
      return int'(ctrl[20:16]);
    endfunction

    // enable and gains reach the partition only while it is disabled or neither tracking nor training
    function bit quiet();
      return !applied.enable || (!applied.track_en && !applied.train_en);
    endfunction

    function cfg_t cfg();
      cfg_t c = applied;
      if (quiet()) begin
        c.enable = ctrl[0];
        c.kp = ctrl[4:3];
        c.ki = ctrl[6:5];
      end
      c.track_en = ctrl[1];
      c.train_en = ctrl[2];
      return c;
    endfunction

    function bit [31:0] status();
      bit [31:0] value = '0;
      value[0] = part.ready;
      value[1] = part.queue_overflow;
      value[2] = dropped_read;
      value[3] = bad_cs;
      value[13:4] = part.retrain;
      value[25:16] = part.preamble_miss;
      return value;
    endfunction

    // enable write taken from the cycle in which the pins show it
    // dfi_init_complete falls two cycles after a disable reaches the register block and rises three
    // cycles after an enable, so from that cycle on the model is exact. A disable leaves the internal
    // enable to the drain.
    function void adopt_enable(bit value);
      ctrl[0] = value;
      if (value) begin
        applied.enable = 1;
        enabled = 1;
      end
      init_complete = part.ready && enabled && value;
    endfunction

    function void clear_status();
      dropped_read = 0;
      bad_cs = 0;
      part.clear_sticky();
    endfunction

    // one DFI cycle, with the inputs of that cycle
    // bursts are framed by the DFI stream alone, so the framing goes on through a reset and the
    // rest of a burst cut by it is never taken for a first phase
    // The decoder registers the DFI inputs and judges a first phase one cycle later. A first phase
    // in the last cycle of the reset is therefore judged out of reset, and is dropped as a read
    // while not ready (random seed 168).
    function void step(bit rst_n, bit [3:0] en, bit [31:0] cs, bit [319:0] dq, bit [319:0] dqs);
      cmd_t cmd;
      events = '0;
      if (!rst_n) begin
        reset_domain();
        late_first = 0;
        for (int p = 0; p < 4; p++) begin
          if (!en[p]) in_burst = 0;
          else if (!in_burst || burst_phases == 8) begin
            in_burst = 1;
            burst_phases = 1;
            late_first = 1;
            late_bad_cs = !onehot8(cs[8*p +: 8]);
          end else begin
            burst_phases++;
          end
        end
        part.step(0, dq, dqs, '0, '0);
        cycle++;
        return;
      end

      // first phase of the last reset cycle, judged while not ready
      if (late_first) begin
        if (late_bad_cs) begin
          bad_cs = 1;
          events[3] = 1;
          bad_cs_bursts++;
        end
        dropped_read = 1;
        events[2] = 1;
        dropped_bursts++;
        late_first = 0;
      end

      // configuration of this cycle and the enable of the next
      // the partition stays enabled while the written enable, dfi_init_complete or the decoder keeps
      // it so: the decoder is busy in the cycle after a first phase found while enabled, accepted or
      // not, and from an accepted burst's judgement to its last gate cycle
      applied = cfg();
      applied.enable = enabled;
      if (written_prev && !ctrl[0] && !quiet()) tracked_disables++;
      written_prev = ctrl[0];
      if (quiet()) enabled = ctrl[0] || init_complete || cycle <= hold_until;

      cmd.rank_valid = sched_pulse[cycle & 63];
      cmd.rank = sched_rank[cycle & 63];
      cmd.lead = sched_lead[cycle & 63];
      cmd.gate = sched_gate[cycle & 63];
      sched_pulse[cycle & 63] = 0;
      sched_gate[cycle & 63] = '0;
      part.step(1, dq, dqs, cmd, applied);
      events[1] |= part.event_overflow;
      events[13:4] |= part.event_retrain;
      events[25:16] |= part.event_miss;

      // decoder
      // a first phase is judged in the next cycle, with the readiness and enable of that cycle
      if (rl_active != ctrl_latency() && cycle > line_busy_until) rl_active = ctrl_latency();
      for (int p = 0; p < 4; p++) begin
        if (!en[p]) begin
          in_burst = 0;
          burst_phases = 0;
        end else if (!in_burst || burst_phases == 8) begin
          bit [7:0] select = cs[8*p +: 8];
          in_burst = 1;
          burst_phases = 1;
          if (enabled && cycle + 1 > hold_until) hold_until = cycle + 1;
          // a bad chip select while not ready or not enabled sets both sticky bits
          if (!onehot8(select)) begin
            bad_cs = 1;
            events[3] = 1;
            bad_cs_bursts++;
          end
          if (!(part.ready && enabled)) begin
            dropped_read = 1;
            events[2] = 1;
            dropped_bursts++;
          end else if (onehot8(select)) begin
            longint pulse = cycle + 2;
            longint first = 4 * (cycle + rl_active) + p;
            bit [5:0] tag = {ctrl[10:8], 3'(onehot_index(select))};
            sched_pulse[pulse & 63] = 1;
            sched_rank[pulse & 63] = tag;
            sched_lead[pulse & 63] = 5'(rl_active - 2);
            for (int a = 0; a < 8; a++) sched_gate[((first + a) >> 2) & 63][(first + a) & 3] = 1;
            if (cycle + rl_active + 2 > line_busy_until) line_busy_until = cycle + rl_active + 2;
            if (cycle + rl_active + ((p > 0) ? 2 : 1) > hold_until) hold_until = cycle + rl_active + ((p > 0) ? 2 : 1);
            burst_gate_cycle.push_back(cycle + rl_active);
            burst_phase.push_back(p);
            burst_tag.push_back(tag);
            burst_enable_cycle.push_back(cycle);
            burst_latency.push_back(rl_active);
            served_bursts++;
          end
        end else begin
          burst_phases++;
        end
      end

      init_complete = part.ready && applied.enable && ctrl[0];
      cycle++;
    endfunction

    // register access outcome in the DFI domain
    function bit csr_error(bit write, bit [13:0] offset, bit [31:0] data, bit [3:0] strobe);
      if (!part.ready) return 1;
      if (write && strobe != 4'hF) return 1;
      if (offset >= 14'h2000) begin
        if (offset[6:2] >= ENTRY_WORDS) return 1;
        if (write && ctrl[1]) return 1;
        return 0;
      end
      if (write && offset[13:2] == 0) begin
        int latency = int'(data[20:16]);
        if (latency < 8 || latency > 18) return 1;
      end
      return 0;
    endfunction

    function bit [31:0] csr_read(bit [13:0] offset);
      if (offset >= 14'h2000) return part.register_read(6'(offset[12:7]), int'(offset[6:2]));
      if (offset[13:2] == 0) return ctrl;
      if (offset[13:2] == 1) return status();
      return '0;
    endfunction

    function void csr_write(bit [13:0] offset, bit [31:0] data);
      if (offset >= 14'h2000) begin
        part.register_write(6'(offset[12:7]), int'(offset[6:2]), data);
      end else if (offset[13:2] == 0) begin
        ctrl = data & 32'h001F_077F;
      end else if (offset[13:2] == 1) begin
        clear_status();
      end
    endfunction
  endclass

endpackage

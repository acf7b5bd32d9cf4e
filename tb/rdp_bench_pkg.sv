package rdp_bench_pkg;
  import rdp_model_pkg::*;
  import rdp_plant_pkg::*;

  // the design's default window, read here because the bench never overrides it
  localparam int ALIGN_WINDOW_UI = 16;
  localparam int VWORDS = (ALIGN_WINDOW_UI - 1 + 7) / 8;
  localparam int SUB = SUBCHANNELS;
  localparam int SYNC_CYCLES = 50;
  localparam int RESET_STAGES = 5;
  localparam int HISTORY = 16384;

  class rdp_bench;

  bit rst_apb_recent = 0;
  bit expect_success_next = 0;
  int apb_accesses = 0;
  int apb_errors_seen = 0;
  longint access_start;
  bit watchdog_hit = 0;
  bit pin_rst_dfi_n;
  bit [2559:0] dut_rddata;
  bit [31:0] dut_valid;
  bit [2239:0] dut_trim;
  bit [799:0] dut_delay;
  bit [639:0] dut_gate_code;
  bit [319:0] dut_gate_en;
  bit [7:0] dut_init;
  bit [2559:0] drive_dq;
  bit [2559:0] drive_dqs;
  bit [31:0] drive_en;
  bit [255:0] drive_cs;

  // bench state
  string test_name;
  int seed;
  longint cycle = 0;
  int failures = 0;
  int reported = 0;
  int report_limit = 25;
  int checks = 0;
  bit finished = 0;
  longint watchdog_cycles = 30000;

  rdp_subchannel_model sub[SUB];
  rdp_plant plant[SUB];

  // random streams of the test process and of on_cycle
  rdp_random scenario;
  rdp_random traffic;

  // stimulus requests
  typedef struct {
    longint start;
    int rank;
    bit bad_cs;
  } request_t;
  request_t requests[SUB][$];
  longint last_request_start[SUB];
  int last_request_tag[SUB];
  bit [2:0] bench_fsp[SUB];
  bit junk_cs = 0;
  bit rules_waived = 0;
  bit overflow_allowed = 0;
  bit expect_lock = 0;
  // runs in which several preamble searches of a nibble reach one update edge by design
  bit train_overlap_allowed = 0;
  bit [31:0] status_seen[SUB];
  bit status_read[SUB];
  int rule_violations = 0;
  int waived_violations = 0;
  longint last_gate_phase[SUB];
  int last_gate_tag[SUB];

  // hazards met in the run, counted as they happen
  int hazard_rank_switch_tight = 0;
  int hazard_swap_shortest_lead = 0;
  int hazard_preamble_miss = 0;
  int hazard_ui_wrap = 0;
  int hazard_queue_limit = 0;
  int hazard_dfi_reset = 0;
  int hazard_apb_reset = 0;
  int hazard_low_edge = 0;
  int hazard_high_edge = 0;
  bit pin_rst_apb_n = 0;
  bit apb_reset_prev = 1;

  // reset tracking
  bit pin_history[16];
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  int reset_entries = 0;
  bit model_rst_n = 0;
  bit ready_hist[SUB][HISTORY];
  bit init_hist[SUB][HISTORY];
  bit [3:0] valid_hist[SUB][HISTORY];
  bit [39:0] gate_en_hist[SUB][HISTORY];

  // outstanding register access seen by the DFI-side checks
  bit watch_active = 0;
  int watch_sub;
  int watch_kind;
  bit [5:0] watch_tag;
  int watch_word;
  bit [31:0] watch_first;
  bit [31:0] watch_changed;
  bit [31:0] watch_events;
  bit [31:0] watch_values[$];
  longint watch_reset_switch = -1;
  bit pending_write = 0;
  int pending_sub;
  bit [5:0] pending_tag;
  int pending_word;
  bit [31:0] pending_data;
  bit enable_pending[SUB];
  bit enable_new[SUB];
  bit [31:0] enable_data[SUB];
  bit [31:0] status_fuzzy[SUB];

  // CTRL write whose cycle at the register block the run has placed
  bit ctrl_timed[SUB];
  longint ctrl_land_cycle[SUB];
  bit [31:0] ctrl_land_data[SUB];

  // figures
  longint full_window_start = -1;
  longint full_window_cycles = 0;
  longint best_window_cycles = 0;
  longint best_window_bits = 0;
  longint window_bits = 0;
  int latency_max = -1;
  int top_code_lanes = 0;
  int integrity_bursts = 0;
  int integrity_lanes = 0;
  int disturbed_lanes = 0;
  int unlocked_lanes = 0;
  int swap_worst = -1;
  string swap_worst_where = "";
  int swap_measured = 0;
  bit measure_swaps = 0;

  // swap measurement per subchannel and nibble
  longint swap_last_beat[SUB][NIBBLES];
  bit [27:0] swap_target_trim[SUB][NIBBLES];
  bit swap_waiting[SUB][NIBBLES];

  // checks against the plant's own timing
  bit strict_integrity = 0;
  int strict_lanes = 0;
  bit watch_wraps = 0;
  int wraps_seen[SUB][NIBBLES];
  bit beyond_seen[SUB][NIBBLES];
  int delay_prev[SUB][NIBBLES];
  bit [7:0] window_ring[SUB][NIBBLES];
  bit check_gate_phases = 0;
  int gate_phase_cycles = 0;
  bit [3:0] gate_first_phases[SUB];
  bit [3:0] strobe_prev[SUB][NIBBLES];
  longint lock_from = -1;
  int lock_limit = 40;
  bit lock_reached[SUB][NIBBLES];
  real lock_worst = 0.0;
  real lock_acquire_worst = 0.0;
  int lock_samples = 0;

  // delay code held at the top of its range
  int hold_sub = -1;
  int hold_nibble = 0;
  int hold_cycles = 0;

  // cycle in which a nibble's trim pins first change
  int probe_sub = -1;
  int probe_nibble = 0;
  bit [27:0] probe_base;
  longint probe_cycle = -1;

  // expected codes written by the bench, per subchannel and tag
  entry_t written[SUB][64];

  function void fail(string what);
    failures++;
    if (reported < report_limit) $display("MISMATCH cycle %0d: %s", cycle, what);
    reported++;
  endfunction

  function void note(string what);
    $display("[%0d] %s", cycle, what);
  endfunction


  // reset values of a subchannel's outputs
  function bit shows_reset(int s);
    if (dut_rddata[320*s +: 320] != '0) return 0;
    if (dut_valid[4*s +: 4] != '0) return 0;
    if (dut_gate_en[40*s +: 40] != '0) return 0;
    if (dut_init[s]) return 0;
    for (int k = 0; k < NIBBLES; k++) begin
      if (dut_delay[100*s + 10*k +: 10] != 10'(FILL_DELAY)) return 0;
      if (dut_gate_code[80*s + 8*k +: 8] != '0) return 0;
      for (int j = 0; j < 4; j++) if (dut_trim[280*s + 28*k + 7*j +: 7] != 7'(FILL_TRIM)) return 0;
    end
    return 1;
  endfunction

  // alternative code view with an outstanding rank-store write applied
  function nibble_t pending_view(int s, int k);
    nibble_t value = sub[s].part.active[k];
    entry_t data = '0;
    entry_t mask = '0;
    if (!pending_write || pending_sub != s || sub[s].part.active_tag[k] != pending_tag) return value;
    data[32*pending_word +: 32] = pending_data;
    mask[32*pending_word +: 32] = '1;
    return (value & ~mask[76*k +: 76]) | (data[76*k +: 76] & mask[76*k +: 76]);
  endfunction

  function void compare_outputs(int s);
    string text;
    bit [319:0] exp_data = sub[s].part.pin_rddata();
    bit [319:0] got_data = dut_rddata[320*s +: 320];
    checks++;
    if (got_data !== exp_data) begin
      for (int i = 0; i < LANES; i++) begin
        if (got_data[8*i +: 8] !== exp_data[8*i +: 8]) begin
          fail($sformatf("subchannel %0d dfi_rddata lane %0d expected %02h got %02h (valid %b)", s, i,
                         exp_data[8*i +: 8], got_data[8*i +: 8], sub[s].part.pin_valid()));
          break;
        end
      end
    end
    if (dut_valid[4*s +: 4] !== sub[s].part.pin_valid())
      fail($sformatf("subchannel %0d dut_valid expected %b got %b", s, sub[s].part.pin_valid(),
                     dut_valid[4*s +: 4]));
    if (dut_gate_en[40*s +: 40] !== sub[s].part.pin_gate_en() && sub[s].part.trace) begin
      string tags = "";
      for (int k = 0; k < NIBBLES; k++) tags = {tags, $sformatf(" %0d/%0d", sub[s].part.active_tag[k], sub[s].part.coarse_of(k))};
      $display("trace %0d: tags/coarse%s queue %p starts %p swapped %b", cycle, tags, sub[s].part.queue_tag,
               sub[s].part.queue_start, sub[s].part.swapped);
      for (int c = cycle - 14; c <= cycle; c++) $display("  gate %0d: %b", c, sub[s].part.gate_history[c % 64]);
    end
    if (dut_gate_en[40*s +: 40] !== sub[s].part.pin_gate_en())
      fail($sformatf("subchannel %0d ana_gate_en expected %h got %h", s, sub[s].part.pin_gate_en(),
                     dut_gate_en[40*s +: 40]));
    for (int k = 0; k < NIBBLES; k++) begin
      nibble_t expected = sub[s].part.active[k];
      nibble_t alternative;
      bit [27:0] got_trim = dut_trim[280*s + 28*k +: 28];
      bit [9:0] got_delay = dut_delay[100*s + 10*k +: 10];
      bit [7:0] got_gate = dut_gate_code[80*s + 8*k +: 8];
      if (got_trim === expected[27:0] && got_delay === expected[57:48] && got_gate === expected[65:58]) continue;
      alternative = pending_view(s, k);
      if (got_trim !== expected[27:0] && got_trim !== alternative[27:0])
        fail($sformatf("subchannel %0d ana_dq_trim nibble %0d expected %07h got %07h", s, k, expected[27:0],
                       got_trim));
      if (got_delay !== expected[57:48] && got_delay !== alternative[57:48])
        fail($sformatf("subchannel %0d ana_dqs_delay nibble %0d expected %0d got %0d", s, k, expected[57:48],
                       got_delay));
      if (got_gate !== expected[65:58] && got_gate !== alternative[65:58])
        fail($sformatf("subchannel %0d ana_gate_code nibble %0d expected %0d got %0d", s, k, expected[65:58],
                       got_gate));
    end
    if (dut_init[s] !== sub[s].init_complete) begin
      // the whole CTRL word has landed by then, so a tracking enable written with it counts from here
      if (enable_pending[s] && dut_init[s] === (sub[s].part.ready && enable_new[s])) begin
        sub[s].csr_write(14'h0000, enable_data[s]);
        sub[s].adopt_enable(enable_new[s]);
      end else begin
        fail($sformatf("subchannel %0d dfi_init_complete expected %b got %b", s, sub[s].init_complete,
                       dut_init[s]));
      end
    end
  endfunction

  // gate enable of nibble k in cycles from..to against bursts whose first phases were on cmd_gate at the
  // absolute phases firsts, each at its coarse position: the enable of cycle c is high on phase p exactly
  // when phase 4(c+1)+p lies in one of the bursts' windows. Returns the number of cycles that differ.
  function int check_enable_bursts(int s, int k, longint from, longint to, longint firsts[$], int coarse[$],
                                   string what);
    int wrong = 0;
    for (longint c = from; c <= to; c++) begin
      bit [3:0] expected = '0;
      bit [3:0] got = gate_en_hist[s][c % HISTORY][4*k +: 4];
      for (int p = 0; p < 4; p++)
        foreach (firsts[b])
          if (4 * (c + 1) + p >= firsts[b] + 12 + coarse[b] && 4 * (c + 1) + p < firsts[b] + 20 + coarse[b]) expected[p] = 1;
      if (got !== expected) begin
        if (wrong == 0)
          fail($sformatf("%s: subchannel %0d nibble %0d ana_gate_en in cycle %0d %b, expected %b", what, s, k, c, got,
                         expected));
        wrong++;
      end
    end
    return wrong;
  endfunction

  // end-to-end data of delivered bursts
  // a lane is checked when its data kept one offset through the burst and every word of the burst
  // was aligned at the code that this offset needs, so a rank that the strobe has drifted away
  // from is counted and left to the model comparison.
  function void check_integrity(int s);
    foreach (plant[s].bursts[b]) begin
      rdp_plant_burst burst = plant[s].bursts[b];
      longint first_out = burst.gate_cycle + 7 + VWORDS;
      longint phase0 = 4 * first_out + burst.phase;
      if (cycle != first_out + 2) continue;
      if (burst.enable_cycle + burst.latency + 7 + VWORDS != first_out) fail("read latency arithmetic");
      integrity_bursts++;
      for (int i = 0; i < LANES; i++) begin
        bit locked = 1;
        if (strict_integrity && (!trained[s][burst.tag] || burst.disturbed[i])) begin
          fail($sformatf("subchannel %0d lane %0d: burst enabled in cycle %0d not sent at one offset", s, i,
                         burst.enable_cycle));
          continue;
        end
        if (!trained[s][burst.tag]) continue;
        if (burst.disturbed[i]) begin
          disturbed_lanes++;
          continue;
        end
        for (int j = 0; j < 16; j++) if (burst.presented[i][j] < 0) locked = 0;
        if (!locked) begin
          if (strict_integrity) fail($sformatf("subchannel %0d lane %0d: beats of a burst never sent", s, i));
          disturbed_lanes++;
          continue;
        end
        for (int j = 0; j < 16; j += 2) begin
          longint word = ((phase0 + j / 2) >> 2) - 4;
          if (sub[s].part.code_used[word & 7][i] != 8 * VWORDS - burst.offset[i]) locked = 0;
        end
        // in the strict runs every lane is compared with the beats sent, whatever the model's code
        if (!locked && strict_integrity) locked = 1;
        if (!locked) begin
          if (unlocked_lanes < 5) $display("INFO lane off its code: subchannel %0d lane %0d tag %0d offset %0d codes %0d %0d %0d gate %0d phase %0d",
            s, i, burst.tag, burst.offset[i], sub[s].part.code_used[(((phase0) >> 2) - 4) & 7][i],
            sub[s].part.code_used[(((phase0+4) >> 2) - 4) & 7][i], sub[s].part.code_used[(((phase0+7) >> 2) - 4) & 7][i], burst.gate_cycle, burst.phase);
          unlocked_lanes++;
          continue;
        end
        integrity_lanes++;
        if (strict_integrity) strict_lanes++;
        if (8 * VWORDS - burst.offset[i] == 0) hazard_low_edge++;
        if (8 * VWORDS - burst.offset[i] == ALIGN_WINDOW_UI - 1) hazard_high_edge++;
        for (int j = 0; j < 16; j++) begin
          longint phase = phase0 + j / 2;
          longint out_cycle = phase >> 2;
          int slot = int'(phase & 3);
          bit got = delivered[s][out_cycle % 4][8*i + 2*slot + (j % 2)];
          int latency;
          if (got !== burst.beats[i][j]) begin
            fail($sformatf("subchannel %0d lane %0d beat %0d of the burst enabled in cycle %0d (tag %0d, offset %0d UI): sent %b, DFI bit %b",
                           s, i, j, burst.enable_cycle, burst.tag, burst.offset[i], burst.beats[i][j], got));
            break;
          end
          latency = int'(out_cycle - burst.presented[i][j]);
          if (latency > latency_max) latency_max = latency;
          if (latency > 8) fail($sformatf("subchannel %0d lane %0d pin-to-pin latency %0d", s, i, latency));
          // The first beat is presented in the cycle that holds UI 2p+s of the burst. Below W = 8V the top
          // code leaves s above 1, and a burst on a late phase presents that beat a cycle later, so its
          // latency is one cycle less.
          if (8 * VWORDS - burst.offset[i] == ALIGN_WINDOW_UI - 1 && j == 0) begin
            int expected = 4 + VWORDS - (2 * burst.phase + burst.offset[i]) / 8;
            if (latency != expected)
              fail($sformatf("subchannel %0d lane %0d at code %0d, burst on phase %0d: oldest bit latency %0d, expected %0d",
                             s, i, ALIGN_WINDOW_UI - 1, burst.phase, latency, expected));
            top_code_lanes++;
          end
        end
      end
    end
  endfunction

  bit [319:0] delivered[SUB][4];
  bit trained[SUB][64];

  // history of readiness for the register checks
  function void record_ready();
    for (int s = 0; s < SUB; s++) ready_hist[s][cycle % HISTORY] = sub[s].part.ready;
  endfunction

  // traffic rules on the bench's own stimulus, taken at the decoder's output
  function void check_rules(int s, longint gate_cycle, int phase, bit [5:0] tag, int latency);
    longint first = 4 * gate_cycle + phase;
    string why = "";
    if (latency - 2 < 6 || latency - 2 > 16) why = $sformatf("lead %0d", latency - 2);
    if (last_gate_phase[s] >= 0) begin
      if (first - last_gate_phase[s] < 8) why = $sformatf("bursts %0d phases apart", first - last_gate_phase[s]);
      if (tag != 6'(last_gate_tag[s]) && first - last_gate_phase[s] < 20)
        why = $sformatf("tags differ %0d phases apart", first - last_gate_phase[s]);
    end
    if (first < last_gate_phase[s]) why = "pulses out of order";
    if (last_gate_phase[s] >= 0 && tag != 6'(last_gate_tag[s]) && first - last_gate_phase[s] == 20)
      hazard_rank_switch_tight++;
    if (why != "") begin
      if (rules_waived) waived_violations++;
      else begin
        rule_violations++;
        fail($sformatf("traffic rule broken by the bench on subchannel %0d: %s", s, why));
      end
    end
    last_gate_phase[s] = first;
    last_gate_tag[s] = tag;
  endfunction


  function void plant_checks(int s);
    for (int k = 0; k < NIBBLES; k++) begin
      int code = int'(dut_delay[100*s + 10*k +: 10]);
      int gate = int'(dut_gate_code[80*s + 8*k +: 8]);
      bit [3:0] window = plant[s].window_phases(k, cycle, gate >> 6);
      window_ring[s][k][cycle % 8] = window != 0;

      // a wrap moves the code by a UI, and only when no burst is in flight
      if (watch_wraps && cycle > 0) begin
        int step = code - delay_prev[s][k];
        if (window != 0 && (code >= 512 || code < 256)) beyond_seen[s][k] = 1;
        if (step >= 128 || step <= -128) begin
          wraps_seen[s][k]++;
          for (int back = 1; back <= 3; back++)
            if (window_ring[s][k][(cycle - back) % 8])
              fail($sformatf("subchannel %0d nibble %0d wrapped from %0d to %0d with a burst in cycle %0d", s, k,
                             delay_prev[s][k], code, cycle - back));
        end
      end
      delay_prev[s][k] = code;

      // gate enable of each phase against the strobe, and the gate's opening against its first edge
      if (check_gate_phases) begin
        bit [3:0] strobe = plant[s].strobe_phases(k, cycle + 1, code);
        bit [3:0] got = dut_gate_en[40*s + 4*k +: 4];
        if (got !== strobe)
          fail($sformatf("subchannel %0d nibble %0d ana_gate_en %b, strobe phases of the next cycle %b", s, k, got,
                         strobe));
        if (strobe != 0) begin
          int p = 0;
          int tag;
          while (!strobe[p]) p++;
          tag = plant[s].strobe_tag(k, cycle + 1, p, code);
          gate_phase_cycles++;
          if (gate != plant[s].gate_for(6'(tag), k, code))
            fail($sformatf("subchannel %0d nibble %0d ana_gate_code %0d, strobe edge at %0d eighths of a sample", s, k,
                           gate, plant[s].gate_for(6'(tag), k, code)));
          if (p > 0 || !strobe_prev[s][k][3]) gate_first_phases[s][p] = 1;
        end
        strobe_prev[s][k] = strobe;
      end

      // strobe held near the lock point while bursts run
      if (lock_from >= 0 && cycle < lock_from && window != 0) begin
        real error = plant[s].lock_error(6'(0), k, code);
        if (error > lock_acquire_worst) lock_acquire_worst = error;
        if (-error > lock_acquire_worst) lock_acquire_worst = -error;
      end
      if (lock_from >= 0 && cycle >= lock_from && window != 0) begin
        real error = plant[s].lock_error(6'(0), k, code);
        real size = (error < 0.0) ? -error : error;
        if (size <= 8.0) lock_reached[s][k] = 1;
        if (lock_reached[s][k]) begin
          lock_samples++;
          if (size > lock_worst) lock_worst = size;
          if (size > real'(lock_limit))
            fail($sformatf("subchannel %0d nibble %0d delay code %0d is %0.1f codes from the strobe's lock point", s,
                           k, code, error));
        end
      end
    end
  endfunction

  // drift stops at the top code, and every later update in the stream is clamped there
  function void check_top_hold();
    int code = int'(dut_delay[100*hold_sub + 10*hold_nibble +: 10]);
    int expected = delay_of(sub[hold_sub].part.active[hold_nibble]);
    if (code != 1023 && hold_cycles == 0) return;
    plant[hold_sub].drift_rate[hold_nibble] = 0.0;
    hold_cycles++;
    if (code != 1023 || expected != 1023)
      fail($sformatf("subchannel %0d nibble %0d left the top delay code in a gapless stream: ana_dqs_delay %0d, model %0d",
                     hold_sub, hold_nibble, code, expected));
  endfunction

  function void on_cycle();
    bit [3:0] en[SUB];
    bit [31:0] cs[SUB];
    bit [319:0] dq[SUB];
    bit [319:0] dqs[SUB];
    bit all_full;
    bit unit_rst_n;

    // reset of the DFI domain
    // every unit follows the pin through five registers, so the model takes the pin of five cycles ago
    pin_history[cycle % 16] = pin_rst_dfi_n;
    if (cycle > 0 && pin_rst_dfi_n != pin_history[(cycle - 1) % 16]) begin
      if (pin_rst_dfi_n) reset_rise_cycle = cycle;
      else reset_fall_cycle = cycle;
    end
    unit_rst_n = cycle >= RESET_STAGES && pin_history[(cycle - RESET_STAGES) % 16];
    if (!pin_rst_apb_n && apb_reset_prev && in_flight()) hazard_apb_reset++;
    apb_reset_prev = pin_rst_apb_n;
    if (model_rst_n && !unit_rst_n) begin
      if (in_flight()) hazard_dfi_reset++;
      reset_entries++;
      if (watch_active) watch_reset_switch = cycle;
      for (int s = 0; s < SUB; s++) begin
        plant[s].bursts.delete();
        enable_pending[s] = 0;
        ctrl_land_cycle[s] = -1;
        status_fuzzy[s] = '0;
        last_gate_phase[s] = -1;
        for (int k = 0; k < NIBBLES; k++) swap_waiting[s][k] = 0;
      end
    end
    model_rst_n = unit_rst_n;

    // compare the outputs of this cycle
    if (cycle > RESET_STAGES) for (int s = 0; s < SUB; s++) compare_outputs(s);
    for (int s = 0; s < SUB; s++) begin
      init_hist[s][cycle % HISTORY] = dut_init[s];
      valid_hist[s][cycle % HISTORY] = dut_valid[4*s +: 4];
      gate_en_hist[s][cycle % HISTORY] = dut_gate_en[40*s +: 40];
    end
    if (reset_entries > 0 && cycle == reset_fall_cycle + RESET_STAGES + 1)
      for (int s = 0; s < SUB; s++)
        if (!shows_reset(s))
          fail($sformatf("subchannel %0d outputs not at reset values %0d cycles after rst_dfi_n went low in cycle %0d", s,
                         RESET_STAGES + 1, reset_fall_cycle));
    for (int s = 0; s < SUB; s++) delivered[s][cycle % 4] = dut_rddata[320*s +: 320];
    if (model_rst_n) for (int s = 0; s < SUB; s++) plant_checks(s);
    if (model_rst_n && hold_sub >= 0) check_top_hold();
    if (probe_sub >= 0 && dut_trim[280*probe_sub + 28*probe_nibble +: 28] != probe_base) begin
      probe_cycle = cycle;
      probe_sub = -1;
    end

    // sustained window: every subchannel delivers a full word
    all_full = 1;
    for (int s = 0; s < SUB; s++) if (dut_valid[4*s +: 4] != 4'hF) all_full = 0;
    if (all_full) begin
      if (full_window_start < 0) begin
        full_window_start = cycle;
        window_bits = 0;
      end
      for (int s = 0; s < SUB; s++) window_bits += 320;
      full_window_cycles = cycle - full_window_start + 1;
      if (full_window_cycles > best_window_cycles) begin
        best_window_cycles = full_window_cycles;
        best_window_bits = window_bits;
      end
    end else begin
      full_window_start = -1;
    end

    // new codes at the pins after a rank change
    if (measure_swaps) begin
      for (int s = 0; s < SUB; s++) begin
        for (int k = 0; k < NIBBLES; k++) begin
          // the pins show the old rank until its last beat, so the target is looked for from then on
          if (swap_waiting[s][k] && cycle >= swap_last_beat[s][k] - 1
              && dut_trim[280*s + 28*k +: 28] == swap_target_trim[s][k]) begin
            int taken = int'(cycle - swap_last_beat[s][k]);
            swap_waiting[s][k] = 0;
            swap_measured++;
            if (taken > swap_worst) begin
              swap_worst = taken;
              swap_worst_where = $sformatf("cycle %0d subchannel %0d nibble %0d", cycle, s, k);
            end
            if (taken > 3)
              fail($sformatf("subchannel %0d nibble %0d new codes %0d cycles after the last beat", s, k, taken));
          end
        end
      end
    end

    for (int s = 0; s < SUB; s++) check_integrity(s);

    // register access watch
    if (watch_active) watch_sample();

    // stimulus of this cycle
    for (int s = 0; s < SUB; s++) begin
      en[s] = '0;
      cs[s] = '0;
      while (requests[s].size() > 0 && requests[s][0].start + 8 <= 4 * cycle) void'(requests[s].pop_front());
      for (int p = 0; p < 4; p++) begin
        longint phase = 4 * cycle + p;
        if (junk_cs) begin
          bit [31:0] value = traffic.word();
          cs[s][8*p +: 8] = value[7:0];
        end
        foreach (requests[s][r]) begin
          if (phase >= requests[s][r].start && phase < requests[s][r].start + 8) begin
            en[s][p] = 1;
            if (phase == requests[s][r].start) begin
              if (requests[s][r].bad_cs) cs[s][8*p +: 8] = (requests[s][r].rank % 2) ? 8'h00 : 8'h81;
              else cs[s][8*p +: 8] = 8'(1 << requests[s][r].rank);
            end
          end
        end
      end
    end

    // analog slices
    for (int s = 0; s < SUB; s++) begin
      plant[s].retire(cycle);
      plant[s].samples(cycle, dut_delay[100*s +: 100], dq[s], dqs[s]);
      drive_dq[320*s +: 320] = dq[s];
      drive_dqs[320*s +: 320] = dqs[s];
      drive_en[4*s +: 4] = en[s];
      drive_cs[32*s +: 32] = cs[s];
    end

    // a placed CTRL write is loaded at the end of its cycle at the register block
    for (int s = 0; s < SUB; s++) begin
      if (ctrl_land_cycle[s] >= 0 && cycle == ctrl_land_cycle[s] + 1) begin
        sub[s].csr_write(14'h0000, ctrl_land_data[s]);
        ctrl_land_cycle[s] = -1;
      end
    end

    // model steps with the same inputs
    for (int s = 0; s < SUB; s++) begin
      longint pushes = sub[s].part.next_queue_id;
      int wraps = sub[s].part.wraps_up + sub[s].part.wraps_down;
      sub[s].step(model_rst_n, en[s], cs[s], dq[s], dqs[s]);
      hazard_preamble_miss += $countones(sub[s].part.event_miss);
      hazard_ui_wrap += sub[s].part.wraps_up + sub[s].part.wraps_down - wraps;
      if (sub[s].part.next_queue_id != pushes) begin
        if (sub[s].part.queue_start[$] - (sub[s].part.cycle - 1) == 6) hazard_swap_shortest_lead++;
        if (sub[s].part.queue_tag.size() == QUEUE_DEPTH) hazard_queue_limit++;
      end
      if (watch_active && watch_sub == s) watch_events |= sub[s].events;
      if (sub[s].part.early_swaps > 0 && !rules_waived) begin
        fail($sformatf("subchannel %0d swap due before the shadow was loaded", s));
        sub[s].part.early_swaps = 0;
      end
      if (sub[s].part.late_swaps > 0 && !rules_waived) begin
        fail($sformatf("subchannel %0d nibble swapped more than two cycles after its change's first burst cycle", s));
        sub[s].part.late_swaps = 0;
      end
      if (sub[s].part.writeback_overruns > 0) begin
        fail($sformatf("subchannel %0d swap reloaded the write-back buffer before its write-back", s));
        sub[s].part.writeback_overruns = 0;
      end
      if (sub[s].part.event_overflow && !rules_waived)
        fail($sformatf("subchannel %0d change queue overflowed under the traffic rules", s));
      while (sub[s].burst_gate_cycle.size() > 0) begin
        longint gate_cycle = sub[s].burst_gate_cycle.pop_front();
        int phase = sub[s].burst_phase.pop_front();
        bit [5:0] tag = sub[s].burst_tag.pop_front();
        longint enable_cycle = sub[s].burst_enable_cycle.pop_front();
        int latency = sub[s].burst_latency.pop_front();
        check_rules(s, gate_cycle, phase, tag, latency);
        plant[s].add_burst(gate_cycle, phase, tag, enable_cycle, latency, 1);
        if (measure_swaps) note_burst_for_swap(s, gate_cycle, phase, tag);
      end
    end
    if (sub[0].part.train_overlaps > 0 && !train_overlap_allowed) begin
      fail("bench let two training bursts share one window gap");
      sub[0].part.train_overlaps = 0;
    end

    cycle++;
    record_ready();
    if (cycle > watchdog_cycles && !finished) begin
      $display("watchdog: run still going after %0d cycles", cycle);
      watchdog_hit = 1;
    end
  endfunction

  // value of the watched register in the model
  function void watch_sample();
    bit [31:0] now;
    if (watch_kind == 1) now = sub[watch_sub].status();
    else if (watch_kind == 2) now = sub[watch_sub].part.register_read(watch_tag, watch_word);
    else now = sub[watch_sub].ctrl;
    watch_changed |= now ^ watch_first;
    if (watch_kind == 2 && now != watch_values[$]) watch_values.push_back(now);
  endfunction

  // bursts in flight at the pins or still to be sent
  function bit in_flight();
    for (int s = 0; s < SUB; s++) if (plant[s].bursts.size() > 0 || requests[s].size() > 0) return 1;
    return 0;
  endfunction

  function void report_hazards();
    int glitches = 0;
    for (int s = 0; s < SUB; s++) glitches += plant[s].burst_glitches;
    $display("HAZARD rank_switch_tight %0d", hazard_rank_switch_tight);
    $display("HAZARD swap_shortest_lead %0d", hazard_swap_shortest_lead);
    $display("HAZARD preamble_miss %0d", hazard_preamble_miss);
    $display("HAZARD ui_wrap %0d", hazard_ui_wrap);
    $display("HAZARD queue_limit %0d", hazard_queue_limit);
    $display("HAZARD glitch %0d", glitches);
    $display("HAZARD dfi_reset_traffic %0d", hazard_dfi_reset);
    $display("HAZARD apb_reset_traffic %0d", hazard_apb_reset);
    $display("HAZARD align_low_edge %0d", hazard_low_edge);
    $display("HAZARD align_high_edge %0d", hazard_high_edge);
  endfunction

  // last beat of the old rank for each nibble, and the codes of the new one
  bit [5:0] swap_prev_tag[SUB];
  longint swap_prev_first[SUB];
  longint swap_prev_last[SUB][NIBBLES];
  function void note_burst_for_swap(int s, longint gate_cycle, int phase, bit [5:0] tag);
    for (int k = 0; k < NIBBLES; k++) begin
      real position = plant[s].strobe_position(tag, k, delay_of(written[s][tag][76*k +: 76]));
      longint last_sample = 32 * (gate_cycle + 3) + 8 * phase + longint'($ceil(position)) + 63;
      if (tag != swap_prev_tag[s] && trained[s][tag] && 4 * gate_cycle + phase - swap_prev_first[s] == 20
          && written[s][tag][76*k +: 28] != written[s][swap_prev_tag[s]][76*k +: 28]) begin
        swap_last_beat[s][k] = swap_prev_last[s][k];
        swap_target_trim[s][k] = written[s][tag][76*k +: 28];
        swap_waiting[s][k] = 1;
      end
      swap_prev_last[s][k] = last_sample / 32;
    end
    swap_prev_tag[s] = tag;
    swap_prev_first[s] = 4 * gate_cycle + phase;
  endfunction


  function bit ready_known(int s, longint from, longint to, bit value);
    if (from < 0) from = 0;
    for (longint c = from; c <= to; c++) if (ready_hist[s][c % HISTORY] != value) return 0;
    return 1;
  endfunction

  function longint first_low(int s, longint from, longint to);
    for (longint c = from; c <= to; c++) if (!ready_hist[s][c % HISTORY]) return c;
    return -1;
  endfunction


  function bit [17:0] subch_address(int s, int offset);
    return 18'(((s + 1) << 14) | offset);
  endfunction

  function bit [17:0] store_address(int s, int tag, int word);
    return subch_address(s, 'h2000 + 128 * tag + 4 * word);
  endfunction

  // codes of a rank whose lanes must sit at the given alignment codes
  function entry_t trained_entry(int s, int tag, int codes[LANES], real flights[NIBBLES]);
    entry_t entry = '0;
    for (int k = 0; k < NIBBLES; k++) begin
      nibble_t n = '0;
      int code;
      real position;
      plant[s].flight[tag][k] = flights[k];
      code = plant[s].locked_code(6'(tag), k);
      position = plant[s].strobe_position(6'(tag), k, code);
      for (int j = 0; j < 4; j++) begin
        int lane = 4 * k + j;
        plant[s].skew[tag][lane] = 8 * VWORDS - codes[lane] - plant[s].unit_of(position);
        n = with_trim(n, j, 20 + ((tag * 37 + lane * 11 + s * 5) % 100));
        n = with_align(n, j, codes[lane]);
      end
      n = with_delay(n, code);
      n = with_gate(n, saturate(int'($floor(8.0 * position)), 0, 255));
      entry[76*k +: 76] = n;
    end
    return entry;
  endfunction

  // alignment code of one lane, with the plant's lane skew to match
  function entry_t with_lane_code(int s, int tag, entry_t entry, int lane, int code);
    int k = lane / 4;
    nibble_t n = entry[76*k +: 76];
    real position = plant[s].strobe_position(6'(tag), k, delay_of(n));
    plant[s].skew[tag][lane] = 8 * VWORDS - code - plant[s].unit_of(position);
    entry[76*k +: 76] = with_align(n, lane % 4, code);
    return entry;
  endfunction

  // strobe of nibble k at a position in samples at the entry's delay code, and the gate code there
  function entry_t with_strobe(int s, int tag, entry_t entry, int k, real position);
    nibble_t n = entry[76*k +: 76];
    plant[s].flight[tag][k] = position - plant[s].drift[k] - (real'(delay_of(n)) - 384.0) / 64.0;
    for (int j = 0; j < 4; j++)
      plant[s].skew[tag][4*k+j] = 8 * VWORDS - align_of(n, j) - plant[s].unit_of(position);
    entry[76*k +: 76] = with_gate(n, saturate(int'($floor(8.0 * position)), 0, 255));
    return entry;
  endfunction

  // a rank left at the reset fill, with the plant placed to match it
  function void fill_rank(int s, int tag);
    for (int k = 0; k < NIBBLES; k++) plant[s].flight[tag][k] = 1.25;
    for (int i = 0; i < LANES; i++) plant[s].skew[tag][i] = 8 * VWORDS;
    written[s][tag] = fill_entry();
    trained[s][tag] = 1;
  endfunction

  function longint now_phase(int ahead = 2);
    return 4 * (cycle + ahead);
  endfunction

  function void all_codes(output int codes[LANES], input int value);
    for (int i = 0; i < LANES; i++) codes[i] = value;
  endfunction

  // copy of a tag's word as the design holds it now, with the trims changed
  function bit [31:0] retrimmed_word(int s, int tag, int word, int salt);
    entry_t entry = '0;
    bit [31:0] value;
    for (int k = 0; k < NIBBLES; k++) begin
      nibble_t n;
      if (!sub[s].part.find_copy(k, 6'(tag), n)) n = sub[s].part.macro_nibble(6'(tag), k);
      entry[76*k +: 76] = n;
    end
    value = entry[32*word +: 32];
    for (int b = 0; b < 32; b++) begin
      int bit_index = 32 * word + b;
      bit [31:0] draw;
      if (bit_index % 76 >= 28 || bit_index >= 760) continue;
      draw = scenario.word();
      value[b] = ((draw + 32'(salt)) % 3) == 0;
    end
    return value;
  endfunction


  // the model takes the next CTRL write of subchannel s at the end of cycle landing, where the run has
  // placed it, instead of following the enable that the pins show
  function void time_ctrl(int s, longint landing, bit [31:0] data);
    ctrl_timed[s] = 1;
    ctrl_land_cycle[s] = landing;
    ctrl_land_data[s] = data;
  endfunction

  // valid phases on the pins of a burst whose first phase was on dfi_rddata_en at the given phase
  function int valid_phases(int s, longint start, int latency);
    int count = 0;
    longint first = start + 4 * (latency + 7 + VWORDS);
    for (longint phase = first; phase < first + 8; phase++) count += valid_hist[s][(phase >> 2) % HISTORY][phase & 3];
    return count;
  endfunction

  // bursts on the DFI, with the rules checked when the decoder passes them on
  function void issue(int s, longint start, int rank, bit bad_cs = 0);
    request_t r;
    r.start = start;
    r.rank = rank;
    r.bad_cs = bad_cs;
    requests[s].push_back(r);
    last_request_start[s] = start;
    last_request_tag[s] = rank;
  endfunction

  function void stream(bit [7:0] mask, int count, int spacing, int ranks[$], int phase = 0);
    longint start = now_phase(3) + phase;
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < SUB; s++) if (mask[s]) issue(s, start + n * spacing, ranks[n % ranks.size()]);
    end
  endfunction

  // register access bookkeeping around one APB transfer
  function void access_begin(bit write, bit [17:0] address, bit [31:0] data, bit [3:0] strobe);
    int region = int'(address[17:14]);
    bit [13:0] offset = {address[13:2], 2'b00};
    int s = region - 1;
    access_start = cycle;
    if (region >= 1 && region <= 8) begin
      watch_active = 1;
      watch_sub = s;
      watch_changed = '0;
      watch_events = '0;
      watch_reset_switch = -1;
      watch_kind = 0;
      if (offset == 14'h0004) watch_kind = 1;
      if (offset >= 14'h2000) begin
        watch_kind = 2;
        watch_tag = 6'(offset[12:7]);
        watch_word = int'(offset[6:2]);
        if (watch_word >= ENTRY_WORDS) watch_kind = 3;
      end
      if (watch_kind == 1) watch_first = sub[s].status();
      else if (watch_kind == 2) watch_first = sub[s].part.register_read(watch_tag, watch_word);
      else watch_first = sub[s].ctrl;
      watch_values.delete();
      watch_values.push_back(watch_first);
      if (write && offset >= 14'h2000 && watch_word < ENTRY_WORDS && strobe == 4'hF) begin
        pending_write = 1;
        pending_sub = s;
        pending_tag = watch_tag;
        pending_word = watch_word;
        pending_data = data;
      end
      if (write && offset == 14'h0000 && strobe == 4'hF && data[20:16] >= 8 && data[20:16] <= 18 && !ctrl_timed[s]
          && (data[0] != sub[s].applied.enable || data[0] != sub[s].ctrl[0])) begin
        enable_pending[s] = 1;
        enable_new[s] = data[0];
        enable_data[s] = data;
      end
    end
  endfunction

  function void access_end(bit write, bit [17:0] address, bit [31:0] data, bit [3:0] strobe,
                           bit [31:0] read_data, bit error, bit aborted, int waited);
    int region = int'(address[17:14]);
    bit [13:0] offset = {address[13:2], 2'b00};
    int s = region - 1;
    longint start = access_start;
    longint stop = cycle;
    int expect_error;
    bit [31:0] expected = '0;

    // The watch samples the model ahead of each step, so the step of the access's last cycle is taken
    // here. A DFI reset that begins in that cycle clears STATUS.ready (random seeds 162 and 170).
    if (watch_active) watch_sample();
    watch_active = 0;
    pending_write = 0;
    apb_accesses++;
    if (aborted) begin
      if (region >= 1 && region <= 8) begin
        enable_pending[s] = 0;
        ctrl_timed[s] = 0;
      end
      return;
    end
    if (error) apb_errors_seen++;

    // expected outcome
    if (region == 0 || region >= 9) begin
      if (waited != 0 && !rst_apb_recent) fail($sformatf("apb_pready for address %05h after %0d wait cycles, expected none", address,
                                      waited));
      expect_error = (region >= 9) || (write && strobe != 4'hF);
      if (region == 0 && !write) begin
        if (offset == 14'h0000) expected = ID_VALUE;
        else if (offset == 14'h0004) begin
          for (int i = 0; i < SUB; i++) begin
            longint now = cycle;
            if (rst_apb_recent) expected[i] = read_data[i];
            else if (ready_known(i, now - SYNC_CYCLES, now, 1)) expected[i] = 1;
            else if (!ready_known(i, now - SYNC_CYCLES, now, 0)) expected[i] = read_data[i];
          end
        end
      end
    end else begin
      bit other_error = 0;
      longint low = first_low(s, start, stop);
      if (write && strobe != 4'hF) other_error = 1;
      if (offset >= 14'h2000 && offset[6:2] >= ENTRY_WORDS) other_error = 1;
      if (offset >= 14'h2000 && write && sub[s].ctrl[1]) other_error = 1;
      if (write && offset == 14'h0000 && (data[20:16] < 8 || data[20:16] > 18)) other_error = 1;
      if (other_error) expect_error = 1;
      else if (ready_known(s, start - SYNC_CYCLES, start, 0)) expect_error = 1;
      else if (ready_known(s, start - SYNC_CYCLES, stop, 1)) expect_error = 0;
      else if (low >= 0 && stop - low > SYNC_CYCLES && watch_reset_switch < 0) expect_error = 1;
      else if (low >= 0 && stop - low > SYNC_CYCLES && watch_reset_switch >= 0 && stop - watch_reset_switch > SYNC_CYCLES)
        expect_error = 1;
      else expect_error = -1;
      if (!write) begin
        if (watch_kind == 1) expected = sub[s].status();
        else if (watch_kind == 2) expected = sub[s].part.register_read(watch_tag, watch_word);
        else expected = sub[s].csr_read(offset);
        if (watch_kind == 1) expected = (expected & ~status_fuzzy[s]) | (read_data & status_fuzzy[s]);
        // a rank-store read returns one of the values that the entry held during the access
        if (watch_kind == 2) begin
          foreach (watch_values[v]) if (watch_values[v] == read_data) expected = read_data;
        end else begin
          expected = (expected & ~watch_changed) | (read_data & watch_changed);
        end
        if (watch_kind == 1) expected = (expected & ~watch_events) | (read_data & watch_events);
      end
      if (!error && write && watch_reset_switch < 0) begin
        if (offset == 14'h0004) begin
          sub[s].csr_write(offset, data);
          status_fuzzy[s] = watch_events;
        end else begin
          sub[s].csr_write(offset, data);
          if (offset == 14'h0000) begin
            if (enable_pending[s] && sub[s].init_complete != (sub[s].part.ready && data[0]) && sub[s].quiet())
              sub[s].adopt_enable(data[0]);
          end
          if (offset >= 14'h2000) written[s][watch_tag][32*watch_word +: 32] = data;
        end
      end
      enable_pending[s] = 0;
      ctrl_timed[s] = 0;
    end
    if (region >= 1 && region <= 8) rst_apb_recent = 0;
    if (expect_success_next && expect_error < 0) expect_error = 0;
    expect_success_next = 0;
    if (expect_error >= 0 && error !== 1'(expect_error))
      fail($sformatf("apb %s %05h data %08h strobe %h: pslverr expected %0d got %b (DFI cycles %0d..%0d)",
                     write ? "write" : "read", address, data, strobe, expect_error, error, start, stop));
    if (!write && !error && read_data !== expected)
      fail($sformatf("apb read %05h expected %08h got %08h", address, expected, read_data));
    if (region >= 1 && region <= 8 && offset == 14'h0004 && !write && !error) begin
      status_seen[s] = read_data;
      status_read[s] = 1;
      if (read_data[1] && !overflow_allowed)
        fail($sformatf("subchannel %0d STATUS.queue_overflow set under the traffic rules", s));
    end
  endfunction

  function new(int run_seed);
    scenario = new(run_seed, 1);
    traffic = new(run_seed, 2);
    for (int s = 0; s < SUB; s++) begin
      sub[s] = new(ALIGN_WINDOW_UI);
      plant[s] = new(VWORDS, run_seed, s);
      last_gate_phase[s] = -1;
      last_request_start[s] = -100;
      status_fuzzy[s] = '0;
      status_read[s] = 0;
      enable_pending[s] = 0;
      ctrl_timed[s] = 0;
      ctrl_land_cycle[s] = -1;
      bench_fsp[s] = '0;
      swap_prev_tag[s] = '0;
      for (int t = 0; t < 64; t++) begin
        trained[s][t] = 0;
        written[s][t] = fill_entry();
      end
      for (int k = 0; k < NIBBLES; k++) swap_waiting[s][k] = 0;
    end
    drive_dq = '0;
    drive_dqs = '0;
    drive_en = '0;
    drive_cs = '0;
  endfunction
  endclass

endpackage

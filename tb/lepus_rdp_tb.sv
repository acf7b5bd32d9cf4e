`timescale 1ns/1ps

module lepus_rdp_tb;
  import rdp_model_pkg::*;
  import rdp_plant_pkg::*;
  import rdp_bench_pkg::*;


  // clocks and resets
  real period_ns;
  int high_ps;
  int low_ps;
  logic clk_dfi = 0;
  logic clk_apb = 0;
  logic rst_dfi_n = 0;
  logic rst_apb_n = 0;

  // design ports
  logic scan_en = 0;
  logic [68:0] scan_in = '0;
  logic [68:0] scan_out;
  logic [2559:0] ana_dq_sample = '0;
  logic [2559:0] ana_dqs_sample = '0;
  logic [2239:0] ana_dq_trim;
  logic [799:0] ana_dqs_delay;
  logic [639:0] ana_gate_code;
  logic [319:0] ana_gate_en;
  logic [2559:0] dfi_rddata;
  logic [31:0] dfi_rddata_valid;
  logic [31:0] dfi_rddata_en = '0;
  logic [255:0] dfi_rddata_cs = '0;
  logic [7:0] dfi_init_complete;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [17:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  lepus_rdp dut (
    .clk_dfi(clk_dfi),
    .clk_apb(clk_apb),
    .rst_dfi_n(rst_dfi_n),
    .rst_apb_n(rst_apb_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ana_dq_sample(ana_dq_sample),
    .ana_dqs_sample(ana_dqs_sample),
    .ana_dq_trim(ana_dq_trim),
    .ana_dqs_delay(ana_dqs_delay),
    .ana_gate_code(ana_gate_code),
    .ana_gate_en(ana_gate_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata_cs(dfi_rddata_cs),
    .dfi_init_complete(dfi_init_complete),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  rdp_bench bench;
  bit bench_ready = 0;
  int dfi_reset_cycles = 64;

  // requests at the register blocks against the rise of sts_ready
  // The run ready_edge needs the partitions' sts_ready and register requests, which no pin shows.
  // The probe of tb/lepus_rdp_probe.sv copies them here, and make sim alone compiles it, so that
  // the bench that sign-off runs stays at the pins.
  bit [7:0] probe_ready = '0;
  bit [7:0] probe_request = '0;
  bit probe_bound = 0;
  int drain_sub = 3;
  longint drain_request = -1;
  bit edge_watch = 0;
  bit [7:0] edge_ready_prev = '0;
  longint edge_rise[SUB];
  int edge_first[SUB];
  int edge_requests = 0;
  int edge_request_sub;
  longint edge_request_cycle;
  bit edge_request_ready;

  function automatic void watch_ready_edge();
    for (int s = 0; s < SUB; s++) begin
      if (probe_ready[s] && !edge_ready_prev[s]) begin
        edge_rise[s] = bench.cycle;
        edge_first[s] = -1;
      end
      if (probe_request[s]) begin
        edge_requests++;
        edge_request_sub = s;
        edge_request_cycle = bench.cycle;
        edge_request_ready = probe_ready[s];
        if (probe_ready[s] && edge_first[s] < 0) edge_first[s] = int'(bench.cycle - edge_rise[s]);
      end
      edge_ready_prev[s] = probe_ready[s];
    end
  endfunction

  // one DFI cycle, between rising edges
  // the reset pin is driven here, ahead of the bench, so that its cycle is exact.
  always @(negedge clk_dfi) begin
    if (bench_ready) begin
      rst_dfi_n = dfi_reset_cycles == 0;
      if (dfi_reset_cycles > 0) dfi_reset_cycles--;
      bench.pin_rst_dfi_n = rst_dfi_n;
      bench.pin_rst_apb_n = rst_apb_n;
      bench.dut_rddata = dfi_rddata;
      bench.dut_valid = dfi_rddata_valid;
      bench.dut_trim = ana_dq_trim;
      bench.dut_delay = ana_dqs_delay;
      bench.dut_gate_code = ana_gate_code;
      bench.dut_gate_en = ana_gate_en;
      bench.dut_init = dfi_init_complete;
      if (edge_watch) watch_ready_edge();
      if (probe_request[drain_sub]) drain_request = bench.cycle;
      bench.on_cycle();
      ana_dq_sample = bench.drive_dq;
      ana_dqs_sample = bench.drive_dqs;
      dfi_rddata_en = bench.drive_en;
      dfi_rddata_cs = bench.drive_cs;
      if (bench.watchdog_hit && !bench.finished) finish_run();
    end
  end

  // design assertions
  // A netlist run starts from random register values, so a unit's own reset can read high before
  // the pins' first reset has passed the synchronizers. Assertions are judged from the release of
  // both pins on, when every unit has been held in reset.
  initial begin
    $assertoff;
    wait (rst_dfi_n && rst_apb_n);
    $asserton;
  end

  // clocks
  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(high_ps) / 1000.0) clk_dfi = 0;
      #(real'(low_ps) / 1000.0) clk_dfi = 1;
    end
  end

  localparam int APB_START_PS = 3300;
  localparam int APB_HALF_PS = 5000;
  localparam int APB_HOLD_PS = 1000;

  // a run may stretch one low phase of clk_apb to move its edges against clk_dfi
  int apb_stretch_ps = 0;

  initial begin
    #(real'(APB_START_PS) / 1000.0);
    forever begin
      #(real'(APB_HALF_PS) / 1000.0) clk_apb = !clk_apb;
      if (!clk_apb && apb_stretch_ps > 0) begin
        #(real'(apb_stretch_ps) / 1000.0);
        apb_stretch_ps = 0;
      end
    end
  end

  // next rising edge of clk_dfi at which the APB master does nothing, reached by a delay
  // The random run acts only at such times, so that the order in which a simulator takes events of
  // one time step can move neither its traffic, nor its resets, nor the start of its register
  // accesses. Its waits are delays for the same reason, never waits on a clock edge.
  // The time goes through a real variable, because Verilator takes $realtime in whole nanoseconds
  // when it stands in a cast.
  task automatic settle();
    real now_ns = $realtime;
    longint period = longint'(high_ps + low_ps);
    longint now = longint'(now_ns * 1000.0);
    longint next = (now / period + 1) * period;
    while ((next - APB_START_PS) % APB_HALF_PS == 0
           || (next - APB_START_PS - APB_HALF_PS - APB_HOLD_PS) % (2 * APB_HALF_PS) == 0)
      next += period;
    #(real'(next - now) / 1000.0);
  endtask

  task automatic settle_cycles(int count);
    repeat (count) settle();
  endtask

  // drain for the random run, in settled steps
  task automatic settle_drain(int extra = 8);
    longint last = 0;
    for (int s = 0; s < SUB; s++)
      foreach (bench.requests[s][r]) if (bench.requests[s][r].start > last) last = bench.requests[s][r].start;
    settle();
    while (4 * bench.cycle < last + 8) settle();
    settle_cycles(18 + 10 + extra);
  endtask

  // reset pin of the DFI domain, low for a number of whole cycles
  task automatic dfi_reset_pulse(int cycles);
    dfi_reset_cycles = cycles;
    wait (dfi_reset_cycles == 0);
    @(negedge clk_dfi);
  endtask

  // one APB master process; callers hand it a request
  bit request_valid = 0;
  bit request_done = 0;
  bit request_write;
  bit [17:0] request_address;
  bit [31:0] request_data;
  bit [3:0] request_strobe;
  bit [31:0] answer_data;
  bit answer_error;
  bit answer_aborted;
  rdp_random apb_draws;

  task automatic apb_access(input bit write, input bit [17:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [31:0] read_data, output bit error, output bit aborted);
    wait (!request_valid);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_done = 0;
    request_valid = 1;
    wait (request_done);
    read_data = answer_data;
    error = answer_error;
    aborted = answer_aborted;
    request_valid = 0;
    #0;
  endtask

  initial begin
    forever begin
      wait (request_valid && !request_done);
      apb_transfer(request_write, request_address, request_data, request_strobe, answer_data, answer_error,
                   answer_aborted);
      request_done = 1;
      wait (!request_valid);
    end
  end

  task automatic apb_transfer(input bit write, input bit [17:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] read_data, output bit error, output bit aborted);
    int waited = 0;
    aborted = 0;

    // the master is reset with the APB domain and starts no transfer while the pin is low
    // Without this wait a transfer abandoned at the pin's fall is followed at once by another, and
    // the interface, not yet in reset, answers the new one with the old one's data (random seed 31).
    @(negedge clk_apb);
    while (!rst_apb_n) @(negedge clk_apb);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(apb_draws.below(8));
    bench.access_begin(write, address, data, strobe);
    @(negedge clk_apb);
    apb_penable = 1;
    forever begin
      @(posedge clk_apb);
      if (!rst_apb_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > 400) begin
        bench.fail($sformatf("apb_pready never came for address %05h", address));
        aborted = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(real'(APB_HOLD_PS) / 1000.0);
    apb_psel = 0;
    apb_penable = 0;
    bench.access_end(write, address, data, strobe, read_data, error, aborted, waited);
  endtask

  task automatic apb_write(bit [17:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1, address, data, strobe, unused, error, aborted);
  endtask

  task automatic apb_read(bit [17:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, '0, 4'h0, data, error, aborted);
  endtask

  task automatic apb_check_read(bit [17:0] address);
    bit [31:0] data;
    apb_read(address, data);
  endtask



  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  task automatic wait_ready(bit [7:0] mask = 8'hFF);
    bit [31:0] data;
    int polls = 0;
    forever begin
      apb_read(18'h00004, data);
      if ((data[7:0] & mask) == mask) break;
      polls++;
      if (polls > 200) begin
        bench.fail("READY never rose");
        break;
      end
    end
  endtask

  task automatic write_ctrl(int s, bit enable, bit track, bit train, int latency, int kp = 1, int ki = 1,
                            int fsp = 0);
    bit [31:0] value = '0;
    value[0] = enable;
    value[1] = track;
    value[2] = train;
    value[4:3] = 2'(kp);
    value[6:5] = 2'(ki);
    value[10:8] = 3'(fsp);
    value[20:16] = 5'(latency);
    bench.bench_fsp[s] = 3'(fsp);
    apb_write(bench.subch_address(s, 0), value);
  endtask


  task automatic load_entry(int s, int tag, entry_t entry);
    for (int w = 0; w < ENTRY_WORDS; w++) apb_write(bench.store_address(s, tag, w), entry[32*w +: 32]);
    bench.written[s][tag] = entry;
    bench.trained[s][tag] = 1;
  endtask





  task automatic drain(int extra = 8);
    longint last = 0;
    for (int s = 0; s < SUB; s++)
      foreach (bench.requests[s][r]) if (bench.requests[s][r].start > last) last = bench.requests[s][r].start;
    while (4 * bench.cycle < last + 8) @(negedge clk_dfi);
    wait_cycles(18 + 10 + extra);
  endtask

  task automatic start_up(bit [7:0] mask = 8'hFF, bit track = 0, int latency = 8);
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      if (mask[s]) write_ctrl(s, 1, track, 0, latency);
    end
  endtask

  // digests of the draws, equal in every simulator for one seed
  // the scenario is what the test process drew, the stimulus what the plants, the DFI commands and the
  // APB master drew as the run went on
  function automatic void report_draws();
    bit [63:0] stimulus = bench.traffic.digest ^ apb_draws.digest;
    longint draws = bench.traffic.draws + apb_draws.draws;
    for (int s = 0; s < SUB; s++) begin
      stimulus = {stimulus[62:0], stimulus[63]} ^ bench.plant[s].generator.digest;
      draws += bench.plant[s].generator.draws;
    end
    $display("SCENARIO seed %0d draws %0d digest %016h", bench.seed, bench.scenario.draws, bench.scenario.digest);
    $display("STIMULUS seed %0d draws %0d digest %016h cycles %0d", bench.seed, draws, stimulus, bench.cycle);
  endfunction

  task automatic finish_run();
    bench.finished = 1;
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++)
        if (bench.swap_waiting[s][k]) bench.fail($sformatf("subchannel %0d nibble %0d never showed the new rank's codes", s, k));
    $display("output checks %0d, APB accesses %0d (%0d ended with an error)", bench.checks, bench.apb_accesses,
             bench.apb_errors_seen);
    $display("bursts %0d, lanes checked end to end %0d, disturbed %0d, not locked %0d, at the top code %0d",
             bench.integrity_bursts, bench.integrity_lanes, bench.disturbed_lanes, bench.unlocked_lanes,
             bench.top_code_lanes);
    if (bench.latency_max >= 0) $display("FIGURE read_latency_cycles %0d", bench.latency_max);
    if (bench.swap_measured > 0) begin
      $display("rank swaps measured %0d, worst at %s", bench.swap_measured, bench.swap_worst_where);
      $display("FIGURE rank_swap_cycles %0d", bench.swap_worst);
    end
    if (bench.reset_entries > 0) $display("DFI resets %0d", bench.reset_entries);
    for (int s = 0; s < SUB; s++)
      if (bench.sub[s].tracked_disables > 0)
        $display("subchannel %0d: enable written low %0d times while tracking or training", s, bench.sub[s].tracked_disables);
    if (bench.waived_violations > 0) $display("traffic rules deliberately broken %0d times", bench.waived_violations);
    report_draws();
    bench.report_hazards();
    if (bench.expect_lock && bench.unlocked_lanes > 0)
      bench.fail($sformatf("%0d lanes of tracked bursts lost the strobe's lock", bench.unlocked_lanes));
    if (bench.failures > 0) begin
      $display("%0d mismatches", bench.failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // tests


  task automatic read_status_all(bit [7:0] mask = 8'hFF);
    for (int s = 0; s < SUB; s++) if (mask[s]) apb_check_read(bench.subch_address(s, 4));
  endtask


  task automatic test_workload();
    int codes[LANES];
    real flights[NIBBLES];
    wait_ready();
    for (int i = 0; i < LANES; i++) codes[i] = (i * 7) % ALIGN_WINDOW_UI;
    codes[3] = ALIGN_WINDOW_UI - 1;
    for (int k = 0; k < NIBBLES; k++) flights[k] = 1.25 + 2.5 * k;
    bench.expect_lock = 1;
    load_entry(0, 0, bench.trained_entry(0, 0, codes, flights));
    for (int s = 1; s < SUB; s++) bench.fill_rank(s, 0);
    for (int s = 0; s < SUB; s++) begin
      bench.plant[s].glitch_per_mille = 2;
      write_ctrl(s, 1, 1, 0, (s == SUB - 1) ? 18 : 8 + (s % 4), 0, 0);
    end
    for (int s = 0; s < SUB; s++) begin
      for (int k = 0; k < NIBBLES; k++) begin
        int steps = bench.scenario.below(5);
        bench.plant[s].drift_rate[k] = (steps - 2) * 0.0015;
      end
    end
    bench.stream(8'hFF, 700, 8, '{0});
    drain();
    if (bench.best_window_cycles > 0)
      $display("FIGURE read_gbps %0.1f", real'(bench.best_window_bits) / (real'(bench.best_window_cycles) * period_ns));
    if (bench.best_window_cycles < 1000) bench.fail($sformatf("sustained window only %0d cycles", bench.best_window_cycles));
    if (bench.top_code_lanes == 0) bench.fail("no lane at the top alignment code was checked end to end");
  endtask

  task automatic test_rank_switch();
    int codes[LANES];
    real flights[NIBBLES];
    wait_ready();
    bench.all_codes(codes, 0);
    bench.expect_lock = 1;
    for (int k = 0; k < NIBBLES; k++) flights[k] = 1.25 + 8.0 * (k % 4);
    load_entry(0, 0, bench.trained_entry(0, 0, codes, flights));
    bench.all_codes(codes, 9);
    for (int k = 0; k < NIBBLES; k++) flights[k] = 1.25 + 8.0 * ((k + 1) % 4) + 0.5;
    load_entry(0, 1, bench.trained_entry(0, 1, codes, flights));
    for (int k = 0; k < NIBBLES; k++) flights[k] = 2.25 + 8.0 * ((k + 2) % 4);
    load_entry(1, 1, bench.trained_entry(1, 1, codes, flights));
    bench.fill_rank(1, 0);
    for (int s = 2; s < SUB; s++) bench.fill_rank(s, 0);
    for (int s = 0; s < SUB; s++) for (int t = 1; t < 4; t++) if (!bench.trained[s][t]) bench.fill_rank(s, t);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
    bench.measure_swaps = 1;

    // A to B and A to B to A at the tightest interval
    bench.stream(8'hFF, 16, 20, '{0, 1});
    drain();

    // every start phase, and B on phase 2
    for (int p = 1; p < 4; p++) begin
      bench.stream(8'hFF, 6, 20, '{0, 1}, p);
      drain();
    end
    begin
      longint start = bench.now_phase(3);
      for (int s = 0; s < SUB; s++) begin
        bench.issue(s, start, 0);
        bench.issue(s, start + 22, 1);
        bench.issue(s, start + 44, 0);
        bench.issue(s, start + 64, 0);
        bench.issue(s, start + 86, 1);
      end
      drain();
    end

    // four ranks at the longest lead, then a gapless stream at it
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 18);
    bench.stream(8'hFF, 12, 20, '{0, 1, 2, 3});
    drain();
    bench.stream(8'hFF, 40, 8, '{1});
    drain();
    store_write_held_ranks();
  endtask

  // rank-store writes in subchannel 0 to a rank that only the write-back buffer holds, and to one that
  // only the shadow holds while its prefetch waits for the swap
  task automatic store_write_held_ranks();
    bit [31:0] word;
    bit found = 0;
    int landing;
    if (!bench.sub[0].part.wbuf_valid || bench.sub[0].part.wbuf_tag != 6'd3 || bench.sub[0].part.active_tag[8] == 6'd3)
      bench.fail("subchannel 0: rank 3 is not held by the write-back buffer alone");

    // trims and fine gate of nibble 8
    word = bench.sub[0].part.register_read(6'd3, 19) ^ 32'h0A5A_5A5A;
    apb_write(bench.store_address(0, 3, 19), word);
    word = bench.sub[0].part.register_read(6'd3, 20) ^ 32'h2C00_0000;
    apb_write(bench.store_address(0, 3, 20), word);
    apb_check_read(bench.store_address(0, 3, 20));
    bench.stream(8'h01, 2, 20, '{3, 1});
    drain();
    for (int n = bench.sub[0].part.shadow_load_cycles.size() - 1; n >= 0 && !found; n--) begin
      if (bench.sub[0].part.shadow_load_tags[n] == 6'd3) begin
        found = 1;
        if (!bench.sub[0].part.shadow_load_from_buffer[n]) bench.fail("subchannel 0: rank 3 came back from the macros");
      end
    end
    if (!found) bench.fail("subchannel 0: rank 3 never came back");
    apb_check_read(bench.store_address(0, 3, 19));
    apb_check_read(bench.store_address(0, 3, 20));

    // landing of a write to the active rank, seen on the trim pins of nibble 7
    bench.probe_base = ana_dq_trim[28*7 +: 28];
    bench.probe_nibble = 7;
    bench.probe_sub = 0;
    apb_write(bench.store_address(0, 1, 16), bench.sub[0].part.register_read(6'd1, 16) ^ 32'h0050_0000);
    wait_cycles(2);
    if (bench.probe_cycle < 0) bench.fail("subchannel 0: register write never reached the trim pins");
    landing = int'(bench.probe_cycle - bench.access_start);

    // rank 2 is prefetched at the longest lead, so the write lands between the shadow load and the swap
    word = bench.sub[0].part.register_read(6'd2, 17) ^ 32'h0000_2A54;
    fork
      apb_write(bench.store_address(0, 2, 17), word);
      begin
        longint target;
        while (!bench.watch_active) @(negedge clk_dfi);
        target = bench.access_start + landing;
        bench.issue(0, 4 * (target - 11), 2);
        while (bench.cycle < target) @(negedge clk_dfi);
        if (!bench.sub[0].part.shadow_valid || bench.sub[0].part.shadow_tag != 6'd2
            || bench.sub[0].part.active_tag[7] == 6'd2)
          bench.fail("subchannel 0: register write to rank 2 did not land while the shadow alone held it");
      end
    join
    drain();
    apb_check_read(bench.store_address(0, 2, 17));
  endtask

  task automatic test_tracking();
    int codes[LANES];
    real flights[NIBBLES];
    wait_ready();
    for (int i = 0; i < LANES; i++) codes[i] = 3 + (i % 8);
    for (int k = 0; k < NIBBLES; k++) flights[k] = 3.0 + 1.7 * k;
    load_entry(0, 1, bench.trained_entry(0, 1, codes, flights));
    bench.fill_rank(0, 0);
    for (int s = 0; s < SUB; s++) for (int t = 0; t < 4; t++) if (!bench.trained[s][t]) bench.fill_rank(s, t);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 1, 0, 8 + s);
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = ((k + s) % 2) ? 0.006 : -0.006;

    // A-B-A-B, then A-B-C, at the tightest interval with a phase ramp
    bench.stream(8'hFF, 120, 20, '{0, 1});
    drain(0);
    bench.stream(8'hFF, 60, 20, '{0, 1, 2});
    drain(0);
    bench.stream(8'hFF, 2, 20, '{3});
    drain();
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;

    // integrators and delay codes of the ranks as written back
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8 + s);
    for (int t = 0; t < 3; t++)
      for (int k = 0; k < NIBBLES; k += 3) begin
        apb_check_read(bench.store_address(0, t, (76 * k + 48) / 32));
        apb_check_read(bench.store_address(0, t, (76 * k + 70) / 32));
      end
    apb_check_read(bench.store_address(5, 1, 2));
    apb_check_read(bench.store_address(7, 2, 20));
    apb_check_read(bench.store_address(6, 3, 20));

    // register writes to the shadowed and active tags while A-B-A-B runs
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
    bench.stream(8'hFF, 80, 20, '{0, 1});
    for (int n = 0; n < 16; n++) begin
      int k = n % NIBBLES;
      int word = (76 * k) / 32;
      int tag = n % 2;
      apb_write(bench.store_address(0, tag, word), bench.retrimmed_word(0, tag, word, n));
    end
    drain();
    apb_check_read(bench.store_address(0, 0, 0));
    apb_check_read(bench.store_address(0, 1, 2));
  endtask

  task automatic test_wrap();
    int codes[LANES];
    real flights[NIBBLES];
    wait_ready();
    for (int i = 0; i < LANES; i++) codes[i] = 4 + (i % 7);
    for (int j = 0; j < 4; j++) begin
      codes[j] = 0;
      codes[4 + j] = ALIGN_WINDOW_UI - 1;
    end
    codes[8] = 0;
    codes[9] = ALIGN_WINDOW_UI - 1;
    // nibble 5 starts two codes below the upper wrap
    for (int k = 0; k < NIBBLES; k++) flights[k] = 2.0 + 1.1 * k;
    flights[5] = 3.390625;
    load_entry(0, 0, bench.trained_entry(0, 0, codes, flights));
    for (int s = 1; s < SUB; s++) bench.fill_rank(s, 0);
    for (int s = 0; s < SUB; s++) bench.fill_rank(s, 1);
    bench.fill_rank(0, 1);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 1, 0, 8);

    // wraps fall due between same-rank bursts one cycle apart and wait for the next gap
    for (int k = 0; k < NIBBLES; k++) bench.plant[0].drift_rate[k] = -0.004;
    bench.stream(8'hFF, 40, 12, '{0});
    drain(0);

    // strobe ramped earlier, then later, through wraps both ways
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = -0.01;
    bench.stream(8'hFF, 110, 12, '{0});
    drain(0);
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.012;
    bench.stream(8'hFF, 200, 12, '{0});
    drain(0);
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;

    // alignment codes as written back
    bench.stream(8'hFF, 2, 20, '{1});
    drain();
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
    for (int w = 0; w < 8; w++) begin
      bit [31:0] data;
      apb_read(bench.store_address(0, 0, w), data);
    end
    for (int k = 0; k < NIBBLES; k++)
      for (int j = 0; j < 4; j++)
        if (align_of(bench.sub[0].part.macro_nibble(0, k), j) >= ALIGN_WINDOW_UI)
          bench.fail($sformatf("alignment code of nibble %0d lane %0d left the window", k, j));
    bench.note($sformatf("wraps up %0d down %0d, refused %0d, deferred %0d, clamped %0d", bench.sub[0].part.wraps_up,
                         bench.sub[0].part.wraps_down, bench.sub[0].part.refusals, bench.sub[0].part.deferrals,
                         bench.sub[0].part.clamps));
    if (bench.sub[0].part.wraps_up == 0 || bench.sub[0].part.wraps_down == 0 || bench.sub[0].part.refusals == 0
        || bench.sub[0].part.deferrals == 0)
      bench.fail("the ramp did not reach wraps both ways, a refusal and a wrap deferred to a gap");

    // delay code clamped at 1023
    // a gapless stream defers the due wrap while one strobe moves earlier. the rank is unused and the
    // strobe starts at the fill position, so only the clamp can set retrain.
    begin
      int s = 1;
      int k = 6;
      int bursts = 130;
      int lanes_before;
      longint last;
      bench.fill_rank(s, 2);
      for (int n = 0; n < NIBBLES; n++) bench.plant[s].drift[n] = 0.0;
      write_ctrl(s, 1, 1, 0, 8);
      apb_write(bench.subch_address(s, 4), 32'h0);
      apb_check_read(bench.subch_address(s, 4));
      if (bench.status_seen[s][13:4] != '0)
        bench.fail($sformatf("subchannel %0d STATUS.retrain %b after a STATUS write", s, bench.status_seen[s][13:4]));
      bench.plant[s].drift_rate[k] = -0.05;
      bench.strict_integrity = 1;
      lanes_before = bench.strict_lanes;
      bench.hold_sub = s;
      bench.hold_nibble = k;
      bench.stream(8'(1 << s), bursts, 8, '{2});
      last = bench.last_request_start[s];

      // hold watched up to the last burst
      while (4 * bench.cycle < last + 8) @(negedge clk_dfi);
      bench.hold_sub = -1;
      drain();
      bench.strict_integrity = 0;
      apb_check_read(bench.subch_address(s, 4));
      bench.note($sformatf("subchannel %0d nibble %0d held at delay code 1023 for %0d cycles, STATUS.retrain %b", s, k,
                           bench.hold_cycles, bench.status_seen[s][13:4]));
      if (bench.hold_cycles < 32)
        bench.fail($sformatf("subchannel %0d nibble %0d held at delay code 1023 for only %0d cycles", s, k,
                             bench.hold_cycles));
      if (bench.status_seen[s][13:4] != 10'(1 << k))
        bench.fail($sformatf("subchannel %0d STATUS.retrain %b after the clamp of nibble %0d", s,
                             bench.status_seen[s][13:4], k));
      if (bench.strict_lanes - lanes_before != bursts * LANES)
        bench.fail($sformatf("%0d lanes of the clamped stream checked against the beats sent, expected %0d",
                             bench.strict_lanes - lanes_before, bursts * LANES));
    end
  endtask

  // a DFI reset that lands while a register access is outstanding
  task automatic reset_during_access(int pulse, int kind, int delay, bit [7:0] reenable, int target = 0);
    bit [31:0] data;
    bit error;
    bit aborted;
    bit [17:0] address;
    bit write = kind == 1;
    address = (kind == 0) ? bench.subch_address(target, 0) : bench.store_address(target, 40 + kind, 5);
    bench.stream(8'hFF, 60, 8, '{0});
    wait_cycles(20);
    fork
      apb_access(write, address, 32'h1357_9BDF, 4'hF, data, error, aborted);
      begin
        wait_cycles(delay);
        dfi_reset_pulse(pulse);
      end
    join

    // reads in the first cycle after release and through the fill
    wait (rst_dfi_n);
    for (int s = 0; s < SUB; s++) bench.issue(s, 4 * (bench.cycle + 1), 0);
    wait_cycles(55);
    for (int s = 0; s < SUB; s++) bench.issue(s, bench.now_phase(1), 1);
    wait_ready();
    bench.expect_success_next = 1;
    apb_check_read(bench.subch_address(target, 0));
    apb_check_read(bench.subch_address(target, 4));
    apb_check_read(bench.store_address(target, 40 + kind, 5));
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      if (reenable[s]) write_ctrl(s, 1, 1, 0, 8);
    end
  endtask

  task automatic first_read_after_enable(int s);
    write_ctrl(s, 1, 0, 0, 8);
  endtask

  task automatic test_dfi_reset();
    bit [31:0] data;
    bit error;
    bit aborted;
    int pulses[3] = '{4, 11, 30};
    int targets[6] = '{0, 2, 5, 5, 0, 2};
    start_up(8'hFF, 1);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 1, 0, 8);
    for (int n = 0; n < 6; n++) begin
      int kind = n % 3;
      if (kind == 1) for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
      reset_during_access(pulses[n % 3], kind, 4 + 9 * n, 8'h03, targets[n]);
    end

    // accesses at the first APB cycle after release and near the end of the fill
    bench.stream(8'h03, 40, 8, '{0});
    wait_cycles(30);
    dfi_reset_pulse(6);
    apb_write(bench.store_address(0, 40, 3), 32'hDEAD_0040);
    apb_write(bench.store_address(0, 63, 3), 32'hDEAD_0063);
    for (int s = 0; s < SUB; s++) bench.issue(s, bench.now_phase(1), 0);
    while (bench.cycle < bench.reset_rise_cycle + RESET_STAGES + 60) @(negedge clk_dfi);
    for (int s = 0; s < SUB; s++) bench.issue(s, bench.now_phase(1), 0);
    apb_write(bench.store_address(0, 40, 4), 32'hDEAD_1040);
    apb_write(bench.store_address(0, 63, 4), 32'hDEAD_1063);
    wait_ready();
    for (int w = 3; w < 5; w++) begin
      apb_check_read(bench.store_address(0, 40, w));
      apb_check_read(bench.store_address(0, 63, w));
    end

    // a read in the first cycle in which the subchannel reports itself ready
    fork
      write_ctrl(0, 1, 0, 0, 8);
      begin
        while (!dfi_init_complete[0]) @(negedge clk_dfi);
        bench.issue(0, 4 * bench.cycle, 0);
        bench.issue(0, 4 * bench.cycle + 8, 0);
        bench.note("read issued in the first cycle of dfi_init_complete");
      end
    join
    bench.fill_rank(0, 0);
    drain();
    apb_check_read(bench.subch_address(0, 4));
    apb_check_read(bench.subch_address(1, 4));
  endtask

  task automatic apb_reset_pulse();
    @(negedge clk_apb);
    rst_apb_n = 0;
    bench.rst_apb_recent = 1;
    repeat (4) @(negedge clk_apb);
    rst_apb_n = 1;
  endtask

  // back-to-back reads of ID across a reset pulse, with the pins driven here so that every cycle is
  // known. the interface is in reset from five cycles after the pin falls until five cycles after it
  // rises, and outside it answers a pending transfer in the next cycle.
  task automatic apb_reset_timing(int low_from);
    bit pin[24];
    bit seen[24];
    for (int n = 0; n < 24; n++) pin[n] = !(n >= low_from && n < low_from + 6);
    @(negedge clk_apb);
    for (int n = 0; n < 24; n++) begin
      bit was_in_reset = n >= 6 && !pin[n - 6];
      bit expected = n > 0 && !was_in_reset && !seen[n - 1];
      rst_apb_n = pin[n];
      apb_psel = 1;
      apb_penable = n > 0 && !seen[n - 1];
      apb_pwrite = 0;
      apb_paddr = '0;
      @(posedge clk_apb);
      seen[n] = apb_pready;
      if (seen[n] !== expected)
        bench.fail($sformatf("apb_pready %b in APB cycle %0d of a reset pulse over cycles %0d to %0d, expected %b", seen[n],
                             n, low_from, low_from + 5, expected));
      if (seen[n] === 1'b1 && apb_prdata !== ID_VALUE) bench.fail($sformatf("ID read %08h", apb_prdata));
      @(negedge clk_apb);
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    bit error;
    bit aborted;
    start_up(8'h00);
    bench.expect_lock = 1;
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 1, 0, 13, 0, 0);
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.002 * ((k % 3) - 1);
    bench.stream(8'hFF, 400, 8, '{0});
    wait_cycles(100);

    // alone, in full streaming
    apb_reset_pulse();
    bench.expect_success_next = 1;
    apb_check_read(bench.subch_address(0, 0));
    apb_check_read(18'h00000);
    bench.rst_apb_recent = 0;
    apb_check_read(bench.subch_address(2, 4));

    // with a register read outstanding
    fork
      apb_access(0, bench.subch_address(3, 4), '0, 4'h0, data, error, aborted);
      begin
        repeat (2) @(negedge clk_apb);
        apb_reset_pulse();
      end
    join
    bench.expect_success_next = 1;
    apb_check_read(bench.subch_address(3, 0));
    bench.rst_apb_recent = 0;

    // with a refused rank-store write outstanding
    fork
      apb_access(1, bench.store_address(4, 9, 2), 32'h0BAD_F00D, 4'hF, data, error, aborted);
      begin
        repeat (3) @(negedge clk_apb);
        apb_reset_pulse();
      end
    join
    bench.expect_success_next = 1;
    apb_check_read(bench.store_address(4, 9, 2));
    bench.rst_apb_recent = 0;
    apb_reset_timing(6);
    apb_reset_timing(7);
    drain();
    apb_check_read(18'h00004);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int codes[LANES];
    real flights[NIBBLES];
    wait_ready();
    apb_check_read(18'h00000);
    apb_check_read(18'h00004);
    apb_check_read(18'h00008);
    apb_check_read(18'h03FFC);
    apb_write(18'h00000, 32'hFFFF_FFFF);
    apb_write(18'h00004, 32'h0, 4'h3);
    apb_check_read(18'h00000);
    for (int r = 9; r < 16; r += 3) begin
      apb_check_read(18'(r << 14));
      apb_write(18'(r << 14) | 18'h4, 32'h1);
    end

    // control and status of one subchannel
    apb_check_read(bench.subch_address(2, 0));
    apb_check_read(bench.subch_address(2, 4));
    apb_write(bench.subch_address(2, 0), 32'h0007_0001);
    apb_write(bench.subch_address(2, 0), 32'h0013_0001);
    apb_write(bench.subch_address(2, 0), 32'h001F_0001);
    apb_write(bench.subch_address(2, 0), 32'h000C_0001, 4'h7);
    apb_check_read(bench.subch_address(2, 0));
    apb_write(bench.subch_address(2, 0), 32'h0012_0765);
    apb_check_read(bench.subch_address(2, 0));
    apb_check_read(bench.subch_address(2, 'h8));
    apb_write(bench.subch_address(2, 'h100), 32'hFFFF_FFFF);
    apb_check_read(bench.subch_address(2, 'h100));
    apb_check_read(bench.subch_address(2, 'h1FFC));

    // rank-store words and their errors
    apb_write(bench.store_address(2, 5, 24), 32'h1);
    apb_check_read(bench.store_address(2, 5, 31));
    apb_write(bench.store_address(2, 5, 23), 32'hFFFF_FFFF);
    apb_check_read(bench.store_address(2, 5, 23));
    apb_write(bench.store_address(2, 5, 0), 32'h1234_5678, 4'hE);
    apb_check_read(bench.store_address(2, 5, 0));

    // a write keeps the other words of its macro row
    apb_write(bench.store_address(2, 5, 10), 32'hFFFF_FFFF);
    apb_write(bench.store_address(2, 5, 9), 32'h0000_0000);
    apb_check_read(bench.store_address(2, 5, 10));
    write_ctrl(2, 1, 1, 0, 8);
    apb_write(bench.store_address(2, 5, 1), 32'h1);
    apb_check_read(bench.store_address(2, 5, 1));

    // decoder: chip selects, dropped reads, sticky clear
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      bench.fill_rank(s, 1);
    end
    write_ctrl(0, 1, 0, 0, 8);
    bench.junk_cs = 1;
    begin
      longint start = bench.now_phase(3);
      bench.issue(0, start, 0, 1);
      bench.issue(0, start + 8, 1, 1);
      bench.issue(0, start + 24, 0);
      bench.issue(1, start, 0);
      bench.issue(1, start + 16, 1);
    end
    drain();
    bench.junk_cs = 0;
    apb_check_read(bench.subch_address(0, 4));
    apb_check_read(bench.subch_address(1, 4));
    apb_write(bench.subch_address(0, 4), 32'h0);
    apb_write(bench.subch_address(1, 4), 32'hFFFF_FFFF);
    apb_check_read(bench.subch_address(0, 4));
    apb_check_read(bench.subch_address(1, 4));

    // read latency changed while the stream runs
    write_ctrl(3, 1, 0, 0, 9);
    bench.fill_rank(3, 0);
    bench.stream(8'h08, 60, 8, '{0});
    wait_cycles(40);
    write_ctrl(3, 1, 0, 0, 15);
    drain();
    bench.stream(8'h08, 6, 8, '{0});
    drain();

    // frequency set point in the tag
    write_ctrl(4, 1, 0, 0, 8, 1, 1, 2);
    bench.fill_rank(4, 16 + 1);
    bench.fill_rank(4, 16 + 2);
    bench.stream(8'h10, 8, 20, '{1, 2});
    drain();

    // preamble training, with misses and saturation
    for (int k = 0; k < NIBBLES; k++) flights[k] = 1.25 + 0.75 * k;
    flights[2] = 33.0;
    bench.all_codes(codes, 2);
    load_entry(5, 0, bench.trained_entry(5, 0, codes, flights));

    // nibble 2 starts three phases late at gate 250 and finds its preamble three samples later still
    bench.written[5][0][217:210] = 8'd250;
    apb_write(bench.store_address(5, 0, 6), bench.written[5][0][223:192]);
    apb_write(bench.store_address(5, 0, 1), bench.written[5][0][63:32] & ~32'h03FC_0000);
    bench.written[5][0][63:32] = bench.written[5][0][63:32] & ~32'h03FC_0000;
    apb_write(bench.store_address(5, 0, 4), bench.written[5][0][159:128] | 32'h0000_3FC0);
    bench.written[5][0][159:128] = bench.written[5][0][159:128] | 32'h0000_3FC0;
    bench.plant[5].flight[0][9] = 30.0;
    bench.trained[5][0] = 0;
    write_ctrl(5, 1, 0, 1, 8);
    for (int n = 0; n < 4; n++) begin
      bench.stream(8'h20, 1, 8, '{0}, n);
      drain(4);
    end
    if (gate_of(bench.sub[5].part.active[2]) != 255) bench.fail("training left the gate of nibble 2 below 255");
    write_ctrl(5, 1, 0, 0, 8, 3, 0);
    write_ctrl(5, 1, 1, 0, 8, 3, 0);
    bench.stream(8'h20, 30, 8, '{0});
    drain();
    write_ctrl(5, 1, 0, 0, 8, 0, 3);
    write_ctrl(5, 1, 1, 0, 8, 0, 3);
    bench.stream(8'h20, 30, 12, '{0});
    drain();
    apb_check_read(bench.subch_address(5, 4));
    train_span_edges();

    // enable and gains written while tracking is on reach the partition only from a disabled state
    for (int s = 0; s < SUB; s++) write_ctrl(s, 0, 1, 0, 8);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 1, 0, 8, 2, 2);
    for (int s = 0; s < SUB; s++) write_ctrl(s, 0, 1, 0, 8, 0, 0);

    // disable
    write_ctrl(0, 0, 0, 0, 8);
    bench.stream(8'h01, 2, 8, '{0});
    drain();
    apb_check_read(bench.subch_address(0, 4));
    apb_check_read(18'h00004);
  endtask

  // preamble shapes in subchannel 0 at span positions that other bursts seldom reach
  // rank 6 starts on phase 3. nibble 3 (fine position 2, coarse 1) rises at span sample 1 and falls at 5,
  // nibble 2 shows the same two edges but rises again only at 13, a preamble one UI too long, and
  // nibble 6 (fine position 4) rises at 15 and again at 23, the last sample of its span.
  task automatic train_span_edges();
    entry_t entry;
    bit [31:0] data;
    int expected[3] = '{80, 24, 88};
    int nibbles[3] = '{2, 3, 6};
    int updates;
    bit covered = 0;
    longint start;
    bench.fill_rank(0, 6);
    bench.fill_rank(0, 7);
    entry = bench.written[0][6];
    entry[76*2 +: 76] = with_gate(entry[76*2 +: 76], 80);
    entry[76*3 +: 76] = with_gate(entry[76*3 +: 76], 80);
    entry[76*6 +: 76] = with_gate(entry[76*6 +: 76], 32);
    write_ctrl(0, 1, 0, 0, 18);
    load_changes(0, 6, entry);
    bench.trained[0][6] = 0;
    bench.plant[0].flight[6][2] = 6.5;
    bench.plant[0].preamble_ui[6][2] = -3;
    bench.plant[0].flight[6][3] = 2.5;
    bench.plant[0].flight[6][6] = 10.5;
    apb_write(bench.subch_address(0, 4), 32'h0);
    write_ctrl(0, 1, 0, 1, 18);
    bench.stream(8'h01, 1, 8, '{6}, 3);
    drain(4);
    for (int n = 0; n < 3; n++)
      if (ana_gate_code[8*nibbles[n] +: 8] != 8'(expected[n]))
        bench.fail($sformatf("subchannel 0 nibble %0d gate %0d after its preamble, expected %0d", nibbles[n],
                             ana_gate_code[8*nibbles[n] +: 8], expected[n]));
    apb_read(bench.subch_address(0, 4), data);
    if ((data[25:16] & 10'b00_0100_1100) != 10'b00_0000_0100)
      bench.fail($sformatf("subchannel 0 STATUS.preamble_miss %b, expected nibble 2 alone of nibbles 2, 3 and 6",
                           data[25:16]));

    // a training write of rank 6 lands while the shadow holds rank 7, which then swaps in
    updates = bench.sub[0].part.train_updates;
    start = bench.now_phase(3);
    bench.issue(0, start, 6);
    bench.issue(0, start + 40, 7);
    // watched up to the first phase of rank 7 on cmd_gate, 18 cycles after its enable
    while (4 * bench.cycle < start + 40 + 72) begin
      @(negedge clk_dfi);
      if (bench.sub[0].part.train_updates != updates && bench.sub[0].part.shadow_valid
          && bench.sub[0].part.shadow_tag == 6'd7 && bench.sub[0].part.active_tag[6] == 6'd6)
        covered = 1;
      updates = bench.sub[0].part.train_updates;
    end
    drain();
    if (!covered) bench.fail("subchannel 0: no training write of rank 6 landed while the shadow held rank 7");
    bench.plant[0].preamble_ui[6][2] = -2;
    write_ctrl(0, 1, 0, 0, 8);
  endtask

  // rank changes three cycles apart at the longest lead, so the fifth and sixth find the queue full
  task automatic test_overflow();
    start_up(8'h0F);
    bench.overflow_allowed = 1;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 8; t++) bench.fill_rank(s, t);
      write_ctrl(s, 1, 0, 0, 18);
    end
    bench.rules_waived = 1;
    bench.stream(8'h0F, 7, 12, '{1, 2, 3, 4, 5, 6, 7});
    drain();
    bench.rules_waived = 0;
    read_status_all(8'h0F);
    for (int s = 0; s < 4; s++)
      if (!bench.status_read[s] || !bench.status_seen[s][1])
        bench.fail($sformatf("subchannel %0d STATUS.queue_overflow not set after the queue overflowed", s));

    // a write to STATUS clears the sticky bit
    apb_write(bench.subch_address(0, 4), 32'h0);
    bench.status_read[0] = 0;
    apb_check_read(bench.subch_address(0, 4));
    if (!bench.status_read[0] || bench.status_seen[0][1]) bench.fail("STATUS.queue_overflow still set after a STATUS write");
    bench.stream(8'h0F, 6, 20, '{0, 1});
    drain();
    read_status_all(8'h03);
    if (!bench.status_read[1] || !bench.status_seen[1][1]) bench.fail("STATUS.queue_overflow of subchannel 1 lost without a write");
    if (bench.status_seen[0][1]) bench.fail("STATUS.queue_overflow set again by traffic that keeps the rules");
  endtask

  // control of one subchannel in the random run, the read latency at one of its ends half the time
  task automatic random_control(int s);
    rdp_random draw = bench.scenario;
    int end_value = draw.below(4);
    int latency = draw.range(9, 17);
    int kp = draw.below(4);
    int ki = draw.below(4);
    if (end_value == 0) latency = 8;
    if (end_value == 1) latency = 18;
    write_ctrl(s, 1, 1, 0, latency, kp, ki);
  endtask

  // one nibble of one rank near an edge of the alignment window, and its drift towards that edge
  // Each lane starts 0 to 2 UI inside the edge, so that the nibble's wraps meet the limit. Only
  // nibbles whose four align codes share one rank-store word are taken, and the word is written
  // before tracking is enabled, because the rank store refuses writes while tracking is on.
  task automatic random_edge(int s, bit high, output int k, output real rate);
    rdp_random draw = bench.scenario;
    int nibbles[5] = '{1, 3, 4, 6, 9};
    int pick = draw.below(5);
    int tag = draw.below(4);
    int speed = draw.range(3, 6);
    entry_t entry = bench.written[s][tag];
    k = nibbles[pick];
    for (int j = 0; j < 4; j++) begin
      int depth = draw.below(3);
      int code = high ? ALIGN_WINDOW_UI - 1 - depth : depth;
      entry = bench.with_lane_code(s, tag, entry, 4 * k + j, code);
    end
    load_changes(s, tag, entry);

    // an earlier strobe raises the delay code, whose wraps raise the align codes
    rate = (high ? -0.002 : 0.002) * real'(speed);
  endtask

  task automatic test_random();
    rdp_random draw;
    int edge_pick;
    int edge_nibble[SUB];
    real edge_rate[SUB];

    // the window is part of the seed, so that each window draws scenarios of its own
    bench.scenario = new(bench.seed, 32 + ALIGN_WINDOW_UI);
    draw = bench.scenario;
    wait_ready();
    settle();

    // one subchannel of each pair takes an edge nibble, at the high edge in pairs 0 and 2 and at the
    // low edge in pairs 1 and 3, which keeps the rank-store writes to four
    for (int s = 0; s < SUB; s++) begin
      for (int t = 0; t < 8; t++) bench.fill_rank(s, t);
      bench.plant[s].glitch_per_mille = draw.below(4);
      if (s % 2 == 0) edge_pick = draw.below(2);
      edge_nibble[s] = -1;
      if (s % 2 == edge_pick) random_edge(s, (s / 2) % 2 == 0, edge_nibble[s], edge_rate[s]);
      random_control(s);
    end
    settle();
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) begin
        int step = draw.below(9);
        bench.plant[s].drift_rate[k] = (k == edge_nibble[s]) ? edge_rate[s] : (real'(step) - 4.0) * 0.002;
      end

    // rounds of traffic
    // A subchannel may open its round with a run of rank changes, mostly at the tightest interval,
    // which fills the change queue at the longest lead. A round may carry a reset of the APB domain,
    // and the last one a reset of the DFI domain, while the bursts flow. The DFI reset is kept to
    // the last round, whose set-up the training below writes again, so that the run does not grow.
    for (int round = 0; round < 6; round++) begin
      longint start = bench.now_phase(3);
      int disturb = draw.below(8);
      int offset = draw.range(16, 160);
      int pulse = draw.range(4, 30);
      bit dfi_reset = round == 5 && disturb < 4;
      bit apb_reset = disturb == 4;
      bit [17:0] reads[3];
      for (int s = 0; s < SUB; s++) begin
        longint at = start;
        int rank;
        int storm;
        at += draw.below(4);
        rank = draw.below(4);
        storm = draw.below(3);
        for (int n = 0; n < 40; n++) begin
          int next = rank;
          if (storm == 0 && n < 8) begin
            int step = draw.below(3);
            next = (rank + 1 + step) % 4;
          end else begin
            int change = draw.below(3);
            if (change == 0) next = draw.below(4);
          end
          if (next != rank) begin
            int tight = draw.below(2);
            if (storm == 0 && tight == 1) at += 20;
            else at += 20 + draw.below(6);
          end else begin
            int tight = draw.below(2);
            if (tight == 1) at += 8;
            else at += 8 + draw.below(12);
          end
          rank = next;
          bench.issue(s, at, rank);
        end
      end

      // the reset runs beside the round's register reads, so that it adds no time
      for (int n = 0; n < 3; n++) begin
        int store = draw.below(2);
        int s = draw.below(SUB);
        int tag = draw.below(8);
        int word = draw.below(ENTRY_WORDS);
        reads[n] = store ? bench.store_address(s, tag, word) : bench.subch_address(s, 4);
      end
      fork
        begin
          if (dfi_reset) begin
            settle_cycles(offset);
            dfi_reset_cycles = pulse;
            while (dfi_reset_cycles != 0) settle();
          end
          if (apb_reset) begin
            settle_cycles(offset);
            rst_apb_n = 0;
            bench.rst_apb_recent = 1;
            settle_cycles(48);
            rst_apb_n = 1;
          end
        end
        for (int n = 0; n < 3; n++) apb_check_read(reads[n]);
      join
      settle_drain();

      if (dfi_reset) begin
        settle_cycles(40);
        wait_ready();
        settle();
        for (int s = 0; s < SUB; s++) for (int t = 0; t < 8; t++) bench.fill_rank(s, t);
      end else if (round % 2 == 1) begin
        int s = draw.below(SUB);
        random_control(s);
        settle();
      end
    end

    // preamble training in every subchannel and nibble, one burst at a time, on ranks that the
    // traffic above left at the reset fill, from random strobe positions without drift, so that the
    // gates move through the coarse positions and one nibble of each subchannel misses
    for (int s = 0; s < SUB; s++) begin
      int missing;
      for (int k = 0; k < NIBBLES; k++) begin
        int eighths = draw.below(51);
        bench.plant[s].flight[4][k] = real'(eighths) / 8.0;
        bench.plant[s].drift_rate[k] = 0.0;
        bench.plant[s].drift[k] = 0.0;
      end
      missing = draw.below(NIBBLES);
      bench.plant[s].flight[4][missing] = 12.0;
      bench.trained[s][4] = 0;
      write_ctrl(s, 1, 0, 1, 8);
    end
    settle();
    for (int n = 0; n < 6; n++) begin
      bench.stream(8'hFF, 1, 8, '{4}, n % 4);
      settle_drain(4);
    end

    // preambles placed at every position of the span from 0 to 14, from each nibble's gate
    for (int n = 0; n < 15; n++) begin
      int r = (n % 2) ? n / 2 : 14 - n / 2;
      for (int s = 0; s < SUB; s++)
        for (int k = 0; k < NIBBLES; k++)
          bench.plant[s].flight[4][k] = real'((gate_of(bench.sub[s].part.active[k]) >> 3) + r - 8) - 0.5;
      bench.stream(8'hFF, 1, 8, '{4}, n % 4);
      settle_drain(4);
    end

    // training writes that land in the write-back buffer, at the tightest rank switch
    bench.stream(8'hFF, 6, 20, '{5, 4});
    settle_drain();
    read_status_all();
    settle();

    // a burst whose preamble every nibble misses, rising at sample 16 of each span
    // The strobe has no glitches in this burst. One two samples before the burst's first edge moves
    // that edge from sample 24 to 23 of the span through the majority filter, and the miss becomes a
    // match (random seed 25).
    for (int s = 0; s < SUB; s++) begin
      bench.plant[s].glitch_per_mille = 0;
      for (int k = 0; k < NIBBLES; k++)
        bench.plant[s].flight[4][k] = real'(gate_of(bench.sub[s].part.active[k]) >> 3) + 7.5;
    end
    bench.stream(8'hFF, 1, 8, '{4});
    settle_drain();
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
    for (int s = 0; s < SUB; s++)
      if (bench.sub[s].part.train_updates < 10 || bench.sub[s].part.preamble_miss != '1)
        bench.fail($sformatf("subchannel %0d trained %0d gates and missed preambles %b", s, bench.sub[s].part.train_updates,
                             bench.sub[s].part.preamble_miss));
  endtask

  // only the words that differ from the bench's copy of the entry
  task automatic load_changes(int s, int tag, entry_t entry);
    for (int w = 0; w < ENTRY_WORDS; w++)
      if (entry[32*w +: 32] != bench.written[s][tag][32*w +: 32])
        apb_write(bench.store_address(s, tag, w), entry[32*w +: 32]);
    bench.written[s][tag] = entry;
    bench.trained[s][tag] = 1;
  endtask

  task automatic read_entry(int s, int tag, output entry_t entry);
    entry = '0;
    for (int w = 0; w < ENTRY_WORDS; w++) begin
      bit [31:0] data;
      apb_read(bench.store_address(s, tag, w), data);
      entry[32*w +: 32] = data;
    end
  endtask

  task automatic check_sticky_clear(bit [7:0] mask);
    for (int s = 0; s < SUB; s++) begin
      bit [31:0] data;
      if (!mask[s]) continue;
      apb_read(bench.subch_address(s, 4), data);
      if (data[25:1] != '0) bench.fail($sformatf("subchannel %0d STATUS %08h, sticky bits set", s, data));
    end
  endtask

  // review case 1
  task automatic test_wrap_burst();
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      bench.fill_rank(s, 0);
      entry = bench.written[s][0];
      for (int j = 0; j < 4; j++) entry = bench.with_lane_code(s, 0, entry, j, (j % 2) ? 3 : 4);
      load_changes(s, 0, entry);
      write_ctrl(s, 1, 1, 0, 8 + s % 4);
    end

    // nibble 0 of odd subchannels drifts later and wraps down, every other nibble earlier and up
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = (k == 0 && s % 2) ? 0.01 : -0.01;
    bench.strict_integrity = 1;
    bench.watch_wraps = 1;
    bench.stream(8'hFF, 200, 8, '{0});
    drain(0);
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
    bench.stream(8'hFF, 16, 8, '{0});
    drain();
    bench.watch_wraps = 0;
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++)
        if (!bench.beyond_seen[s][k] || bench.wraps_seen[s][k] != 1)
          bench.fail($sformatf("subchannel %0d nibble %0d: code beyond one UI in the stream %b, wraps %0d", s, k,
                               bench.beyond_seen[s][k], bench.wraps_seen[s][k]));
    if (bench.strict_lanes != 216 * LANES * SUB)
      bench.fail($sformatf("%0d lanes checked against the beats sent, expected %0d", bench.strict_lanes,
                           216 * LANES * SUB));
    bench.note($sformatf("lanes checked against the beats sent %0d, wraps deferred in subchannel 0 %0d",
                         bench.strict_lanes, bench.sub[0].part.deferrals));
    check_sticky_clear(8'hFF);
  endtask

  // review case 2
  task automatic test_nibble_skew();
    real nine[3] = '{29.25, 28.75, 30.6};
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      for (int tag = 0; tag < 5; tag++) bench.fill_rank(s, tag);
      for (int tag = 0; tag < 3; tag++)
        load_changes(s, tag, bench.with_strobe(s, tag, bench.written[s][tag], 9, nine[tag] - 0.1 * s));
      write_ctrl(s, 1, 1, 0, 8 + s % 3);
    end
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = (k % 2) ? 0.006 : -0.006;

    // A to B to C, then A to B to A, five cycles apart, each subchannel on its own start phase
    for (int s = 0; s < SUB; s++) begin
      longint start = bench.now_phase(3) + s % 4;
      for (int n = 0; n < 36; n++) bench.issue(s, start + 20 * n, n % 3);
      for (int n = 0; n < 24; n++) bench.issue(s, start + 20 * (36 + n), n % 2);
    end
    drain(0);

    // the copies move on to two other ranks
    bench.stream(8'hFF, 6, 20, '{3, 4});
    drain();
    for (int s = 0; s < SUB; s++) begin
      write_ctrl(s, 1, 0, 0, 8 + s % 3);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
      for (int tag = 0; tag < 3; tag++) begin
        bit moved = 0;
        if (bench.sub[s].part.held_nibbles(6'(tag)) != '0)
          bench.fail($sformatf("subchannel %0d tag %0d still held by a copy", s, tag));
        for (int k = 0; k < NIBBLES; k++)
          if (delay_of(bench.sub[s].part.macro_nibble(6'(tag), k)) != FILL_DELAY) moved = 1;
        if (!moved) bench.fail($sformatf("subchannel %0d tag %0d: tracking never reached the macros", s, tag));
      end
    end

    // every nibble of each rank, read from the macros, and nibbles 0 and 9 of another subchannel
    for (int tag = 0; tag < 3; tag++) begin
      entry_t entry;
      read_entry(0, tag, entry);
      for (int w = 0; w < 3; w++) begin
        apb_check_read(bench.store_address(5, tag, w));
        apb_check_read(bench.store_address(5, tag, 21 + w));
      end
    end
  endtask

  // review case 4
  task automatic test_update_edges();
    int landing;
    bit [6:0] covered = '0;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      for (int tag = 0; tag < 2; tag++) bench.fill_rank(s, tag);
      load_changes(s, 0, bench.with_strobe(s, 0, bench.written[s][0], 9, 29.25 - 0.1 * s));
      load_changes(s, 1, bench.with_strobe(s, 1, bench.written[s][1], 9, 28.6 + 0.1 * s));
      write_ctrl(s, 1, 1, 0, 8 + s % 3);
    end
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = (k % 2) ? 0.008 : -0.008;

    // loop updates on swap edges and on the edge that copies the write-back buffer into the shadow
    for (int s = 0; s < SUB; s++) begin
      longint start = bench.now_phase(3) + s % 4;
      for (int n = 0; n < 48; n++) bench.issue(s, start + 20 * n, n % 2);
    end
    drain(0);
    for (int s = 0; s < SUB; s++) begin
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
      bench.note($sformatf("subchannel %0d: loop updates on a swap edge %0d, on a buffer copy %0d", s,
                           bench.sub[s].part.loop_on_swap, bench.sub[s].part.loop_on_buffer_copy));
      if (bench.sub[s].part.loop_on_swap == 0 || bench.sub[s].part.loop_on_buffer_copy == 0)
        bench.fail($sformatf("subchannel %0d: no loop update landed on a swap or buffer copy edge", s));
      write_ctrl(s, 1, 0, 0, 8);
    end

    // landing of a register write, from the start of its access to the first cycle it shows
    bench.probe_base = ana_dq_trim[280*2 +: 28];
    bench.probe_nibble = 0;
    bench.probe_sub = 2;
    apb_write(bench.store_address(2, 1, 0), bench.written[2][1][31:0] ^ 32'h0000_0005);
    wait_cycles(2);
    if (bench.probe_cycle < 0) bench.fail("register write never reached the trim pins");
    landing = int'(bench.probe_cycle - bench.access_start) - 1;
    bench.note($sformatf("register write lands %0d cycles after its access starts", landing));

    // register writes whose landing edge is moved across the shadow load edge of a macro prefetch,
    // each to a new rank of another set point
    for (int s = 2; s < SUB; s += 3) begin
      write_ctrl(s, 1, 0, 0, 8, 1, 1, 2 + s / 5);
      for (int delta = -3; delta <= 3; delta++) begin
        int tag = 16 + delta + 3 + 8 * (s / 5);
        longint target;
        bit [31:0] data;
        bench.fill_rank(s, tag);
        data = bench.written[s][tag][31:0] ^ 32'(((delta + 4) * 5) % 127 + 1);
        fork
          apb_write(bench.store_address(s, tag, 0), data);
          begin
            while (!bench.watch_active) @(negedge clk_dfi);
            target = bench.access_start + landing + delta;
            bench.issue(s, 4 * (target - 4), delta + 3);
          end
        join
        drain();
        for (int n = bench.sub[s].part.shadow_load_cycles.size() - 1; n >= 0; n--) begin
          if (bench.sub[s].part.shadow_load_tags[n] == 6'(tag)) begin
            int offset = int'(bench.sub[s].part.shadow_load_cycles[n] - target) + delta;
            if (bench.sub[s].part.shadow_load_from_buffer[n]) bench.fail("prefetch came from the buffer");
            bench.note($sformatf("subchannel %0d tag %0d: shadow load %0d cycles after the write's landing", s, tag,
                                 offset));
            if (offset >= -3 && offset <= 3) covered[offset + 3] = 1;
            break;
          end
        end
      end
    end
    bench.note($sformatf("shadow load edges against the write's landing, offsets -3..3 covered %b", covered));
    if (!covered[3]) bench.fail("no prefetch loaded the shadow on the edge of a register write");

    // the written entries come back through the macros, the shadow and the pins
    for (int s = 2; s < SUB; s += 3) begin
      int base = 16 + 8 * (s / 5);
      bench.stream(8'(1 << s), 7, 20, '{0, 1, 2, 3, 4, 5, 6});
      drain();
      for (int tag = base; tag < base + 7; tag++) apb_check_read(bench.store_address(s, tag, 0));
    end
  endtask

  // review case 5
  task automatic test_store_read();
    entry_t saved[SUB];
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      write_ctrl(s, 1, 1, 0, 8 + s % 4);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = (k % 2) ? 0.004 : -0.004;
    end
    bench.stream(8'hFF, 60, 8, '{0});
    drain();
    for (int s = 0; s < SUB; s++) begin
      write_ctrl(s, 1, 0, 0, 8 + s % 4);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
    end

    // the read returns the tracked codes that the pins show, not those of the macros
    for (int s = 0; s < SUB; s += 5) begin
      bit tracked = 0;
      read_entry(s, 0, saved[s]);
      for (int k = 0; k < NIBBLES; k++) begin
        nibble_t n = saved[s][76*k +: 76];
        if (n[27:0] != ana_dq_trim[280*s + 28*k +: 28] || n[57:48] != ana_dqs_delay[100*s + 10*k +: 10]
            || n[65:58] != ana_gate_code[80*s + 8*k +: 8])
          bench.fail($sformatf("subchannel %0d nibble %0d read back differs from its pins", s, k));
        if (delay_of(n) != delay_of(bench.sub[s].part.macro_nibble(6'(0), k))) tracked = 1;
      end
      if (!tracked) bench.fail($sformatf("subchannel %0d: tracking left the active codes equal to the macros", s));
    end

    // save, reset, restore
    // READY still shows the old state for a few APB cycles, so the fill is waited for first
    dfi_reset_pulse(8);
    wait_cycles(80);
    wait_ready();
    for (int s = 0; s < SUB; s++) bench.fill_rank(s, 0);
    for (int s = 0; s < SUB; s += 5) begin
      for (int w = 0; w < ENTRY_WORDS; w++) apb_write(bench.store_address(s, 0, w), saved[s][32*w +: 32]);
      bench.trained[s][0] = 1;
    end
    wait_cycles(4);
    for (int s = 0; s < SUB; s += 5)
      for (int k = 0; k < NIBBLES; k++) begin
        nibble_t n = saved[s][76*k +: 76];
        if (n[27:0] != ana_dq_trim[280*s + 28*k +: 28] || n[57:48] != ana_dqs_delay[100*s + 10*k +: 10]
            || n[65:58] != ana_gate_code[80*s + 8*k +: 8])
          bench.fail($sformatf("subchannel %0d nibble %0d codes after the restore differ from the saved ones", s, k));
      end
  endtask

  // review case 3
  task automatic test_gate_phase();
    real positions[4] = '{3.4, 12.7, 20.05, 29.9};
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      int nibbles[4];
      nibbles = '{1 + s % 2, 4, 6 + s % 3, 9};
      bench.fill_rank(s, 0);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].flight[0][k] = 0.0625;
      entry = bench.written[s][0];
      for (int n = 0; n < 4; n++) entry = bench.with_strobe(s, 0, entry, nibbles[n], positions[n] + 0.05 * s);
      load_changes(s, 0, entry);
      write_ctrl(s, 1, 0, 0, 8 + s % 4);
    end
    bench.check_gate_phases = 1;
    for (int p = 0; p < 4; p++) begin
      bench.stream(8'hFF, 2, 12, '{0}, p);
      drain(0);
    end
    bench.stream(8'hFF, 4, 8, '{0}, 3);
    drain();
    bench.check_gate_phases = 0;
    bench.note($sformatf("cycles with the gate enabled, checked against the strobe %0d", bench.gate_phase_cycles));
    for (int s = 0; s < SUB; s++)
      if (bench.gate_first_phases[s] != 4'hF)
        bench.fail($sformatf("subchannel %0d: strobes began only on phases %b", s, bench.gate_first_phases[s]));
  endtask

  // change A
  task automatic test_training();
    real positions[NIBBLES] = '{5.25, 9.25, 13.25, 17.25, 21.25, 25.25, 6.6, 14.4, 22.9, 28.3};
    int offsets[NIBBLES] = '{3, -3, 4, -4, 5, -5, 2, -2, 6, -6};
    int target[SUB][NIBBLES];
    bit [7:0] mask = 8'hA1;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      if (!mask[s]) continue;
      bench.fill_rank(s, 0);
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) begin
        real position = positions[k] + 0.05 * s;
        int fine = (3 * k + s) % 8;
        entry = bench.with_strobe(s, 0, entry, k, position);
        target[s][k] = 8 * int'($ceil(position)) + fine;
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], 8 * (int'($ceil(position)) + offsets[k]) + fine);
      end
      load_changes(s, 0, entry);
      write_ctrl(s, 1, 0, 1, 8);
    end

    // one burst at a time, each on the next start phase
    for (int n = 0; n < 6; n++) begin
      bench.stream(mask, 1, 8, '{0}, n % 4);
      drain(4);
      for (int s = 0; s < SUB; s++) begin
        if (!mask[s]) continue;
        for (int k = 0; k < NIBBLES; k++) begin
          int gate = int'(ana_gate_code[80*s + 8*k +: 8]);
          if (n >= 1 && gate != target[s][k])
            bench.fail($sformatf("subchannel %0d nibble %0d gate %0d after burst %0d, preamble at %0d", s, k, gate, n,
                                 target[s][k]));
          if (n >= 2 && bench.sub[s].part.train_r[k] != 8)
            bench.fail($sformatf("subchannel %0d nibble %0d found its preamble at %0d after convergence", s, k,
                                 bench.sub[s].part.train_r[k]));
        end
      end
    end
    for (int s = 0; s < SUB; s++) if (mask[s]) write_ctrl(s, 1, 0, 0, 8);
    check_sticky_clear(mask);
  endtask

  // change B
  task automatic test_loop_lock();
    longint start;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      // a quarter UI either side of the lock point
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].flight[0][k] = ((k + s) % 2) ? 2.0 : 0.02;
      write_ctrl(s, 1, 1, 0, 8 + s % 4, (s < 4) ? 1 : 3, (s < 4) ? 1 : 3);
    end
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = -((k % 2) ? 1.0 : 0.3) / 64.0;
    bench.expect_lock = 1;

    // the first swing of the acquisition is left out of the bound
    bench.lock_from = bench.cycle + 100;

    // three gapless runs of 120 bursts, with a gap of four cycles for the wraps
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      longint at = start;
      for (int n = 0; n < 360; n++) begin
        bench.issue(s, at, 0);
        at += (n % 120 == 119) ? 24 : 8;
      end
    end
    wait_cycles(300);
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++)
        if (!bench.lock_reached[s][k]) bench.fail($sformatf("subchannel %0d nibble %0d not locked after 300 cycles", s, k));
    drain();
    bench.lock_from = -1;
    for (int s = 0; s < SUB; s++) for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
    $display("FIGURE loop_error_codes %0.1f", bench.lock_worst);
    bench.note($sformatf("loop error samples %0d, worst %0.1f codes in the first 100 cycles, wraps up in subchannel 0 %0d",
                         bench.lock_samples, bench.lock_acquire_worst, bench.sub[0].part.wraps_up));
    check_sticky_clear(8'hFF);
  endtask

  // register accesses across the end of a DFI reset, on subchannels 2 and 6 in turn
  // every point moves the release against clk_apb by one DFI cycle, so the first request that
  // reaches the register block after the fill lands at another offset from the rise of sts_ready.
  task automatic test_ready_edge();
    int targets[2] = '{2, 6};
    int pulses[3] = '{4, 7, 12};
    int points = 22;
    int hits[SUB];
    int nearest[SUB];
    int fill_requests = 0;
    string offsets[SUB];
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      hits[s] = 0;
      nearest[s] = -1;
      offsets[s] = "";
    end
    edge_watch = 1;

    for (int n = 0; n < points; n++) begin
      int s = targets[n % 2];
      bit store = (n / 2) % 2 == 1;
      bit [5:0] tag = 6'(40 + n);
      int word = (7 * n) % 23;
      entry_t fill = fill_entry();
      bit [31:0] ctrl_value = {11'd0, 5'(8 + n % 11), 5'd0, 3'(n % 8), 1'b0, 2'(n % 4), 2'((n + 1) % 4), 2'b00,
                               1'(n % 2)};
      bit [31:0] store_value = fill[32*word +: 32] ^ (32'h5A00_0001 + 32'(n << 8));
      bit [31:0] ctrl_expected = CTRL_RESET;
      bit [31:0] store_expected = fill[32*word +: 32];
      longint point_start;
      int served = 0;
      bit write = 1;
      int attempts = 0;
      string first_served = "";

      // release moved by n cycles against clk_apb
      @(posedge clk_apb);
      wait_cycles(n);
      point_start = bench.cycle;
      fork
        dfi_reset_pulse(pulses[n % 3]);
        begin
          // the first access starts before the release or just after it, depending on the pulse
          wait_cycles(8);

          // writes and reads of CTRL or of a rank-store word in turn, until a write and its read-back are served
          while (served < 2 || !write) begin
            bit [17:0] address = store ? bench.store_address(s, tag, word) : bench.subch_address(s, 0);
            bit [31:0] value = store ? store_value : ctrl_value;
            bit [31:0] expected = store ? store_expected : ctrl_expected;
            string what = $sformatf("subchannel %0d read %05h", s, address);
            bit [31:0] data;
            bit error;
            bit aborted;
            bit reached;
            int requests_seen = edge_requests;
            if (write) what = $sformatf("subchannel %0d write %05h", s, address);
            apb_access(write, address, value, 4'hF, data, error, aborted);

            // served from the first cycle of sts_ready, refused before it
            reached = edge_requests != requests_seen;
            if (reached && !edge_request_ready) fill_requests++;
            if (reached && edge_request_sub != s)
              bench.fail($sformatf("%s: request reached the register block of subchannel %0d", what, edge_request_sub));
            if (reached && edge_request_ready && error)
              bench.fail($sformatf("%s ended with an error, its request reached the register block %0d cycles after sts_ready rose",
                                   what, edge_request_cycle - edge_rise[s]));
            if (reached && !edge_request_ready && !error)
              bench.fail($sformatf("%s served, its request reached the register block in cycle %0d before sts_ready rose",
                                   what, edge_request_cycle));
            if (!reached && !error) bench.fail($sformatf("%s ended without an error and never reached the register block", what));
            if (!error && !write && data !== expected)
              bench.fail($sformatf("%s returned %08h, expected %08h", what, data, expected));

            if (!error && write) begin
              if (store) store_expected = value;
              else ctrl_expected = value;
            end
            if (!error && first_served == "") first_served = what;
            if (!error) served++;
            write = !write;
            attempts++;
            if (attempts > 80) begin
              bench.fail($sformatf("subchannel %0d: only %0d of %0d accesses served after the reset", s, served, attempts));
              break;
            end
          end
        end
      join

      // offset of the first request after the rise
      if (edge_rise[s] <= point_start || edge_first[s] < 0) begin
        bench.fail($sformatf("subchannel %0d: no request reached the register block after sts_ready rose", s));
      end else begin
        bench.note($sformatf("subchannel %0d: pin high from cycle %0d, sts_ready from %0d, first request %0d cycles later, %s",
                             s, bench.reset_rise_cycle, edge_rise[s], edge_first[s], first_served));
        if (edge_rise[s] - bench.reset_rise_cycle != 69)
          bench.fail($sformatf("subchannel %0d: sts_ready rose %0d cycles after the pin, expected 69", s,
                               edge_rise[s] - bench.reset_rise_cycle));
        offsets[s] = {offsets[s], $sformatf(" %0d", edge_first[s])};
        if (edge_first[s] == 0) hits[s]++;
        if (nearest[s] < 0 || edge_first[s] < nearest[s]) nearest[s] = edge_first[s];
      end
    end
    edge_watch = 0;
    bench.note($sformatf("requests that reached a register block during the fill %0d", fill_requests));

    for (int t = 0; t < 2; t++) begin
      int s = targets[t];
      bench.note($sformatf("subchannel %0d: first request after the rise of sts_ready, cycles after it:%s", s, offsets[s]));
      if (hits[s] == 0)
        bench.fail($sformatf("subchannel %0d: no request reached the register block in the first cycle after sts_ready rose, the nearest %0d cycles after",
                             s, nearest[s]));
    end
  endtask

  // APB reset pulses of one to six cycles across an outstanding subchannel access
  // The pin falls and rises half a nanosecond after a rising edge of clk_apb, so that a pulse of n
  // cycles is low at exactly n edges and lasts exactly n periods, and a master that waits for the pin
  // sets psel at the falling edge of the cycle in which it rises.
  typedef struct {
    bit pin;
    bit psel;
    bit penable;
    bit pready;
    bit pslverr;
    bit [31:0] prdata;
    int phase;
  } apb_sample_t;

  apb_sample_t apb_samples[$];
  bit apb_sampling = 0;

  always @(posedge clk_apb) begin
    if (apb_sampling) begin
      apb_sample_t sample;
      sample.pin = rst_apb_n;
      sample.psel = apb_psel;
      sample.penable = apb_penable;
      sample.pready = apb_pready;
      sample.pslverr = apb_pslverr;
      sample.prdata = apb_prdata;
      sample.phase = dfi_phase_ps();
      apb_samples.push_back(sample);
    end
  end

  // picoseconds since the last rising edge of clk_dfi
  function automatic int dfi_phase_ps();
    real now_ns = $realtime;
    longint now = longint'(now_ns * 1000.0);
    return int'(now % longint'(high_ps + low_ps));
  endfunction

  // moves the next rising edge of clk_apb to a phase against clk_dfi
  // one APB period is eleven DFI periods and one picosecond
  task automatic apb_phase(int phase);
    int period = high_ps + low_ps;
    @(posedge clk_apb);
    apb_stretch_ps = ((phase - dfi_phase_ps() - 1) % period + 2 * period) % period;
    @(posedge clk_apb);
  endtask

  typedef struct {
    bit write;
    bit [17:0] address;
    bit [31:0] data;
    bit error;
    string name;
  } short_access_t;

  // kinds: CTRL read, STATUS read, rank-store read, rank-store write, read of a word beyond the entry
  function automatic short_access_t short_access(int s, int kind, int tag, int word, int salt);
    short_access_t access;
    access.write = kind == 3;
    access.error = kind == 4;
    access.data = access.write ? {8'hA5, 8'(salt), 8'(tag), 8'(word)} : '0;
    case (kind)
      0: access.address = bench.subch_address(s, 0);
      1: access.address = bench.subch_address(s, 4);
      4: access.address = bench.store_address(s, tag, 24 + word % 8);
      default: access.address = bench.store_address(s, tag, word);
    endcase
    case (kind)
      0: access.name = "CTRL read";
      1: access.name = "STATUS read";
      2: access.name = $sformatf("read of entry %0d word %0d", tag, word);
      3: access.name = $sformatf("write of entry %0d word %0d", tag, word);
      default: access.name = $sformatf("read of entry %0d word %0d", tag, 24 + word % 8);
    endcase
    return access;
  endfunction

  // rank changes every five cycles on subchannel s, so that prefetches and write-backs hold up its
  // rank-store accesses by a few cycles
  function automatic void short_traffic(int s, int cycles);
    longint at = bench.last_request_start[s] + 20;
    if (at < bench.now_phase(3)) at = bench.now_phase(3);
    while (at < 4 * (bench.cycle + cycles)) begin
      bench.issue(s, at, 1 - bench.last_request_tag[s]);
      at += 20;
    end
  endfunction

  int short_cases[7];
  int short_abandoned[7];
  int short_stale[7];
  int short_landing[7][10];

  // one access abandoned by a pulse of the pin and the next access, started in the first or the second
  // cycle after the pin rises
  task automatic short_reset_case(int index, int s, int pulse, int old_kind, int new_kind, bit second,
                                  bit preceded, int phase);
    short_access_t old_access = short_access(s, old_kind, 40 + index % 8, index % 23, index);
    short_access_t new_access = short_access(s, new_kind, 48 + index % 16, (index + 11) % 23, index);
    bit [31:0] data;
    bit error;
    bit aborted;
    bit old_aborted;
    bit old_started = 0;
    int old_setup = -1;
    int fall = -1;
    int old_answer = -1;
    int new_setup = -1;
    int new_end = -1;
    int forward_from;
    bit stale;
    string what;

    short_traffic(s, 300);
    apb_phase(phase);
    apb_samples.delete();
    fork
      begin
        // a CTRL read just before keeps the handshake's acknowledge high, so the request waits a cycle
        if (preceded) apb_access(0, bench.subch_address(s, 0), '0, 4'h0, data, error, aborted);
        apb_sampling = 1;
        old_started = 1;
        apb_access(old_access.write, old_access.address, old_access.data, 4'hF, data, error, old_aborted);

        // the DFI domain completes an abandoned write
        if (old_aborted && old_access.write)
          bench.sub[s].csr_write({old_access.address[13:2], 2'b00}, old_access.data);

        if (second) begin
          wait (rst_apb_n);
          @(negedge clk_apb);
        end
        apb_access(new_access.write, new_access.address, new_access.data, 4'hF, data, error, aborted);
        apb_sampling = 0;
      end
      begin
        wait (old_started);
        wait (apb_psel);
        @(posedge clk_apb);
        #0.5;
        rst_apb_n = 0;
        bench.rst_apb_recent = 1;
        repeat (pulse) @(posedge clk_apb);
        #0.5;
        rst_apb_n = 1;
      end
    join

    // edges counted from the first one that samples the pin low
    foreach (apb_samples[n]) begin
      if (old_setup < 0 && apb_samples[n].psel && !apb_samples[n].penable) old_setup = n;
      if (fall < 0 && !apb_samples[n].pin) fall = n;
      if (fall >= 0 && n > fall && new_setup < 0 && apb_samples[n].psel && !apb_samples[n].penable) new_setup = n;
      if (new_setup >= 0 && n > new_setup && new_end < 0 && apb_samples[n].psel && apb_samples[n].penable
          && apb_samples[n].pready)
        new_end = n;
    end

    // the answer of the access given up, as a pready outside an access phase
    foreach (apb_samples[n])
      if (old_answer < 0 && n > old_setup && apb_samples[n].pready && !(apb_samples[n].psel && apb_samples[n].penable))
        old_answer = n;

    // The interface can forward the next access only once it no longer waits for the one given up,
    // after that access's answer or after its own reset at edges 6 to n+5, and a forwarded access is
    // answered four edges later at the earliest. An earlier end came from the access given up.
    forward_from = fall + pulse + 5;
    if (old_answer >= 0 && old_answer < new_end && old_answer + 1 < forward_from) forward_from = old_answer + 1;
    if (forward_from < new_setup) forward_from = new_setup;
    stale = old_aborted && new_end >= 0 && new_end < forward_from + 4;
    if (stale && (old_answer < 0 || old_answer > new_end)) old_answer = new_end;

    // the text is joined in steps, because Verilator pads a conditional string argument to its longest choice
    what = $sformatf("pulse %0d, %s abandoned", pulse, old_access.name);
    if (preceded) what = {what, " after a CTRL read"};
    what = {what, $sformatf(", %s in the ", new_access.name)};
    if (second) what = {what, "second"};
    else what = {what, "first"};
    what = {what, $sformatf(" cycle, phase %0d ps", (old_setup < 0) ? -1 : apb_samples[old_setup].phase)};
    short_cases[pulse]++;
    if (!old_aborted || old_setup < 0 || fall < 0) begin
      bench.fail($sformatf("%s: the first access was answered before the pin fell", what));
      return;
    end
    if (new_setup < 0 || new_end < 0) begin
      bench.fail($sformatf("%s: no answer to the second access", what));
      return;
    end
    $display("SHORT %0d %s: edges old setup %0d, old pready %0d, new setup %0d, new pready %0d, answer %08h error %b",
             index, what, old_setup - fall + 1, (old_answer < 0) ? -1 : old_answer - fall + 1, new_setup - fall + 1,
             new_end - fall + 1, apb_samples[new_end].prdata, apb_samples[new_end].pslverr);
    short_abandoned[pulse]++;
    if (old_answer < 0) short_landing[pulse][9]++;
    else short_landing[pulse][(old_answer - fall + 1 < 8) ? old_answer - fall + 1 : 8]++;
    if (stale) begin
      short_stale[pulse]++;
      bench.fail($sformatf("%s: ended at edge %0d, before edge %0d, by the abandoned access's answer", what,
                           new_end - fall + 1, forward_from + 4 - fall + 1));
    end

    // read-back of the writes that the DFI domain must have served
    if (old_access.write) apb_check_read(old_access.address);
    if (new_access.write) apb_check_read(new_access.address);
  endtask

  int short_phases[12] = '{0, 75, 150, 225, 300, 375, 450, 525, 600, 675, 750, 825};

  // case of the sweep over every pulse, access kind and start, numbered as in the full run
  task automatic short_sweep_case(int pulse, int old_kind, int second, int preceded);
    int index = 4 * (5 * (pulse - 1) + old_kind) + 2 * second + preceded;
    short_reset_case(index, index % SUB, pulse, old_kind, (old_kind + 1 + index % 3) % 4, 1'(second), 1'(preceded),
                     short_phases[(2 * index) % 12]);
  endtask

  // rank-store access after a CTRL read at one of the twelve phases, numbered as in the full run
  task automatic short_phase_case(int pulse, int old_kind, int phase_index);
    int index = 120 + 12 * (2 * (pulse - 4) + old_kind - 2) + phase_index;
    short_reset_case(index, index % SUB, pulse, old_kind, index % 3, 0, 1, short_phases[phase_index]);
  endtask

  task automatic test_apb_reset_short();
    string case_set = "all";
    void'($value$plusargs("cases=%s", case_set));
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      bench.fill_rank(s, 1);
      write_ctrl(s, 1, 0, 0, 11, 2, 3);
    end
    bench.watchdog_cycles = 80000;

    if (case_set == "all") begin
      // every pulse, access kind and start
      for (int pulse = 1; pulse <= 6; pulse++)
        for (int old_kind = 0; old_kind < 5; old_kind++)
          for (int second = 0; second < 2; second++)
            for (int preceded = 0; preceded < 2; preceded++) short_sweep_case(pulse, old_kind, second, preceded);

      // rank-store accesses at twelve phases, whose answers come latest
      for (int pulse = 4; pulse <= 6; pulse++)
        for (int old_kind = 2; old_kind < 4; old_kind++)
          for (int p = 0; p < 12; p++) short_phase_case(pulse, old_kind, p);
    end else if (case_set == "pulse4") begin
      // the shortest pulse allowed, in sign-off's time
      // Only the answer of a rank-store write after a CTRL read comes as late as edge 6, where it can
      // end an access started in the first cycle after a 4-cycle pulse, so that case runs at all twelve
      // phases. A read of a word beyond the entry, answered with an error at edge 4, and the same write
      // followed by an access in the second cycle are added.
      short_sweep_case(4, 4, 0, 0);
      short_sweep_case(4, 3, 1, 1);
      for (int p = 0; p < 12; p++) short_phase_case(4, 3, p);
    end else begin
      bench.fail($sformatf("unknown case set %s", case_set));
    end
    drain();

    for (int pulse = 1; pulse <= 6; pulse++) begin
      string landings = "";
      if (short_cases[pulse] == 0) continue;
      for (int edge_index = 0; edge_index < 9; edge_index++) landings = {landings, $sformatf(" %0d", short_landing[pulse][edge_index])};
      $display("SHORT pulse %0d: cases %0d, abandoned %0d, old pready at edges 0 to 8:%s, none %0d, new transfers ended by it %0d",
               pulse, short_cases[pulse], short_abandoned[pulse], landings, short_landing[pulse][9], short_stale[pulse]);
    end
  endtask

  // first phases with a bad chip select while the subchannel is not enabled or not ready
  task automatic test_bad_cs_idle();
    longint start;
    wait_ready();
    for (int s = 0; s < SUB; s++) bench.fill_rank(s, 0);
    write_ctrl(0, 1, 0, 0, 8);

    // subchannel 0 enabled, 1 to 3 not
    start = bench.now_phase(3);
    bench.issue(0, start, 0, 1);
    bench.issue(1, start, 0, 1);
    bench.issue(2, start + 1, 1, 1);
    bench.issue(3, start + 2, 0);
    drain();
    read_status_all(8'h0F);

    // in the last cycle of a DFI reset as the model counts it, and during the fill
    dfi_reset_pulse(6);
    wait_cycles(1);
    if (bench.reset_rise_cycle + RESET_STAGES - 1 <= bench.cycle) bench.fail("last reset cycle already passed");
    bench.issue(4, 4 * (bench.reset_rise_cycle + RESET_STAGES - 1) + 2, 0, 1);
    bench.issue(5, 4 * (bench.reset_rise_cycle + 30) + 3, 1, 1);
    bench.issue(6, 4 * (bench.reset_rise_cycle + 40), 0);

    // READY shows the old state for a few APB cycles after the reset, so the fill is waited for first
    wait_cycles(80);
    wait_ready();
    read_status_all(8'h70);
    for (int s = 4; s < 7; s++) apb_write(bench.subch_address(s, 4), 32'h0);
    read_status_all(8'h70);
  endtask

  // preambles whose first rising edge is bit 1 of the search, in every subchannel and nibble
  // Each nibble trains from gate 64 (fine position 0), where its preamble rises at span sample 1, and
  // then from gate 8 (fine position 1) at sample 0. The last preamble is one UI too long and is missed.
  task automatic test_preamble_edges();
    real flights[3] = '{0.5, -7.5, -3.5};
    int gates[3] = '{8, 0, 0};
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      bench.fill_rank(s, 0);
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) entry[76*k +: 76] = with_gate(entry[76*k +: 76], 64);
      write_ctrl(s, 1, 0, 0, 8);
      load_changes(s, 0, entry);
      bench.trained[s][0] = 0;
    end

    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SUB; s++) begin
        for (int k = 0; k < NIBBLES; k++) begin
          bench.plant[s].flight[0][k] = flights[round];
          bench.plant[s].preamble_ui[0][k] = (round == 2) ? -3 : -2;
        end
        apb_write(bench.subch_address(s, 4), 32'h0);
        write_ctrl(s, 1, 0, 1, 8);
      end
      bench.stream(8'hFF, 1, 8, '{0});
      drain(4);
      for (int s = 0; s < SUB; s++) begin
        bit [31:0] status;
        write_ctrl(s, 1, 0, 0, 8);
        for (int k = 0; k < NIBBLES; k++)
          if (ana_gate_code[80*s + 8*k +: 8] != 8'(gates[round]))
            bench.fail($sformatf("subchannel %0d nibble %0d gate %0d after preamble %0d, expected %0d", s, k,
                                 ana_gate_code[80*s + 8*k +: 8], round, gates[round]));
        apb_read(bench.subch_address(s, 4), status);
        if (status[25:16] != ((round == 2) ? 10'h3FF : 10'h000))
          bench.fail($sformatf("subchannel %0d STATUS.preamble_miss %b after preamble %0d", s, status[25:16], round));
      end
    end
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].preamble_ui[0][k] = -2;
  endtask

  // rank-store reads and writes of the active rank, in every subchannel and nibble
  // tracking first moves the delay codes away from the macros' copy
  task automatic test_store_active();
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      write_ctrl(s, 1, 1, 0, 8 + s % 4);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = (k % 2) ? 0.005 : -0.005;
    end
    bench.stream(8'hFF, 30, 8, '{0});
    drain();
    for (int s = 0; s < SUB; s++) begin
      write_ctrl(s, 1, 0, 0, 8 + s % 4);
      for (int k = 0; k < NIBBLES; k++) bench.plant[s].drift_rate[k] = 0.0;
    end

    for (int s = 0; s < SUB; s++) begin
      for (int k = 0; k < NIBBLES; k++) begin
        int word = (76 * k) / 32;
        if (delay_of(bench.sub[s].part.active[k]) == delay_of(bench.sub[s].part.macro_nibble(6'd0, k)))
          bench.fail($sformatf("subchannel %0d nibble %0d: tracking left the delay code at the macros' value", s, k));
        apb_check_read(bench.store_address(s, 0, (76 * k + 48) / 32));
        apb_write(bench.store_address(s, 0, word), bench.retrimmed_word(s, 0, word, 8 * s + k));
      end
    end
    wait_cycles(4);
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++)
        if (ana_dq_trim[280*s + 28*k +: 28] != bench.written[s][0][76*k +: 28])
          bench.fail($sformatf("subchannel %0d nibble %0d trims %07h after the write, expected %07h", s, k,
                               ana_dq_trim[280*s + 28*k +: 28], bench.written[s][0][76*k +: 28]));
  endtask

  // rank-store write to a rank that the shadow alone holds
  // The bursts of rank 1 follow those of rank 0 without a gap, against the traffic rules, so that the
  // swap waits while a read of rank 2 leaves another row on macro 1's outputs and a write to rank 1
  // lands in macro 2. The stream ends in the first half of the 64-cycle range of the queue's swap time.
  task automatic test_shadow_write();
    bit [7:0] loaded;
    bit accesses_done = 0;
    longint first;
    int count = 0;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      for (int tag = 0; tag < 3; tag++) bench.fill_rank(s, tag);
      entry = bench.written[s][1];
      for (int k = 4; k < 6; k++) begin
        nibble_t n = entry[76*k +: 76];
        for (int j = 0; j < 4; j++) n = with_trim(n, j, 20 + 9 * j + 3 * k + s);
        entry[76*k +: 76] = with_delay(n, 400 + 8 * k + s);
      end
      write_ctrl(s, 1, 0, 0, 8);
      load_changes(s, 1, entry);
      bench.trained[s][1] = 0;
    end

    bench.rules_waived = 1;
    first = bench.now_phase(4) + 32;
    for (int n = 0; n < 4; n++) for (int s = 0; s < SUB; s++) bench.issue(s, first - 32 + 8 * n, 0);
    fork
      begin
        int waited = 0;
        loaded = '0;
        while (loaded != 8'hFF && waited < 200) begin
          @(negedge clk_dfi);
          waited++;
          for (int s = 0; s < SUB; s++)
            loaded[s] = bench.sub[s].part.shadow_valid && bench.sub[s].part.shadow_tag == 6'd1
                        && bench.sub[s].part.head_loaded;
        end
        if (loaded != 8'hFF) bench.fail($sformatf("rank 1 never reached the shadows, loaded %b", loaded));
        for (int s = 0; s < SUB; s++) begin
          apb_check_read(bench.store_address(s, 2, 12));
          apb_write(bench.store_address(s, 1, 16), bench.retrimmed_word(s, 1, 16, s));
          if (!bench.sub[s].part.shadow_valid || bench.sub[s].part.shadow_tag != 6'd1
              || bench.sub[s].part.active_tag[5] == 6'd1)
            bench.fail($sformatf("subchannel %0d: the write to rank 1 ended after its swap", s));
        end
        accesses_done = 1;
      end
      begin
        while (!accesses_done || count % 32 != 5) begin
          for (int s = 0; s < SUB; s++) bench.issue(s, first + 8 * count, 1);
          count++;
          while (4 * bench.cycle + 24 < first + 8 * count) @(negedge clk_dfi);
        end
      end
    join
    drain();

    // the held swaps are late by design
    for (int s = 0; s < SUB; s++) bench.sub[s].part.late_swaps = 0;
    bench.rules_waived = 0;
    for (int s = 0; s < SUB; s++)
      for (int k = 0; k < NIBBLES; k++)
        if (bench.sub[s].part.active_tag[k] != 6'd1 || ana_dq_trim[280*s + 28*k +: 28] != bench.written[s][1][76*k +: 28]
            || ana_dqs_delay[100*s + 10*k +: 10] != bench.written[s][1][76*k + 48 +: 10])
          bench.fail($sformatf("subchannel %0d nibble %0d: trims %07h and delay %0d after the swap, expected rank 1's", s, k,
                               ana_dq_trim[280*s + 28*k +: 28], ana_dqs_delay[100*s + 10*k +: 10]));
  endtask

  // rank-store writes to alignment codes, landing one or two cycles after a burst's last window cycle
  // The model takes a register write at its acknowledge, so the run hands it the write in the cycle in
  // which the nibble's trim pins show it, and the write flips one trim bit for that. A write lands about
  // 14 cycles after its transfer starts, too soon to place the burst from there, so both are placed from
  // the falling edge of clk_apb before the transfer.
  task automatic test_align_landing();
    int nibbles[SUB] = '{7, 2, 4, 6, 1, 9, 1, 6};
    int landing;
    longint reference;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      write_ctrl(s, 1, 0, 0, 8);
    end

    // landing of a write
    bench.probe_base = ana_dq_trim[28*9 +: 28];
    bench.probe_nibble = 9;
    bench.probe_sub = 0;
    @(negedge clk_apb);
    reference = bench.cycle;
    apb_write(bench.store_address(0, 0, 21), bench.retrimmed_word(0, 0, 21, 1));
    wait_cycles(2);
    if (bench.probe_cycle < 0) bench.fail("register write never reached the trim pins");
    landing = int'(bench.probe_cycle - reference);
    bench.note($sformatf("register write lands %0d cycles after the falling edge of clk_apb before its transfer",
                         landing));
    drain();

    for (int s = 0; s < SUB; s++) begin
      for (int late = 0; late < 2; late++) begin
        int k = nibbles[s];
        int word = (76 * k + 27) / 32;
        int moved = 0;
        bit [31:0] value = bench.sub[s].part.register_read(6'd0, word);
        longint target = -1;
        longint shown = -1;
        for (int j = 0; j < 4; j++) begin
          int low = 76 * k + 28 + 5 * j - 32 * word;
          if (low >= 0 && low + 4 < 32) begin
            value[low +: 5] = 5'((align_of(bench.sub[s].part.active[k], j) + 5 + j) % ALIGN_WINDOW_UI);
            moved++;
          end
        end
        value[76 * k + 27 - 32 * word] ^= 1'b1;
        if (moved < 2) bench.fail($sformatf("word %0d holds %0d alignment codes of nibble %0d", word, moved, k));
        @(negedge clk_apb);
        target = bench.cycle + landing;
        if (target - 13 - late <= bench.cycle) bench.fail("write lands too early to place the burst");
        bench.issue(s, 4 * (target - 13 - late), 0);
        fork
          apb_write(bench.store_address(s, 0, word), value);
          begin
            bit [27:0] base = ana_dq_trim[280*s + 28*k +: 28];
            while (ana_dq_trim[280*s + 28*k +: 28] == base && bench.cycle < target + 40) begin
              @(posedge clk_dfi);
              #0.1;
            end
            shown = bench.cycle;
            bench.sub[s].part.register_write(6'd0, word, value);
          end
        join
        if (shown != target)
          bench.fail($sformatf("subchannel %0d nibble %0d: write shown in cycle %0d, expected %0d", s, k, shown, target));
        drain();
      end
    end
  endtask

  // requests seen at the register blocks, through the probe of make sim
  bit request_watch = 0;
  int requests_seen[SUB];

  always @(negedge clk_dfi) begin
    if (request_watch)
      for (int s = 0; s < SUB; s++) if (probe_request[s]) requests_seen[s]++;
  end

  // one request at the register block for each access
  // In the second part a DFI reset of 4 cycles overtakes an outstanding access at six points, and the
  // request of that access must not reach the register block after the reset.
  task automatic test_request_once();
    int delays[6] = '{6, 10, 14, 18, 22, 26};
    int targets[6] = '{5, 2, 5, 0, 5, 7};
    int overtaken = 0;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      requests_seen[s] = 0;
    end
    request_watch = 1;

    for (int s = 0; s < SUB; s++) begin
      for (int kind = 0; kind < 6; kind++) begin
        int counted = requests_seen[s];
        case (kind)
          0: write_ctrl(s, 1, 0, 0, 8 + s % 4);
          1: apb_check_read(bench.subch_address(s, 0));
          2: apb_write(bench.subch_address(s, 4), 32'h0);
          3: apb_check_read(bench.subch_address(s, 4));
          4: apb_write(bench.store_address(s, 3, s + 2), bench.retrimmed_word(s, 3, s + 2, s));
          default: apb_check_read(bench.store_address(s, 3, s + 2));
        endcase
        if (requests_seen[s] - counted != 1)
          bench.fail($sformatf("subchannel %0d: access of kind %0d reached the register block %0d times", s, kind,
                               requests_seen[s] - counted));
      end
    end

    for (int n = 0; n < 6; n++) begin
      int s = targets[n];
      int counted;
      bit [31:0] data;
      bit error;
      bit aborted;
      bit write = n % 2 == 1;
      bit [17:0] address = write ? bench.store_address(s, 3, 9) : bench.subch_address(s, 0);
      fork
        apb_access(write, address, 32'h2468_ACE0 | n, 4'hF, data, error, aborted);
        begin
          while (!bench.watch_active) @(negedge clk_dfi);
          wait_cycles(delays[n]);
          dfi_reset_pulse(4);
          wait_cycles(2);
          counted = requests_seen[s];
        end
      join
      if (bench.watch_reset_switch >= 0) overtaken++;
      if (requests_seen[s] != counted)
        bench.fail($sformatf("subchannel %0d: the register block saw %0d requests after a DFI reset overtook the access",
                             s, requests_seen[s] - counted));
      wait_cycles(80);
      wait_ready();
      for (int t = 0; t < SUB; t++) begin
        bench.fill_rank(t, 0);
        bench.fill_rank(t, 3);
        write_ctrl(t, 1, 0, 0, 8);
      end
    end
    request_watch = 0;
    bench.note($sformatf("accesses overtaken by a DFI reset %0d of 6", overtaken));
    if (overtaken < 4) bench.fail($sformatf("only %0d accesses were still outstanding when the DFI reset came", overtaken));
  endtask

  // disables of one subchannel placed against its bursts
  // A CTRL write takes a fixed number of cycles to reach the register block when its transfer starts
  // at one phase of clk_apb against clk_dfi. The runs therefore start every write of the subchannel
  // from a rising edge of clk_apb moved to that phase, and measure the count once from an enable,
  // whose dfi_init_complete rises 3 cycles after the request. With the probe of make sim each
  // request's cycle is also checked against its plan.
  int drain_landing = -1;
  localparam int DRAIN_PHASE_PS = 300;

  typedef struct {
    int offset;
    int phase;
    int holder;
    int holder_phase;
  } drain_case_t;

  task automatic drain_reference(output longint reference);
    apb_phase(DRAIN_PHASE_PS);
    reference = bench.cycle;
  endtask

  function automatic bit [31:0] ctrl_word(bit enable, int latency, bit track = 0);
    bit [31:0] value = CTRL_RESET;
    value[0] = enable;
    value[1] = track;
    value[20:16] = 5'(latency);
    return value;
  endfunction

  // CTRL write of the subchannel, started a number of APB cycles after a reference, with the model
  // told its landing. One APB cycle is eleven DFI cycles and a picosecond.
  task automatic drain_write(longint reference, int lead, bit enable, int latency, output longint landing,
                             input bit track = 0);
    landing = reference + 11 * lead + drain_landing;
    drain_request = -1;
    bench.time_ctrl(drain_sub, landing, ctrl_word(enable, latency, track));
    repeat (lead) @(posedge clk_apb);
    write_ctrl(drain_sub, enable, track, 0, latency);
    if (probe_bound && drain_request != landing)
      bench.fail($sformatf("subchannel %0d: CTRL write reached the register block in cycle %0d, placed in %0d", drain_sub,
                           drain_request, landing));
  endtask

  // first enable of the subchannel, which measures the landing
  task automatic drain_start(int latency);
    longint reference;
    longint rise = -1;
    drain_reference(reference);
    drain_request = -1;
    write_ctrl(drain_sub, 1, 0, 0, latency);
    for (longint c = reference; c < bench.cycle && rise < 0; c++) if (bench.init_hist[drain_sub][c % HISTORY]) rise = c;
    if (rise < 0) begin
      bench.fail($sformatf("subchannel %0d: dfi_init_complete never rose after an enable", drain_sub));
      return;
    end
    drain_landing = int'(rise - 3 - reference);
    bench.note($sformatf("subchannel %0d: CTRL write lands %0d cycles after its reference, dfi_init_complete rose in cycle %0d",
                         drain_sub, drain_landing, rise));
    if (probe_bound && drain_request != rise - 3)
      bench.fail($sformatf("subchannel %0d: request at the register block in cycle %0d, dfi_init_complete rose in %0d",
                           drain_sub, drain_request, rise));
  endtask

  // reads on every other subchannel up to a phase, drawn as in the random run
  function automatic void drain_traffic(longint limit);
    for (int s = 0; s < SUB; s++) begin
      longint at;
      int rank;
      if (s == drain_sub) continue;
      rank = bench.last_request_tag[s];
      at = bench.now_phase(3) + bench.scenario.below(4) - 8;
      if (at < bench.last_request_start[s]) at = bench.last_request_start[s];
      while (at < limit) begin
        int next = (bench.scenario.below(4) == 0) ? 1 - rank : rank;
        at += (next != rank) ? 20 + bench.scenario.below(6) : 8 + bench.scenario.below(12);
        rank = next;
        bench.issue(s, at, rank);
      end
    end
  endfunction

  // a burst comes out whole when its first phase came while dfi_init_complete was high, or while an
  // accepted burst still held the decoder
  function automatic bit drain_whole(longint landing, longint start, int latency, longint held, int held_phase);
    longint cycle = start >> 2;
    if (cycle <= landing + 1) return 1;
    if (held < 0 || held > cycle - 1) return 0;
    if (held >= cycle - latency - 1) return 1;
    return held_phase > 0 && held >= cycle - latency - 2;
  endfunction

  // valid phases of one burst against its expected outcome
  function automatic void drain_judge(string what, longint start, int latency, bit whole);
    int phases = bench.valid_phases(drain_sub, start, latency);
    bit init = bench.init_hist[drain_sub][(start >> 2) % HISTORY];
    string shape = "torn";
    string expected = "dropped";
    if (phases == 8) shape = "whole";
    if (phases == 0) shape = "lost or dropped";
    if (whole) expected = "whole";
    bench.note($sformatf("%s: burst in cycle %0d phase %0d, dfi_init_complete %b, %0d of 8 valid phases (%s), expected %s",
                         what, start >> 2, start & 3, init, phases, shape, expected));
    if (phases != (whole ? 8 : 0))
      bench.fail($sformatf("%s: burst sent in cycle %0d with dfi_init_complete %b came out %s, %0d of 8 valid phases", what,
                           start >> 2, init, shape, phases));
  endfunction

  // one disable landing at an offset from one burst's first phase
  task automatic drain_case(int latency, drain_case_t spec);
    longint reference;
    longint landing;
    longint start;
    longint held = -1;
    longint fall = -1;
    int dropped;
    bit whole;
    bit [31:0] status;
    string what = $sformatf("RL %0d offset %0d", latency, spec.offset);

    drain_reference(reference);
    landing = reference + 22 + drain_landing;
    start = 4 * (landing + spec.offset) + spec.phase;
    if (spec.holder != 0) held = landing + spec.holder;
    if ((held >= 0 ? 4 * held : start) < bench.now_phase(2)) bench.fail($sformatf("%s: burst placed too late", what));
    if (held >= 0) bench.issue(drain_sub, 4 * held + spec.holder_phase, 0);
    bench.issue(drain_sub, start, (held >= 0) ? 1 : 0);
    drain_traffic(4 * (landing + latency + 16));
    dropped = bench.sub[drain_sub].dropped_bursts;
    whole = drain_whole(landing, start, latency, held, spec.holder_phase);

    drain_write(reference, 2, 0, latency, landing);
    while (bench.cycle < (start >> 2) + latency + 14) @(negedge clk_dfi);

    // dfi_init_complete falls two cycles after the write reaches the register block
    for (longint c = landing; c < landing + 8 && fall < 0; c++) if (!bench.init_hist[drain_sub][c % HISTORY]) fall = c;
    if (fall != landing + 2)
      bench.fail($sformatf("%s: dfi_init_complete fell in cycle %0d, the write reached the register block in %0d", what,
                           fall, landing));
    if (held >= 0) drain_judge({what, ", holding burst"}, 4 * held + spec.holder_phase, latency, 1);
    drain_judge(what, start, latency, whole);
    if (bench.sub[drain_sub].dropped_bursts - dropped != !whole)
      bench.fail($sformatf("%s: the model dropped %0d bursts, the rule %0d", what,
                           bench.sub[drain_sub].dropped_bursts - dropped, !whole));
    apb_read(bench.subch_address(drain_sub, 4), status);
    if (status[2] != !whole) bench.fail($sformatf("%s: STATUS.dropped_read %b", what, status[2]));
    apb_write(bench.subch_address(drain_sub, 4), 32'h0);
  endtask

  // enable of the subchannel at a placed cycle, dfi_init_complete rising three cycles later
  task automatic drain_enable(int latency);
    longint reference;
    longint landing;
    drain_reference(reference);
    drain_write(reference, 0, 1, latency, landing);
    if (!bench.init_hist[drain_sub][(landing + 3) % HISTORY] || bench.init_hist[drain_sub][(landing + 2) % HISTORY])
      bench.fail($sformatf("subchannel %0d: enable reached the register block in cycle %0d, dfi_init_complete %b%b%b from %0d",
                           drain_sub, landing, bench.init_hist[drain_sub][(landing + 2) % HISTORY],
                           bench.init_hist[drain_sub][(landing + 3) % HISTORY],
                           bench.init_hist[drain_sub][(landing + 4) % HISTORY], landing + 2));
  endtask

  // rank 1 of the subchannel gets trims of its own, so that its swap shows on the pins
  task automatic drain_setup(int latency);
    entry_t entry;
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      bench.fill_rank(s, 0);
      bench.fill_rank(s, 1);
      if (s != drain_sub) write_ctrl(s, 1, 0, 0, 8 + bench.scenario.below(11));
    end
    entry = bench.written[drain_sub][1];
    for (int k = 0; k < NIBBLES; k++)
      for (int j = 0; j < 4; j++) entry[76*k +: 76] = with_trim(entry[76*k +: 76], j, 20 + 9 * j + 3 * k);
    load_changes(drain_sub, 1, entry);
    drain_start(latency);
  endtask

  // a disable at every point of a burst's life, one case per offset of its first phase from the write
  // Offsets from -9 to 1 present the burst while dfi_init_complete is high. At 2 and 3 the burst comes
  // after the fall, behind an earlier burst that holds the decoder up to the last cycle, one that holds
  // it a cycle longer because it starts on a later phase, and one that has just let it go. Such a
  // burst is of another rank, so that its rank pulse, which reaches the partition two cycles after
  // the decoder accepts it, must find the partition enabled.
  task automatic test_drain_landing();
    string case_set = "all";
    int latencies[2] = '{8, 18};
    drain_case_t cases[$];
    int case_latency[$];
    void'($value$plusargs("cases=%s", case_set));
    if (case_set != "all" && case_set != "short" && case_set != "rl8") bench.fail($sformatf("unknown case set %s", case_set));
    bench.watchdog_cycles = 60000;
    drain_setup(8);
    for (int n = 0; n < 2; n++) begin
      int latency = latencies[n];
      if (n == 1 && case_set == "rl8") break;
      for (int offset = -9; offset <= 3; offset++) begin
        drain_case_t spec;
        spec.offset = offset;
        spec.phase = (latency == 8) ? 0 : (offset + 9) % 4;
        spec.holder = 0;
        spec.holder_phase = 0;
        if (offset == 2 && latency == 8) spec.holder = offset - latency - 1;
        if (offset == 3 && latency == 8) begin
          spec.holder = offset - latency - 2;
          spec.holder_phase = 1;
        end
        if (offset == 2 && latency == 18) begin
          spec.holder = offset - latency - 2;
          spec.holder_phase = 2;
        end
        if (offset == 3 && latency == 18) spec.holder = offset - latency - 2;
        if (case_set == "short" && !(offset inside {-8, -7, 0, 1, 2, 3}) && latency == 8) continue;
        if (case_set == "short" && !(offset inside {-9, 1, 3}) && latency == 18) continue;
        cases.push_back(spec);
        case_latency.push_back(latency);
      end
    end

    // each case ends with an enable at the next case's read latency
    foreach (cases[c]) begin
      drain_case(case_latency[c], cases[c]);
      drain_enable(case_latency[(c + 1 < cases.size()) ? c + 1 : c]);
    end
    drain();
  endtask

  // an enable written while the subchannel drains
  // Bursts follow each other without a gap from before the disable until after the enable, so the
  // decoder holds one in every cycle and the subchannel never becomes disabled, although
  // dfi_init_complete is low from two cycles after the disable to two cycles after the enable.
  task automatic test_drain_reenable();
    longint reference;
    longint landing;
    longint again;
    longint first;
    longint stop = -1;
    int count = 0;
    int dropped;
    bit [31:0] status;
    drain_setup(8);
    drain_reference(reference);
    landing = reference + drain_landing;
    first = 4 * (landing - 10);
    dropped = bench.sub[drain_sub].dropped_bursts;
    fork
      begin
        drain_write(reference, 0, 0, 8, landing);
        drain_reference(reference);
        drain_write(reference, 0, 1, 8, again);
        stop = again + 6;
      end
      begin
        while (stop < 0 || first + 8 * count < 4 * stop) begin
          bench.issue(drain_sub, first + 8 * count, 0);
          count++;
          drain_traffic(first + 8 * count + 40);
          while (4 * bench.cycle + 24 < first + 8 * count) @(negedge clk_dfi);
        end
      end
    join
    drain();
    bench.note($sformatf("subchannel %0d: disable in cycle %0d, enable in %0d, %0d bursts without a gap", drain_sub, landing,
                         again, count));
    for (longint c = landing; c <= again + 4; c++) begin
      bit expected = c < landing + 2 || c >= again + 2;
      if (bench.init_hist[drain_sub][c % HISTORY] != expected)
        bench.fail($sformatf("subchannel %0d: dfi_init_complete %b in cycle %0d, disable in %0d, enable in %0d", drain_sub,
                             !expected, c, landing, again));
    end
    for (int n = 0; n < count; n++) drain_judge($sformatf("burst %0d of the stream", n), first + 8 * n, 8, 1);
    if (bench.sub[drain_sub].dropped_bursts != dropped)
      bench.fail($sformatf("subchannel %0d: the model dropped %0d bursts of the stream", drain_sub,
                           bench.sub[drain_sub].dropped_bursts - dropped));
    apb_read(bench.subch_address(drain_sub, 4), status);
    if (status[2]) bench.fail($sformatf("subchannel %0d: STATUS.dropped_read set by the stream", drain_sub));
  endtask

  // a disable written while tracking is on
  // The partition stays enabled, since its enable changes only while it is quiet, but
  // dfi_init_complete falls two cycles after the write. Bursts sent after the fall, with nothing
  // held, are still accepted and delivered whole. The write that turns tracking off then drains the
  // subchannel, and a burst after that drain is dropped.
  task automatic test_drain_tracking();
    longint reference;
    longint landing;
    longint again;
    longint fall = -1;
    int offsets[5] = '{-3, 1, 4, 9, 20};
    longint starts[5];
    longint late;
    bit [31:0] status;
    drain_setup(8);
    write_ctrl(drain_sub, 1, 1, 0, 8);
    drain_reference(reference);
    landing = reference + 22 + drain_landing;
    foreach (offsets[n]) begin
      starts[n] = 4 * (landing + offsets[n]) + n % 4;
      bench.issue(drain_sub, starts[n], 0);
    end
    drain_traffic(4 * (landing + 40));
    drain_write(reference, 2, 0, 8, landing, 1);
    while (bench.cycle < landing + 40) @(negedge clk_dfi);
    for (longint c = landing; c < landing + 8 && fall < 0; c++) if (!bench.init_hist[drain_sub][c % HISTORY]) fall = c;
    if (fall != landing + 2)
      bench.fail($sformatf("subchannel %0d, tracking on: dfi_init_complete fell in cycle %0d, the disable reached the register block in %0d",
                           drain_sub, fall, landing));
    for (longint c = landing + 2; c < landing + 40; c++)
      if (bench.init_hist[drain_sub][c % HISTORY])
        bench.fail($sformatf("subchannel %0d, tracking on: dfi_init_complete high in cycle %0d after the disable", drain_sub, c));
    foreach (starts[n]) drain_judge($sformatf("tracking on, offset %0d", offsets[n]), starts[n], 8, 1);

    // tracking off, then one burst once the drain is over
    drain_reference(reference);
    landing = reference + drain_landing;
    late = 4 * (landing + 16);
    bench.issue(drain_sub, late, 0);
    drain_write(reference, 0, 0, 8, again);
    while (bench.cycle < landing + 40) @(negedge clk_dfi);
    drain_judge("after tracking off", late, 8, 0);
    apb_read(bench.subch_address(drain_sub, 4), status);
    if (!status[2]) bench.fail($sformatf("subchannel %0d: STATUS.dropped_read clear after a burst on the disabled subchannel",
                                         drain_sub));
  endtask

  // a DFI reset while the subchannel drains
  // The pin falls seven cycles after the disable reaches the register block, so the domain enters reset
  // in the drain of a burst sent in the cycle before the fall of dfi_init_complete. The two bursts that
  // come out before the reset are whole, and the two in flight are lost.
  task automatic test_drain_reset();
    longint reference;
    longint landing;
    longint starts[4];
    bit whole[4] = '{1, 1, 0, 0};
    bit [31:0] data;
    drain_setup(8);
    drain_reference(reference);
    landing = reference + drain_landing;
    starts = '{4 * (landing - 9), 4 * (landing - 7), 4 * (landing - 4) + 2, 4 * (landing + 1) + 1};
    foreach (starts[n]) bench.issue(drain_sub, starts[n], 0);
    drain_traffic(4 * (landing + 30));
    fork
      drain_write(reference, 0, 0, 8, landing);
      begin
        while (bench.cycle < landing + 7) @(posedge clk_dfi);
        #0.1;
        dfi_reset_pulse(8);
      end
    join
    if (bench.reset_fall_cycle != landing + 7)
      bench.fail($sformatf("rst_dfi_n fell in cycle %0d, planned %0d", bench.reset_fall_cycle, landing + 7));
    if (bench.reset_fall_cycle + RESET_STAGES >= (starts[3] >> 2) + 8 + 4)
      bench.fail("the DFI reset came after the disable took effect");
    wait_cycles(80);
    wait_ready();
    foreach (starts[n]) drain_judge($sformatf("burst %0d", n), starts[n], 8, whole[n]);
    apb_read(bench.subch_address(drain_sub, 0), data);
    if (data != CTRL_RESET) bench.fail($sformatf("subchannel %0d: CTRL %08h after the DFI reset", drain_sub, data));
    for (int s = 0; s < SUB; s++) bench.fill_rank(s, 0);
  endtask

  // change 3, fault 1: a rank switch to a smaller coarse gate position at the tightest turnaround
  // Rank A's first phase on cmd_gate is 20 phases before rank B's, tracking and training off. In the
  // first round B's first phase is on phase 3, in the second on phase 2, and nibble k of subchannel s
  // takes the pair (c_A, c_B) at (k+s) mod 5 of the round's list: the four pairs of the fault, (3,0)
  // and (2,0) on phase 3, (3,0) and (3,1) on phase 2, and one pair with c_B above c_A. The strobe of
  // each rank sits on its gate, so the data is checked end to end. The gate enable of every cycle
  // around both bursts must be each burst's window at its own rank's c_k, and the enable of B's first
  // window phase in the cycle before it must be high. The short form (+cases=short) keeps both rounds
  // in subchannel 0 alone, which holds every pair of both lists at read latency 8.
  task automatic test_gate_turnaround();
    int pairs[2][5][2] = '{'{'{3, 0}, '{2, 0}, '{3, 0}, '{2, 0}, '{1, 3}},
                           '{'{3, 0}, '{3, 1}, '{3, 0}, '{3, 1}, '{0, 2}}};
    int phases[2] = '{3, 2};
    int latency[SUB];
    int named = 0;
    string case_set = "all";
    bit [SUB-1:0] used = '1;
    void'($value$plusargs("cases=%s", case_set));
    if (case_set == "short") used = 8'b0000_0001;
    else if (case_set != "all") bench.fail($sformatf("unknown case set %s", case_set));
    wait_ready();
    for (int s = 0; s < SUB; s++) begin
      latency[s] = 8 + s % 3;
      for (int tag = 0; tag < 5; tag++) bench.fill_rank(s, tag);
      if (used[s]) write_ctrl(s, 1, 0, 0, latency[s]);
    end
    for (int round = 0; round < 2; round++) begin
      int a = 1 + 2 * round;
      int b = 2 + 2 * round;
      int p = phases[round];
      longint start;
      for (int s = 0; s < SUB; s++) begin
        entry_t entry_a = bench.written[s][a];
        entry_t entry_b = bench.written[s][b];
        if (!used[s]) continue;
        for (int k = 0; k < NIBBLES; k++) begin
          int pair[2] = pairs[round][(k + s) % 5];
          entry_a = bench.with_strobe(s, a, entry_a, k, 8.0 * pair[0] + 1.0);
          entry_b = bench.with_strobe(s, b, entry_b, k, 8.0 * pair[1] + 1.0);
        end
        load_changes(s, a, entry_a);
        load_changes(s, b, entry_b);
      end
      start = bench.now_phase(3);
      for (int s = 0; s < SUB; s++) begin
        if (!used[s]) continue;
        bench.issue(s, start + p, a);
        bench.issue(s, start + p + 20, b);
      end
      drain();
      for (int s = 0; s < SUB; s++) begin
        longint first_a = start + p + 4 * latency[s];
        longint first_b = first_a + 20;
        longint t = first_b >> 2;
        if (!used[s]) continue;
        for (int k = 0; k < NIBBLES; k++) begin
          int pair[2] = pairs[round][(k + s) % 5];
          longint window_b = first_b + 12 + pair[1];
          string what = $sformatf("gate_turnaround round %0d (c_A %0d, c_B %0d, p %0d)", round, pair[0], pair[1], p);
          if (gate_of(bench.written[s][a][76*k +: 76]) != 64 * pair[0] + 8
              || gate_of(bench.written[s][b][76*k +: 76]) != 64 * pair[1] + 8)
            bench.fail($sformatf("%s: subchannel %0d nibble %0d gates %0d and %0d not as planned", what, s, k,
                                 gate_of(bench.written[s][a][76*k +: 76]), gate_of(bench.written[s][b][76*k +: 76])));
          void'(bench.check_enable_bursts(s, k, (first_a >> 2) - 2, t + 8, '{first_a, first_b}, '{pair[0], pair[1]},
                                          what));
          if (pair[1] < pair[0]) begin
            // the case of the fault: B's first window phase, enabled in the cycle before it
            named++;
            if (!bench.gate_en_hist[s][((window_b >> 2) - 1) % HISTORY][4 * k + int'(window_b & 3)])
              bench.fail($sformatf("%s: subchannel %0d nibble %0d ana_gate_en[%0d] low in cycle T+%0d, B's first window phase",
                                   what, s, k, 4 * k + int'(window_b & 3), (window_b >> 2) - 1 - t));
          end
        end
      end
    end
    bench.note($sformatf("rank switches to a smaller coarse position checked %0d", named));
  endtask

  // change 3, fault 2: a training update that lowers c_k just before the next burst's window
  // Training on, tag 0 alone. Nibble k < 9 has gate 64c with c = 3 - k mod 3 and its strobe a sample
  // earlier, so every search gives r = 7 and the update is 64c-8, one coarse position down; nibble 9
  // has gate 152 and stays at its coarse position. Burst 1's first phase is on phase s mod 4, burst 2
  // follows it 14 phases later in subchannels 0 to 3, and in subchannels 4 to 7 15 to 18 phases later,
  // where its first phase falls in 4y-8..4y-5 of the first cycle y whose phases 4y-15..4y-9 are idle
  // after burst 1. Burst 3 follows burst 2 40 phases later. The update of bursts 1 and 2 lands after
  // both windows, so burst 3 alone has the new c_k, and every enable covers its burst's eight phases
  // from the first. The gate ends at 8 below its start and no search misses.
  task automatic test_gate_update_edge();
    int gaps[SUB] = '{14, 14, 14, 14, 16, 15, 18, 17};
    int gate_start[NIBBLES];
    longint start;
    int lowered = 0;
    wait_ready();
    bench.train_overlap_allowed = 1;
    for (int k = 0; k < NIBBLES; k++) gate_start[k] = (k < 9) ? 64 * (3 - k % 3) : 152;
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      bench.fill_rank(s, 0);
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) begin
        entry = bench.with_strobe(s, 0, entry, k, real'(gate_start[k]) / 8.0 - 1.5);
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], gate_start[k]);
      end
      load_changes(s, 0, entry);
      bench.trained[s][0] = 0;
      apb_write(bench.subch_address(s, 4), 32'h0);
      write_ctrl(s, 1, 0, 1, 8);
    end
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      bench.issue(s, start + s % 4, 0);
      bench.issue(s, start + s % 4 + gaps[s], 0);
      bench.issue(s, start + s % 4 + gaps[s] + 40, 0);
    end
    drain(4);
    for (int s = 0; s < SUB; s++) begin
      bit [31:0] status;
      longint first = start + s % 4 + 32;
      write_ctrl(s, 1, 0, 0, 8);
      for (int k = 0; k < NIBBLES; k++) begin
        int coarse = gate_start[k] >> 6;
        int lower = (gate_start[k] - 8) >> 6;
        string what = $sformatf("gate_update_edge (gate %0d, first phase %0d, gap %0d)", gate_start[k], s % 4, gaps[s]);
        if (ana_gate_code[80*s + 8*k +: 8] != 8'(gate_start[k] - 8))
          bench.fail($sformatf("%s: subchannel %0d nibble %0d gate %0d at the end, expected %0d", what, s, k,
                               ana_gate_code[80*s + 8*k +: 8], gate_start[k] - 8));
        if (lower < coarse) lowered++;
        void'(bench.check_enable_bursts(s, k, (first >> 2) - 2, ((first + gaps[s] + 40) >> 2) + 8,
                                        '{first, first + gaps[s], first + gaps[s] + 40}, '{coarse, coarse, lower},
                                        what));
      end
      apb_read(bench.subch_address(s, 4), status);
      if (status[25:16] != '0)
        bench.fail($sformatf("gate_update_edge: subchannel %0d STATUS.preamble_miss %b, expected none", s, status[25:16]));
    end
    bench.note($sformatf("training updates one coarse position down checked %0d", lowered));
  endtask

  // change 3, fault 3: two searches of a nibble whose updates land at one edge
  // Training on, each strobe half a sample after its whole gate position, so that a preamble gives r = 9.
  // Round 1, tag 0: burst 2 follows burst 1 11 to 14 phases later, so that its window follows burst 1's
  // after three idle phases or more and is searched, and so that the update of burst 1 cannot land
  // before burst 2's search. The gaps are 11 on phase 2 in subchannel 0, 12 on phase 0 in subchannel 1,
  // 11 to 14 on phase 0 in subchannels 2 to 5, 11 on phase 1 in subchannel 6 and 11 on phase 3 in
  // subchannel 7. Burst 2's strobe comes a sample later (r = 10 with a preamble). Nibbles 0 to 5 have a
  // preamble in burst 1 alone (gates 64, 64, 64, 72, 128, 0), nibbles 6 and 7 in burst 2 alone, nibble 8
  // in both and nibble 9 in neither. Every subchannel must show two searches of a nibble waiting for
  // one update edge.
  // Burst 3, 40 phases after burst 2, has no preamble anywhere and its strobe a sample later, so that
  // its own first strobe cycle does not match either (r of 16 or more); it must write nothing. Round 2: rank 1
  // and rank 2 follow each other 20 phases apart on phase 2 or 3, rank 1 with a preamble in nibbles 0 to 4
  // and rank 2 in nibbles 5 to 9; each update must go to the tag of the burst that matched. Rank 1's
  // update cannot wait for a quiet cmd_gate, which rank 2's burst delays past rank 1's write-back, so it
  // lands at the swap. Rank 3 and rank 0 follow, and rank 1's updates must then be read from the rank
  // store. The short form (+cases=short) runs subchannels 1 and 6 alone: gaps of 12 and 11 phases in
  // round 1, and phases 3 and 2 in round 2.
  task automatic test_preamble_merge();
    int gaps[SUB] = '{11, 12, 11, 12, 13, 14, 11, 11};
    int firsts[SUB] = '{2, 0, 0, 0, 0, 0, 1, 3};
    int overlaps[SUB];
    int gate_start[NIBBLES] = '{64, 64, 64, 72, 128, 0, 64, 64, 64, 64};
    int gate_a[NIBBLES] = '{64, 72, 64, 136, 8, 64, 72, 64, 136, 8};
    int gate_b[NIBBLES] = '{72, 64, 192, 64, 64, 72, 64, 192, 64, 64};
    bit [NIBBLES-1:0] drop_first = 10'b10_1100_0000;
    bit [NIBBLES-1:0] drop_second = 10'b10_0011_1111;
    longint start;
    string case_set = "all";
    bit [SUB-1:0] used = '1;
    void'($value$plusargs("cases=%s", case_set));
    if (case_set == "short") used = 8'b0100_0010;
    else if (case_set != "all") bench.fail($sformatf("unknown case set %s", case_set));
    wait_ready();
    bench.train_overlap_allowed = 1;
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      for (int tag = 0; tag < 4; tag++) bench.fill_rank(s, tag);
      if (!used[s]) continue;
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) begin
        entry = bench.with_strobe(s, 0, entry, k, real'(gate_start[k]) / 8.0 + 0.5);
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], gate_start[k]);
      end
      load_changes(s, 0, entry);
      bench.trained[s][0] = 0;
      apb_write(bench.subch_address(s, 4), 32'h0);
      write_ctrl(s, 1, 0, 1, 8);
    end

    // round 1
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      if (!used[s]) continue;
      overlaps[s] = bench.sub[s].part.train_overlaps;
      bench.plant[s].preamble_drop.push_back(drop_first);
      bench.plant[s].preamble_drop.push_back(drop_second);
      bench.plant[s].preamble_drop.push_back('1);
      bench.plant[s].strobe_late.push_back(0);
      bench.plant[s].strobe_late.push_back(1);
      bench.plant[s].strobe_late.push_back(1);
      bench.issue(s, start + firsts[s], 0);
      bench.issue(s, start + firsts[s] + gaps[s], 0);
      bench.issue(s, start + firsts[s] + gaps[s] + 40, 0);
    end
    drain(4);
    for (int s = 0; s < SUB; s++) begin
      bit [31:0] status;
      longint first = start + firsts[s] + 32;
      if (!used[s]) continue;
      for (int k = 0; k < NIBBLES; k++) begin
        int coarse = gate_start[k] >> 6;
        int expected = gate_start[k] + 8;
        string what = $sformatf("preamble_merge (gap %0d, first phase %0d)", gaps[s], firsts[s]);
        if (k == 9) expected = gate_start[k];
        else if (k >= 6) expected = gate_start[k] + 16;
        if (ana_gate_code[80*s + 8*k +: 8] != 8'(expected))
          bench.fail($sformatf("%s: subchannel %0d nibble %0d gate %0d at the end, expected %0d", what, s, k,
                               ana_gate_code[80*s + 8*k +: 8], expected));
        void'(bench.check_enable_bursts(s, k, (first >> 2) - 2, ((first + gaps[s] + 40) >> 2) + 8,
                                        '{first, first + gaps[s], first + gaps[s] + 40},
                                        '{coarse, coarse, expected >> 6}, what));
      end
      apb_read(bench.subch_address(s, 4), status);
      if (status[25:16] != 10'h3FF)
        bench.fail($sformatf("preamble_merge: subchannel %0d STATUS.preamble_miss %b, expected every nibble", s,
                             status[25:16]));
      if (bench.sub[s].part.train_overlaps == overlaps[s])
        bench.fail($sformatf("preamble_merge: subchannel %0d had no two searches waiting for one update edge", s));
    end

    // round 2, two ranks
    for (int s = 0; s < SUB; s++) begin
      entry_t entry_a = bench.written[s][1];
      entry_t entry_b = bench.written[s][2];
      if (!used[s]) continue;
      for (int k = 0; k < NIBBLES; k++) begin
        entry_a = bench.with_strobe(s, 1, entry_a, k, real'(gate_a[k]) / 8.0 + 0.5);
        entry_a[76*k +: 76] = with_gate(entry_a[76*k +: 76], gate_a[k]);
        entry_b = bench.with_strobe(s, 2, entry_b, k, real'(gate_b[k]) / 8.0 + 0.5);
        entry_b[76*k +: 76] = with_gate(entry_b[76*k +: 76], gate_b[k]);
      end
      load_changes(s, 1, entry_a);
      load_changes(s, 2, entry_b);
      bench.trained[s][1] = 0;
      bench.trained[s][2] = 0;
    end
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      if (!used[s]) continue;
      bench.plant[s].preamble_drop.push_back(10'b11_1110_0000);
      bench.plant[s].preamble_drop.push_back(10'b00_0001_1111);
      bench.issue(s, start + 2 + s % 2, 1);
      bench.issue(s, start + 2 + s % 2 + 20, 2);
    end
    drain(4);
    for (int s = 0; s < SUB; s++) begin
      longint first = start + 2 + s % 2 + 32;
      if (!used[s]) continue;
      write_ctrl(s, 1, 0, 0, 8);
      for (int k = 0; k < NIBBLES; k++) begin
        int expected_a = (k < 5) ? gate_a[k] + 8 : gate_a[k];
        int expected_b = (k < 5) ? gate_b[k] : gate_b[k] + 8;
        bit [31:0] low;
        bit [31:0] high;
        bit [63:0] both;
        int got_a;
        string what = $sformatf("preamble_merge, ranks 1 and 2 on phase %0d", 2 + s % 2);
        apb_read(bench.store_address(s, 1, (76 * k + 58) / 32), low);
        high = '0;
        if ((76 * k + 65) / 32 != (76 * k + 58) / 32) apb_read(bench.store_address(s, 1, (76 * k + 58) / 32 + 1), high);
        both = {high, low};
        got_a = int'(both[(76 * k + 58) % 32 +: 8]);
        if (got_a != expected_a)
          bench.fail($sformatf("%s: subchannel %0d nibble %0d rank 1's gate %0d, expected %0d", what, s, k, got_a,
                               expected_a));
        if (ana_gate_code[80*s + 8*k +: 8] != 8'(expected_b))
          bench.fail($sformatf("%s: subchannel %0d nibble %0d rank 2's gate %0d at the end, expected %0d", what, s, k,
                               ana_gate_code[80*s + 8*k +: 8], expected_b));
        void'(bench.check_enable_bursts(s, k, (first >> 2) - 2, ((first + 20) >> 2) + 8, '{first, first + 20},
                                        '{gate_a[k] >> 6, gate_b[k] >> 6}, what));
      end
    end

    // rank 1's updates land before its write-back, so two more swaps, which reload the write-back
    // buffer, must leave them in the rank store
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      if (!used[s]) continue;
      bench.issue(s, start, 3);
      bench.issue(s, start + 40, 0);
    end
    drain(4);
    begin
      int kept = 0;
      for (int s = 0; s < SUB; s++) begin
        if (!used[s]) continue;
        for (int k = 0; k < 5; k++) begin
          bit [31:0] low;
          bit [31:0] high = '0;
          bit [63:0] both;
          int got_a;
          apb_read(bench.store_address(s, 1, (76 * k + 58) / 32), low);
          if ((76 * k + 65) / 32 != (76 * k + 58) / 32)
            apb_read(bench.store_address(s, 1, (76 * k + 58) / 32 + 1), high);
          both = {high, low};
          got_a = int'(both[(76 * k + 58) % 32 +: 8]);
          if (got_a == gate_a[k] + 8) kept++;
          else
            bench.fail($sformatf("preamble_merge, rank 1 after two further swaps: subchannel %0d nibble %0d gate %0d in the rank store, expected its training result %0d",
                                 s, k, got_a, gate_a[k] + 8));
        end
      end
      bench.note($sformatf("rank 1's training results of round 2 kept after two further swaps %0d of %0d", kept,
                           5 * $countones(used)));
    end
  endtask

  // strobe offset in samples from the gate in round 2 of preamble_close
  function automatic int offset_of(int s, int k);
    int offsets[NIBBLES] = '{2, -2, 3, -3, 1, -1, 2, -2, 3, -3};
    return (s < 4) ? offsets[k] : -offsets[k];
  endfunction

  // change 4: a burst whose window follows the one before after fewer than three idle phases
  // Training on, tracking off, each strobe on its gate (r = 8). Nibble k has gate 64c+16 with c = k mod 4,
  // so that the second window of a pair starts on every phase in nibbles 0 to 3 and again in 4 to 7.
  // Round 1, rank 0: burst 2 follows burst 1 with 0 to 3 idle window phases between, and nibbles 4 to 7
  // leave the preamble out of burst 2. Subchannel 0 is the pair of the fault (burst 1 on phase 0, burst
  // 2 nine phases later), the others vary the gap, the phase and a 1.5 tCK postamble after burst 1.
  // Burst 2's strobe comes a sample late (r = 9), except in subchannel 4. A burst after one or two idle
  // phases, or none, is not searched, so the gates stay and no miss is set. After three it is searched,
  // its missing preambles set the miss bits of nibbles 4 to 7, and the other nibbles move their gates
  // by one sample, except in subchannel 4, where the match leaves them. Round 2, rank 1: each strobe
  // sits 1 to 3 samples off its gate 64c+24, on the other side in subchannels 4 to 7, and burst B follows
  // burst A after one or two idle phases with its strobe a sample earlier. Only A moves the gate, by
  // the strobe's offset. Burst C follows alone, its strobe a sample later in the even subchannels, and
  // moves the gate there by one sample more.
  task automatic test_preamble_close();
    int gaps[SUB] = '{1, 1, 2, 2, 3, 3, 0, 3};
    bit [SUB-1:0] postamble = 8'b1001_1010;
    int gaps_b[SUB] = '{1, 2, 1, 2, 1, 2, 1, 2};
    bit [SUB-1:0] postamble_a = 8'b1100_1100;
    int gate_start[NIBBLES];
    bit [NIBBLES-1:0] drop_second = 10'b00_1111_0000;
    longint start;
    wait_ready();
    bench.train_overlap_allowed = 1;
    for (int k = 0; k < NIBBLES; k++) gate_start[k] = 64 * (k % 4) + 16;
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      for (int tag = 0; tag < 2; tag++) bench.fill_rank(s, tag);
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) begin
        entry = bench.with_strobe(s, 0, entry, k, real'(gate_start[k]) / 8.0 - 0.5);
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], gate_start[k]);
      end
      load_changes(s, 0, entry);
      bench.trained[s][0] = 0;
      apb_write(bench.subch_address(s, 4), 32'h0);
      write_ctrl(s, 1, 0, 1, 8);
    end

    // round 1, close pairs on their preambles
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      longint first = start + s % 4;
      bench.plant[s].postamble_add.push_back(postamble[s] ? 10'h3FF : 10'h000);
      bench.plant[s].preamble_drop.push_back('0);
      bench.plant[s].preamble_drop.push_back(drop_second);
      bench.plant[s].strobe_late.push_back(0);
      bench.plant[s].strobe_late.push_back((s == 4) ? 0 : 1);
      bench.issue(s, first, 0);
      bench.issue(s, first + 8 + gaps[s], 0);
    end
    drain(4);
    for (int s = 0; s < SUB; s++) begin
      bit [31:0] status;
      bit [NIBBLES-1:0] misses = (gaps[s] >= 3) ? drop_second : '0;
      string what = $sformatf("preamble_close (%0d-phase gap, first phase %0d%s)", gaps[s], s % 4,
                              postamble[s] ? ", 1.5 tCK postamble" : "");
      for (int k = 0; k < NIBBLES; k++) begin
        int expected = (gaps[s] >= 3 && s != 4 && !drop_second[k]) ? gate_start[k] + 8 : gate_start[k];
        if (ana_gate_code[80*s + 8*k +: 8] != 8'(expected))
          bench.fail($sformatf("%s: subchannel %0d nibble %0d gate %0d after the pair, expected %0d", what, s, k,
                               ana_gate_code[80*s + 8*k +: 8], expected));
      end
      apb_read(bench.subch_address(s, 4), status);
      if (status[25:16] != misses)
        bench.fail($sformatf("%s: subchannel %0d STATUS.preamble_miss %b, expected %b", what, s, status[25:16],
                             misses));
    end

    // round 2, gates off their preambles
    for (int s = 0; s < SUB; s++) begin
      entry_t entry = bench.written[s][1];
      for (int k = 0; k < NIBBLES; k++) begin
        entry = bench.with_strobe(s, 1, entry, k, real'(gate_start[k] + 8 + 8 * offset_of(s, k)) / 8.0 - 0.5);
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], gate_start[k] + 8);
      end
      write_ctrl(s, 1, 0, 0, 8);
      load_changes(s, 1, entry);
      bench.trained[s][1] = 0;
      apb_write(bench.subch_address(s, 4), 32'h0);
      write_ctrl(s, 1, 0, 1, 8);
    end
    start = bench.now_phase(3);
    for (int s = 0; s < SUB; s++) begin
      longint first = start + s % 4;
      bench.plant[s].postamble_add.push_back(postamble_a[s] ? 10'h3FF : 10'h000);
      bench.plant[s].strobe_late.push_back(0);
      bench.plant[s].strobe_late.push_back(-1);
      bench.plant[s].strobe_late.push_back((s % 2) ? 0 : 1);
      bench.issue(s, first, 1);
      bench.issue(s, first + 8 + gaps_b[s], 1);
    end
    drain(4);
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < SUB; s++) begin
        bit [31:0] status;
        int moved = (n == 1 && s % 2 == 0) ? 16 : 8;
        string what = (n == 0) ? $sformatf("preamble_close, gate off (%0d-phase gap, first phase %0d%s)", gaps_b[s],
                                           s % 4, postamble_a[s] ? ", 1.5 tCK postamble" : "")
                               : "preamble_close, gate off, burst C";
        for (int k = 0; k < NIBBLES; k++)
          if (ana_gate_code[80*s + 8*k +: 8] != 8'(gate_start[k] + 8 * offset_of(s, k) + moved))
            bench.fail($sformatf("%s: subchannel %0d nibble %0d gate %0d, expected %0d", what, s, k,
                                 ana_gate_code[80*s + 8*k +: 8], gate_start[k] + 8 * offset_of(s, k) + moved));
        apb_read(bench.subch_address(s, 4), status);
        if (status[25:16] != '0)
          bench.fail($sformatf("%s: subchannel %0d STATUS.preamble_miss %b, expected none", what, s, status[25:16]));
      end
      if (n == 0) begin
        start = bench.now_phase(3);
        for (int s = 0; s < SUB; s++) bench.issue(s, start + s % 4, 1);
        drain(4);
      end
    end
    for (int s = 0; s < SUB; s++) write_ctrl(s, 1, 0, 0, 8);
  endtask

  // change 4: training from gates 6 samples off their preambles under close traffic
  // Rank 0 alone, training on, tracking off. Each nibble's strobe lies at a random position and its gate
  // starts 6 samples early or late. Single bursts follow each other every 3 to 12 cycles on random
  // phases, so some follow the one before by 9 or 10 phases, and the odd subchannels end every burst
  // with a 1.5 tCK postamble. Every gate must end on its preamble.
  task automatic test_training_close();
    rdp_random draw = bench.scenario;
    int target[SUB][NIBBLES];
    int close_pairs = 0;
    int gates_off = 0;
    int worst = 0;
    wait_ready();
    bench.train_overlap_allowed = 1;
    for (int s = 0; s < SUB; s++) begin
      entry_t entry;
      bench.fill_rank(s, 0);
      entry = bench.written[s][0];
      for (int k = 0; k < NIBBLES; k++) begin
        int whole = draw.range(7, 25);
        int eighths = draw.range(1, 7);
        int fine = draw.below(8);
        int side = draw.below(2);
        entry = bench.with_strobe(s, 0, entry, k, real'(whole) - real'(eighths) / 8.0);
        target[s][k] = 8 * whole + fine;
        entry[76*k +: 76] = with_gate(entry[76*k +: 76], target[s][k] + (side ? 48 : -48));
      end
      load_changes(s, 0, entry);
      bench.trained[s][0] = 0;
      apb_write(bench.subch_address(s, 4), 32'h0);
      write_ctrl(s, 1, 0, 1, 8);
    end

    // bursts every 3 to 12 cycles
    for (int s = 0; s < SUB; s++) begin
      longint at = bench.now_phase(3) + draw.below(4);
      for (int n = 0; n < 48; n++) begin
        longint next = 4 * ((at >> 2) + draw.range(3, 12)) + draw.below(4);
        bench.plant[s].postamble_add.push_back((s % 2) ? 10'h3FF : 10'h000);
        bench.issue(s, at, 0);
        if (n < 47 && next - at <= 10) close_pairs++;
        at = next;
      end
    end
    drain(4);
    for (int s = 0; s < SUB; s++) begin
      bit [31:0] status;
      write_ctrl(s, 1, 0, 0, 8);
      for (int k = 0; k < NIBBLES; k++) begin
        int gate = int'(ana_gate_code[80*s + 8*k +: 8]);
        int error = (gate > target[s][k]) ? gate - target[s][k] : target[s][k] - gate;
        if (error > worst) worst = error;
        if (gate != target[s][k]) begin
          gates_off++;
          bench.fail($sformatf("training_close: subchannel %0d nibble %0d gate %0d at the end, its preamble at %0d", s,
                               k, gate, target[s][k]));
        end
      end
      apb_read(bench.subch_address(s, 4), status);
      if (status[25:16] != '0)
        bench.fail($sformatf("training_close: subchannel %0d STATUS.preamble_miss %b, expected none", s, status[25:16]));
    end
    if (close_pairs == 0) bench.fail("training_close: the draw gave no burst 9 or 10 phases after the one before");
    $display("FIGURE close_bursts %0d", close_pairs);
    $display("FIGURE gates_off_preamble %0d", gates_off);
    $display("FIGURE gate_error_eighths %0d", worst);
  endtask

  task automatic run_test();
    case (bench.test_name)
      "wrap_burst": test_wrap_burst();
      "nibble_skew": test_nibble_skew();
      "gate_phase": test_gate_phase();
      "update_edges": test_update_edges();
      "store_read": test_store_read();
      "training": test_training();
      "loop_lock": test_loop_lock();
      "ready_edge": test_ready_edge();
      "apb_reset_short": test_apb_reset_short();
      "bad_cs_idle": test_bad_cs_idle();
      "preamble_edges": test_preamble_edges();
      "store_active": test_store_active();
      "shadow_write": test_shadow_write();
      "align_landing": test_align_landing();
      "request_once": test_request_once();
      "drain_landing": test_drain_landing();
      "drain_reenable": test_drain_reenable();
      "drain_reset": test_drain_reset();
      "drain_tracking": test_drain_tracking();
      "gate_turnaround": test_gate_turnaround();
      "gate_update_edge": test_gate_update_edge();
      "preamble_merge": test_preamble_merge();
      "preamble_close": test_preamble_close();
      "training_close": test_training_close();
      "workload": test_workload();
      "rank_switch": test_rank_switch();
      "tracking": test_tracking();
      "wrap": test_wrap();
      "dfi_reset": test_dfi_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "overflow": test_overflow();
      "random": test_random();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
  endtask

  initial begin
    string name;
    int run_seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    bench = new(run_seed);
    apb_draws = new(run_seed, 3);
    bench.test_name = name;
    void'($value$plusargs("report=%d", bench.report_limit));
    bench.seed = run_seed;
    bench_ready = 1;
    begin
      int traced;
      if ($value$plusargs("trace=%d", traced)) bench.sub[traced].part.trace = 1;
    end
    bench.rst_apb_recent = 1;
    rst_apb_n = 0;
    wait (dfi_reset_cycles == 0);
    @(negedge clk_apb);
    rst_apb_n = 1;
    run_test();

    // the sticky overflow bit of every subchannel, which the traffic rules keep clear
    if (name != "overflow") read_status_all();
    finish_run();
  end

endmodule

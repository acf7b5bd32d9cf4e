`timescale 1ns/1ps

module rdp_subch_regs_tb;

  // register words of the block's request address (the APB offset without bits 1..0)
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h001;
  localparam bit [11:0] SPARE = 12'h010;
  localparam bit [31:0] CTRL_RESET = 32'h0008_0028;
  localparam bit [31:0] CTRL_BITS = 32'h001F_077F;
  localparam int ENTRIES = 64;
  localparam int ENTRY_WORDS = 24;
  localparam int FILL_CYCLES = 64;
  localparam int RESET_CYCLES = 6;

  // outputs and status bits may follow a write, a sticky input or a clear this many cycles late and
  // show the old value until then, because no latency is fixed for them.
  localparam int SETTLE = 3;

  // clock
  real period_ns;
  int high_ps;
  int low_ps;
  logic clk = 0;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(high_ps) / 1000.0) clk = 0;
      #(real'(low_ps) / 1000.0) clk = 1;
    end
  end

  // design ports
  logic rst_n = 0;
  logic scan_en = 0;
  logic request = 0;
  logic [11:0] address = '0;
  logic write = 0;
  logic [31:0] wdata = '0;
  logic answer;
  logic answer_error;
  logic [31:0] answer_rdata;
  logic cfg_enable;
  logic cfg_track_en;
  logic cfg_train_en;
  logic [1:0] cfg_kp;
  logic [1:0] cfg_ki;
  logic cfg_sticky_clear;
  logic mem_req;
  logic mem_write;
  logic [10:0] mem_addr;
  logic [31:0] mem_wdata;
  logic mem_ack = 0;
  logic [31:0] mem_rdata = '0;
  logic sts_ready = 0;
  logic [9:0] sts_retrain = '0;
  logic [9:0] sts_preamble_miss = '0;
  logic sts_queue_overflow = 0;
  logic [2:0] fsp;
  logic [4:0] read_latency;
  logic dropped_read = 0;
  logic bad_cs = 0;
  logic init_complete;

  rdp_subch_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .address(address),
    .write(write),
    .wdata(wdata),
    .answer(answer),
    .answer_error(answer_error),
    .answer_rdata(answer_rdata),
    .cfg_enable(cfg_enable),
    .cfg_track_en(cfg_track_en),
    .cfg_train_en(cfg_train_en),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_sticky_clear(cfg_sticky_clear),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .sts_ready(sts_ready),
    .sts_retrain(sts_retrain),
    .sts_preamble_miss(sts_preamble_miss),
    .sts_queue_overflow(sts_queue_overflow),
    .fsp(fsp),
    .read_latency(read_latency),
    .dropped_read(dropped_read),
    .bad_cs(bad_cs),
    .init_complete(init_complete)
  );

  // run state
  longint cycle = 0;
  longint release_cycle = 0;
  longint ready_cycle = 0;
  bit checking = 0;
  int failures = 0;
  int checks = 0;
  int requests = 0;
  int refused = 0;
  int store_accesses = 0;

  function automatic void fail(string what);
    failures++;
    $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  function automatic void note(string what);
    $display("[%0d] %s", cycle, what);
  endfunction

  // expected register state
  bit [31:0] ctrl_model;
  bit [31:0] ctrl_before;
  longint ctrl_changed;
  bit dropped_sticky;
  bit bad_cs_sticky;
  bit [31:0] status_before;
  longint status_changed;
  bit [31:0] store_model[ENTRIES][ENTRY_WORDS];
  longint clear_deadlines[$];

  function automatic bit [31:0] ctrl_word(bit enable, bit track, bit train, int kp, int ki, int fsp_value,
                                          int latency);
    bit [31:0] value = '0;
    value[0] = enable;
    value[1] = track;
    value[2] = train;
    value[4:3] = 2'(kp);
    value[6:5] = 2'(ki);
    value[10:8] = 3'(fsp_value);
    value[20:16] = 5'(latency);
    return value;
  endfunction

  function automatic bit [31:0] status_now();
    bit [31:0] value = '0;
    value[0] = sts_ready;
    value[1] = sts_queue_overflow;
    value[2] = dropped_sticky;
    value[3] = bad_cs_sticky;
    value[13:4] = sts_retrain;
    value[25:16] = sts_preamble_miss;
    return value;
  endfunction

  function automatic void status_change();
    status_before = status_now();
    status_changed = cycle;
  endfunction

  // reset fill entry, by nibble: trim 64 on four lanes, align 0, delay 384, gate 0, integrator 0
  bit [31:0] fill_words[ENTRY_WORDS];

  initial begin
    bit [767:0] entry;
    entry = '0;
    for (int k = 0; k < 10; k++) begin
      for (int j = 0; j < 4; j++) entry[76*k + 7*j +: 7] = 7'd64;
      entry[76*k + 48 +: 10] = 10'd384;
    end
    for (int w = 0; w < ENTRY_WORDS; w++) fill_words[w] = entry[32*w +: 32];
  end

  function automatic bit [11:0] store_word(int entry, int word);
    return {1'b1, 6'(entry), 5'(word)};
  endfunction

  function automatic string name_of(bit [11:0] target);
    if (target == CTRL) return "CTRL";
    if (target == STATUS) return "STATUS";
    if (target[11]) return $sformatf("entry %0d word %0d", target[10:5], target[4:0]);
    return $sformatf("offset %04h", {target, 2'b00});
  endfunction

  // outstanding requests
  typedef struct {
    longint cycle;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit error;
    bit [31:0] rdata;
    bit [31:0] rdata_other;
    string what;
    bit near_edge;
  } access_t;

  bit answer_due = 0;
  access_t due;
  bit store_waiting = 0;
  bit store_busy = 0;
  access_t store_access;
  longint ack_cycle;
  int ack_latencies[4] = '{2, 16, 5, 3};
  string outcome[2] = '{"served", "error"};
  bit clear_partition = 0;

  // partition side of the current cycle
  function automatic void drive_partition();
    sts_ready = checking && cycle >= ready_cycle;
    if (clear_partition) begin
      status_change();
      sts_retrain = '0;
      sts_preamble_miss = '0;
      sts_queue_overflow = 0;
      clear_partition = 0;
    end
    mem_ack = 0;
    mem_rdata = 'x;
    if (store_busy && !store_waiting && cycle == ack_cycle) begin
      int entry = store_access.address[10:5];
      int word = store_access.address[4:0];
      mem_ack = 1;
      mem_rdata = store_access.write ? 32'hA5A5_A5A5 : store_model[entry][word];
    end
  endfunction

  // each field shows the new value, or the old one within SETTLE cycles of the write
  function automatic bit ctrl_field_shows(logic [4:0] seen, bit [4:0] expected, bit [4:0] old);
    return seen === expected || (cycle <= ctrl_changed + SETTLE && seen === old);
  endfunction

  function automatic bit ctrl_outputs_show(bit [31:0] value, bit [31:0] old);
    return ctrl_field_shows(5'(cfg_enable), 5'(value[0]), 5'(old[0]))
           && ctrl_field_shows(5'(cfg_track_en), 5'(value[1]), 5'(old[1]))
           && ctrl_field_shows(5'(cfg_train_en), 5'(value[2]), 5'(old[2]))
           && ctrl_field_shows(5'(cfg_kp), 5'(value[4:3]), 5'(old[4:3]))
           && ctrl_field_shows(5'(cfg_ki), 5'(value[6:5]), 5'(old[6:5]))
           && ctrl_field_shows(5'(fsp), 5'(value[10:8]), 5'(old[10:8]))
           && ctrl_field_shows(read_latency, value[20:16], old[20:16]);
  endfunction

  function automatic void check_answer(access_t access, bit [31:0] expected, bit [31:0] other);
    checks++;
    if (access.near_edge && access.write)
      note($sformatf("%s: answer %b, answer_error %b", access.what, answer, answer_error));
    if (access.near_edge && !access.write)
      note($sformatf("%s: answer %b, answer_error %b, read %08h", access.what, answer, answer_error, answer_rdata));
    if (answer !== 1'b1) begin
      fail($sformatf("%s: no answer", access.what));
    end else if (answer_error !== access.error) begin
      fail($sformatf("%s: answer_error %b, expected %b", access.what, answer_error, access.error));
    end else if (!access.error && !access.write && answer_rdata !== expected && answer_rdata !== other) begin
      if (expected == other)
        fail($sformatf("%s: read %08h, expected %08h", access.what, answer_rdata, expected));
      else
        fail($sformatf("%s: read %08h, expected %08h or %08h", access.what, answer_rdata, expected, other));
    end
  endfunction

  // every output of the current cycle, sampled once the cycle's inputs have settled
  function automatic void monitor();
    bit store_answer = store_busy && !store_waiting && cycle == ack_cycle;

    if (!checking || cycle < release_cycle + SETTLE) return;

    // unknown values after reset
    checks++;
    if ($isunknown({answer, cfg_enable, cfg_track_en, cfg_train_en, cfg_kp, cfg_ki, cfg_sticky_clear, mem_req,
                    fsp, read_latency, init_complete}))
      fail("an output is unknown after reset");

    // answers
    if (answer_due) begin
      check_answer(due, due.rdata, due.rdata_other);
      answer_due = 0;
    end else if (store_answer) begin
      int entry = store_access.address[10:5];
      int word = store_access.address[4:0];
      check_answer(store_access, store_model[entry][word], store_model[entry][word]);
      if (store_access.write) store_model[entry][word] = store_access.data;
      store_busy = 0;
    end else if (answer !== 1'b0) begin
      fail("answer without a request");
    end

    // rank-store requests to the partition
    if (mem_req === 1'b1) begin
      checks++;
      if (!sts_ready) fail("mem_req while sts_ready is low");
      if (!store_waiting) begin
        fail($sformatf("mem_req without a served rank-store request (write %b, address %03h)", mem_write, mem_addr));
      end else begin
        if (mem_write !== store_access.write || mem_addr !== store_access.address[10:0]
            || (store_access.write && mem_wdata !== store_access.data))
          fail($sformatf("%s: mem_req with write %b, address %03h, data %08h", store_access.what, mem_write, mem_addr,
                         mem_wdata));
        store_waiting = 0;
        ack_cycle = cycle + ack_latencies[store_accesses % 4];
        store_accesses++;
      end
    end else if (store_waiting && cycle > store_access.cycle + SETTLE) begin
      fail($sformatf("%s: no mem_req", store_access.what));
      store_waiting = 0;
      store_busy = 0;
    end

    // configuration outputs
    checks++;
    if (!ctrl_outputs_show(ctrl_model, ctrl_before))
      fail($sformatf("configuration outputs enable %b track %b train %b kp %0d ki %0d fsp %0d latency %0d, CTRL %08h",
                     cfg_enable, cfg_track_en, cfg_train_en, cfg_kp, cfg_ki, fsp, read_latency, ctrl_model));
    checks++;
    if (init_complete === 1'b1 && !sts_ready)
      fail("init_complete high while sts_ready is low");
    else if (init_complete !== (sts_ready && ctrl_model[0]) && cycle > ready_cycle + SETTLE
             && cycle > ctrl_changed + SETTLE)
      fail($sformatf("init_complete %b with sts_ready high and CTRL.enable %b", init_complete, ctrl_model[0]));

    // sticky clear pulses, one for each served STATUS write
    if (cfg_sticky_clear === 1'b1) begin
      checks++;
      if (clear_deadlines.size() == 0) begin
        fail("cfg_sticky_clear without a served STATUS write");
      end else begin
        void'(clear_deadlines.pop_front());
        clear_partition = 1;
      end
    end
    if (clear_deadlines.size() > 0 && cycle >= clear_deadlines[0]) begin
      fail("no cfg_sticky_clear for a served STATUS write");
      void'(clear_deadlines.pop_front());
    end
  endfunction

  // partition inputs after each rising edge, checks once the cycle's requests have settled
  always @(posedge clk) begin
    #(period_ns / 8.0);
    cycle++;
    drive_partition();
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    monitor();
  end

  // requests are driven at the falling edge and last one cycle
  task automatic tick();
    @(negedge clk);
    request = 0;
    dropped_read = 0;
    bad_cs = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(longint target);
    if (cycle > target) fail($sformatf("the run is late for cycle %0d", target));
    while (cycle < target) tick();
  endtask

  // reset of the block with the partition's fill behind it
  task automatic dfi_reset();
    if (store_busy) fail("a rank-store access is still outstanding at the reset");
    checking = 0;
    rst_n = 0;
    answer_due = 0;
    store_waiting = 0;
    store_busy = 0;
    clear_deadlines.delete();
    clear_partition = 0;
    sts_retrain = '0;
    sts_preamble_miss = '0;
    sts_queue_overflow = 0;
    sts_ready = 0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    release_cycle = cycle;
    ready_cycle = cycle + FILL_CYCLES;
    checking = 1;
    ctrl_model = CTRL_RESET;
    ctrl_before = CTRL_RESET;
    ctrl_changed = cycle;
    dropped_sticky = 0;
    bad_cs_sticky = 0;
    status_change();
    for (int e = 0; e < ENTRIES; e++) store_model[e] = fill_words;
  endtask

  // one request in the current cycle and its expected outcome
  function automatic void issue(bit is_write, bit [11:0] target, bit [31:0] data, string position);
    access_t access;
    bit store = target[11];

    if (answer_due || store_busy) fail("the run issued a request while another was outstanding");
    request = 1;
    address = target;
    write = is_write;
    wdata = data;
    requests++;

    access.cycle = cycle;
    access.write = is_write;
    access.address = target;
    access.data = data;
    access.error = !sts_ready
                   || (store && target[4:0] >= 5'(ENTRY_WORDS))
                   || (store && is_write && ctrl_model[1])
                   || (target == CTRL && is_write && (data[20:16] < 5'd8 || data[20:16] > 5'd18));
    if (is_write) access.what = $sformatf("write %s %08h", name_of(target), data);
    else access.what = {"read ", name_of(target)};
    if (position != "") access.what = {position, " ", access.what};
    access.near_edge = position != "";
    access.rdata = '0;
    access.rdata_other = '0;
    if (target == CTRL) begin
      access.rdata = ctrl_model;
      access.rdata_other = ctrl_model;
    end
    if (target == STATUS) begin
      access.rdata = status_now();
      access.rdata_other = cycle <= status_changed + SETTLE ? status_before : access.rdata;
    end
    if (position != "") note($sformatf("%s, sts_ready %b, expected %s", access.what, sts_ready,
                                      outcome[access.error]));

    if (access.error) begin
      refused++;
      answer_due = 1;
      due = access;
      return;
    end

    if (store) begin
      store_waiting = 1;
      store_busy = 1;
      store_access = access;
      return;
    end

    answer_due = 1;
    due = access;
    if (target == CTRL && is_write) begin
      ctrl_before = ctrl_model;
      ctrl_model = data & CTRL_BITS;
      ctrl_changed = cycle;
    end
    if (target == STATUS && is_write) begin
      status_change();
      dropped_sticky = 0;
      bad_cs_sticky = 0;
      clear_deadlines.push_back(cycle + SETTLE + 1);
    end
  endfunction

  // a request in the current cycle, and its end
  task automatic access_at(bit is_write, bit [11:0] target, bit [31:0] data = '0, string position = "");
    issue(is_write, target, data, position);
    tick();
    while (store_busy) tick();
  endtask

  // a request that ends no later than its own cycle, so the next cycle is free
  task automatic access_now(bit is_write, bit [11:0] target, bit [31:0] data = '0, string position = "");
    issue(is_write, target, data, position);
    tick();
  endtask

  task automatic read(bit [11:0] target);
    access_at(0, target);
  endtask

  task automatic pulse_decoder_stickies();
    dropped_read = 1;
    bad_cs = 1;
    status_change();
    dropped_sticky = 1;
    bad_cs_sticky = 1;
  endtask

  task automatic set_partition_stickies(bit [9:0] retrain, bit [9:0] preamble_miss, bit overflow);
    status_change();
    sts_retrain = retrain;
    sts_preamble_miss = preamble_miss;
    sts_queue_overflow = overflow;
  endtask

  // the three cycles around the rise of sts_ready
  task automatic before_ready(bit is_write, bit [11:0] target, bit [31:0] data = '0);
    wait_until(ready_cycle - 1);
    access_now(is_write, target, data, "ready-1");
  endtask

  task automatic first_ready(bit is_write, bit [11:0] target, bit [31:0] data = '0);
    wait_until(ready_cycle);
    access_at(is_write, target, data, "ready+0");
  endtask

  task automatic second_ready(bit is_write, bit [11:0] target, bit [31:0] data = '0);
    wait_until(ready_cycle + 1);
    access_at(is_write, target, data, "ready+1");
  endtask

  // cases
  task automatic case_ctrl_write_refused();
    bit [31:0] served = ctrl_word(1, 0, 0, 2, 3, 3, 12);
    before_ready(1, CTRL, ctrl_word(1, 1, 1, 3, 2, 6, 10));
    first_ready(0, CTRL);
    second_ready(1, CTRL, served);
    wait_cycles(SETTLE + 2);
    read(CTRL);
  endtask

  task automatic case_ctrl_read_refused();
    before_ready(0, CTRL);
    first_ready(1, CTRL, ctrl_word(1, 1, 1, 0, 2, 7, 18));
    second_ready(0, CTRL);

    // tracking refuses rank-store writes and serves reads
    wait_cycles(SETTLE + 2);
    access_at(1, store_word(17, 5), 32'h0BAD_F00D);
    read(store_word(17, 5));
  endtask

  task automatic case_status_write_refused();
    wait_until(ready_cycle - 30);
    pulse_decoder_stickies();
    before_ready(1, STATUS, 32'hFFFF_FFFF);
    first_ready(0, STATUS);
    second_ready(1, STATUS, 32'h0000_0001);
    wait_cycles(SETTLE + 2);
    read(STATUS);

    // partition stickies and their clear
    set_partition_stickies(10'h2A5, 10'h0C3, 1);
    wait_cycles(SETTLE + 2);
    read(STATUS);
    access_at(1, STATUS, '0);
    wait_cycles(SETTLE + 2);
    read(STATUS);
  endtask

  task automatic case_status_read_refused();
    wait_until(ready_cycle - 20);
    pulse_decoder_stickies();
    before_ready(0, STATUS);
    first_ready(1, STATUS, '0);
    second_ready(1, SPARE, 32'hFFFF_FFFF);
    wait_cycles(SETTLE + 2);
    read(STATUS);
    read(SPARE);
    read(CTRL);
  endtask

  task automatic case_store_write_refused();
    before_ready(1, store_word(40, 3), 32'h1357_9BDF);
    first_ready(0, store_word(40, 3));
    wait_cycles(2);
    read(store_word(40, 3));
    read(CTRL);
  endtask

  task automatic case_store_read_refused();
    before_ready(0, store_word(63, 23));
    first_ready(1, store_word(63, 23), 32'hC001_D00D);
    wait_cycles(2);
    read(store_word(63, 23));
    read(store_word(63, 22));
  endtask

  task automatic case_store_write_second();
    before_ready(1, CTRL, ctrl_word(1, 1, 0, 1, 1, 0, 8));
    first_ready(0, CTRL);
    second_ready(1, store_word(5, 0), 32'h2468_ACE0);
    wait_cycles(2);
    read(store_word(5, 0));
    read(CTRL);
  endtask

  task automatic case_store_write_tracking();
    before_ready(1, store_word(8, 12), 32'h0F0F_1234);
    first_ready(1, CTRL, ctrl_word(1, 1, 0, 1, 1, 0, 8));
    second_ready(1, store_word(8, 12), 32'h0F0F_5678);
    wait_cycles(2);
    read(store_word(8, 12));
    access_at(1, CTRL, ctrl_word(1, 0, 0, 1, 1, 0, 8));
    access_at(1, store_word(8, 12), 32'h0F0F_9ABC);
    read(store_word(8, 12));
  endtask

  task automatic case_store_read_second();
    before_ready(0, CTRL);
    first_ready(0, STATUS);
    second_ready(0, store_word(0, 0));
    read(store_word(0, 1));

    // errors once ready
    access_at(1, CTRL, ctrl_word(1, 0, 0, 1, 1, 0, 19));
    access_at(1, CTRL, ctrl_word(1, 0, 0, 1, 1, 0, 7));
    access_at(0, store_word(0, 24));
    access_at(1, store_word(0, 31), 32'h7777_7777);
    read(CTRL);
  endtask

  task automatic finish_run();
    $display("requests %0d (%0d refused), rank-store accesses %0d, checks %0d", requests, refused, store_accesses,
             checks);
    if (requests == 0 || checks == 0) fail("nothing was checked");
    if (failures > 0) begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // watchdog
  initial begin
    #20000;
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin
    @(negedge clk);
    dfi_reset();
    case_ctrl_write_refused();
    dfi_reset();
    case_ctrl_read_refused();
    dfi_reset();
    case_status_write_refused();
    dfi_reset();
    case_status_read_refused();
    dfi_reset();
    case_store_write_refused();
    dfi_reset();
    case_store_read_refused();
    dfi_reset();
    case_store_write_second();
    dfi_reset();
    case_store_write_tracking();
    dfi_reset();
    case_store_read_second();
    wait_cycles(4);
    finish_run();
  end

endmodule

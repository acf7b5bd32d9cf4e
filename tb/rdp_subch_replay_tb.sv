`timescale 1ns/1ps

module rdp_subch_replay_tb;
  logic clk_dfi = 0;
  logic rst_dfi_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [319:0] ana_dq_sample;
  logic [319:0] ana_dqs_sample;
  logic cmd_rank_valid;
  logic [5:0] cmd_rank;
  logic [4:0] cmd_rank_lead;
  logic [3:0] cmd_gate;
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
  logic [7:0] scan_out;
  logic [279:0] ana_dq_trim;
  logic [99:0] ana_dqs_delay;
  logic [79:0] ana_gate_code;
  logic [39:0] ana_gate_en;
  logic [319:0] dfi_rddata;
  logic [3:0] dfi_rddata_valid;
  logic mem_ack;
  logic [31:0] mem_rdata;
  logic sts_ready;
  logic [9:0] sts_retrain;
  logic [9:0] sts_preamble_miss;
  logic sts_queue_overflow;

  rdp_subch dut (.*);

  // one frame of scripts/trace_inputs.py a cycle, the outputs printed before its edge
  initial begin
    string path;
    int file;
    int frame = 0;
    if (!$value$plusargs("frames=%s", path)) path = "frames.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "no frames in %s", path);
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", rst_dfi_n, scan_en, scan_in,
                   ana_dq_sample, ana_dqs_sample, cmd_rank_valid, cmd_rank, cmd_rank_lead, cmd_gate, cfg_enable,
                   cfg_track_en, cfg_train_en, cfg_kp, cfg_ki, cfg_sticky_clear, mem_req, mem_write, mem_addr,
                   mem_wdata) == 19) begin
      #1;
      $display("FRAME %0d %h %h %h %h %h %h %h %b %h %b %h %h %b", frame, scan_out, ana_dq_trim, ana_dqs_delay,
               ana_gate_code, ana_gate_en, dfi_rddata, dfi_rddata_valid, mem_ack, mem_rdata, sts_ready, sts_retrain,
               sts_preamble_miss, sts_queue_overflow);
      #1 clk_dfi = 1;
      #1 clk_dfi = 0;
      frame++;
    end
    $display("REPLAY %0d frames", frame);
    $finish;
  end
endmodule

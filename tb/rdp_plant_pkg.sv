package rdp_plant_pkg;
  import rdp_model_pkg::*;

  class rdp_plant_burst;
    longint gate_cycle;
    int phase;
    bit [5:0] tag;
    longint enable_cycle;
    int latency;
    bit [15:0] beats[LANES];
    int offset[LANES];
    bit disturbed[LANES];
    longint presented[LANES][16];
  endclass

  class rdp_plant;
    int vwords;
    real flight[64][NIBBLES];
    int skew[64][LANES];
    real drift[NIBBLES];
    real drift_rate[NIBBLES];
    int glitch_per_mille;
    int glitches;
    int last_code[64][NIBBLES];
    bit last_code_valid[64][NIBBLES];
    bit last_raw[NIBBLES];
    rdp_plant_burst bursts[$];

    function new(int vwords);
      this.vwords = vwords;
      for (int t = 0; t < 64; t++) begin
        for (int k = 0; k < NIBBLES; k++) begin
          flight[t][k] = 1.25;
          last_code_valid[t][k] = 0;
        end
        for (int i = 0; i < LANES; i++) skew[t][i] = 8 * vwords;
      end
      for (int k = 0; k < NIBBLES; k++) begin
        drift[k] = 0.0;
        drift_rate[k] = 0.0;
        last_raw[k] = 0;
      end
      glitch_per_mille = 0;
    endfunction

    // strobe position in samples after the zero-offset position
    function real strobe_position(bit [5:0] tag, int k, int code);
      return flight[tag][k] + drift[k] + (real'(code) - 384.0) / 64.0;
    endfunction

    // lane offset in UI for a lock at the given code
    function int data_offset(bit [5:0] tag, int i, int code);
      real position = strobe_position(tag, i / 4, code);
      return skew[tag][i] + int'($floor(position / 4.0));
    endfunction

    // delay code that locks the strobe near 1.25 samples into a UI
    function int locked_code(bit [5:0] tag, int k);
      real base = flight[tag][k] + drift[k];
      real target = 1.25 + 4.0 * $floor((base + 2.0 - 1.25) / 4.0 + 1.0);
      int code = int'(384.0 + 64.0 * (target - base));
      while (code >= 512) code -= 256;
      while (code < 256) code += 256;
      return code;
    endfunction

    function void add_burst(longint gate_cycle, int phase, bit [5:0] tag, longint enable_cycle, int latency,
                            bit random_data);
      rdp_plant_burst b = new();
      b.gate_cycle = gate_cycle;
      b.phase = phase;
      b.tag = tag;
      b.enable_cycle = enable_cycle;
      b.latency = latency;
      for (int i = 0; i < LANES; i++) begin
        b.beats[i] = random_data ? 16'($urandom()) : 16'hA5C3 ^ 16'(i * 16'h1111);
        b.offset[i] = -1000;
        b.disturbed[i] = 0;
        for (int j = 0; j < 16; j++) b.presented[i][j] = -1;
      end
      bursts.push_back(b);
    endfunction

    function void retire(longint cycle);
      while (bursts.size() > 0 && bursts[0].gate_cycle + 16 < cycle) void'(bursts.pop_front());
    endfunction

    // samples of one cycle; codes are the pins of this cycle
    function void samples(longint cycle, bit [99:0] pin_delay, bit [5:0] active_tag[NIBBLES],
                          output bit [319:0] dq, output bit [319:0] dqs);
      longint first_sample = 32 * cycle;
      longint first_position = 8 * cycle;
      for (int k = 0; k < NIBBLES; k++) begin
        int code_now = int'(pin_delay[10*k +: 10]);
        bit [31:0] raw = '0;
        bit [31:0] covered = '0;
        last_code[active_tag[k]][k] = code_now;
        last_code_valid[active_tag[k]][k] = 1;

        // strobe, burst toggles first, then preambles where no burst toggles
        for (int pass = 0; pass < 2; pass++) begin
          foreach (bursts[index]) begin
            rdp_plant_burst b = bursts[index];
            real start = real'(32 * (b.gate_cycle + 3) + 8 * b.phase) + strobe_position(b.tag, k, code_now);
            if (start - 16.0 > real'(first_sample + 32) || start + 64.0 < real'(first_sample)) continue;
            for (int j = 0; j < 32; j++) begin
              real x = real'(first_sample + j) - start;
              int ui = int'($floor(x / 4.0));
              if (pass == 0 && x >= 0.0 && x < 64.0) begin
                raw[j] = (ui % 2) == 0;
                covered[j] = 1;
              end else if (pass == 1 && !covered[j] && x >= -16.0 && x < 0.0 && ui == -2) begin
                raw[j] = 1;
              end
            end
          end
        end
        dqs[32*k +: 32] = raw;
        if (glitch_per_mille > 0) begin
          for (int j = 1; j < 31; j++) begin
            if (raw[j-1] == raw[j] && raw[j+1] == raw[j] && ($urandom() % 1000) < glitch_per_mille) begin
              dqs[32*k + j] = !raw[j];
              glitches++;
              j += 2;
            end
          end
        end

        // data lanes of this nibble
        for (int lane = 4 * k; lane < 4 * k + 4; lane++) begin
          bit [7:0] value = 8'($urandom());
          bit [7:0] taken = '0;
          foreach (bursts[index]) begin
            rdp_plant_burst b = bursts[index];
            int code = code_now;
            int offset;
            longint first_beat;
            if (active_tag[k] != b.tag && last_code_valid[b.tag][k]) code = last_code[b.tag][k];
            offset = data_offset(b.tag, lane, code);
            first_beat = first_position - (8 * (b.gate_cycle + 3) + 2 * b.phase) - offset;
            if (first_beat > 15 || first_beat + 7 < 0) continue;
            for (int j = 0; j < 8; j++) begin
              longint beat = first_beat + j;
              if (beat < 0 || beat > 15 || taken[j]) continue;
              taken[j] = 1;
              value[j] = b.beats[lane][beat];
              if (b.offset[lane] == -1000) b.offset[lane] = offset;
              if (b.offset[lane] != offset || b.presented[lane][beat] >= 0 || code < 256 || code > 511)
                b.disturbed[lane] = 1;
              b.presented[lane][beat] = cycle;
            end
          end
          dq[8*lane +: 8] = value;
        end
      end
      for (int k = 0; k < NIBBLES; k++) drift[k] += drift_rate[k];
    endfunction
  endclass

endpackage

package rdp_plant_pkg;
  import rdp_model_pkg::*;

  // random stream of the bench
  // Draws come from this generator (splitmix64), not from $urandom, so that every simulator draws the
  // same values from one seed. Each process that draws owns its stream, and each statement draws once,
  // so that the order of the draws is fixed by the code alone.
  class rdp_random;
    bit [63:0] state;
    bit [63:0] digest;
    longint draws;

    function new(int seed, int stream);
      state = {32'(seed), 32'(stream)} ^ 64'h6A09_E667_F3BC_C909;
      digest = 64'hCBF2_9CE4_8422_2325;
      draws = 0;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state += 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      digest = (digest ^ z) * 64'h0000_0100_0000_01B3;
      draws++;
      return z;
    endfunction

    // 0 to count-1
    function int below(int count);
      bit [63:0] value = next();
      return int'(value % 64'(count));
    endfunction

    // low to high, both included
    function int range(int low, int high);
      int value = below(high - low + 1);
      return low + value;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction
  endclass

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
    bit [NIBBLES-1:0] no_preamble;
    bit [NIBBLES-1:0] long_postamble;
    int strobe_shift;
  endclass

  class rdp_plant;
    int vwords;
    real flight[64][NIBBLES];
    int skew[64][LANES];
    real drift[NIBBLES];
    real drift_rate[NIBBLES];
    int preamble_ui[64][NIBBLES];
    int glitch_per_mille;
    int glitch_wait[NIBBLES];
    // nibbles whose strobe leaves out the preamble, one entry for each of the next bursts in order
    bit [NIBBLES-1:0] preamble_drop[$];
    // nibbles whose strobe ends each of the next bursts with a 1.5 tCK postamble, high for the UI
    // after the last beat
    bit [NIBBLES-1:0] postamble_add[$];
    // samples by which the strobe of each of the next bursts comes later than its rank's, data left in place
    int strobe_late[$];
    int glitches;
    int burst_glitches;
    rdp_plant_burst bursts[$];
    rdp_random generator;

    function new(int vwords, int seed, int index);
      this.vwords = vwords;
      generator = new(seed, 16 + index);
      for (int t = 0; t < 64; t++) begin
        for (int k = 0; k < NIBBLES; k++) flight[t][k] = 1.25;
        for (int k = 0; k < NIBBLES; k++) preamble_ui[t][k] = -2;
        for (int i = 0; i < LANES; i++) skew[t][i] = 8 * vwords;
      end
      for (int k = 0; k < NIBBLES; k++) begin
        drift[k] = 0.0;
        drift_rate[k] = 0.0;
        glitch_wait[k] = -1;
      end
      glitch_per_mille = 0;
      glitches = 0;
      burst_glitches = 0;
    endfunction

    // strobe position in samples after the zero-offset position
    function real strobe_position(bit [5:0] tag, int k, int code);
      return flight[tag][k] + drift[k] + (real'(code) - 384.0) / 64.0;
    endfunction

    // unit interval of a strobe position
    // the loop holds the strobe edge about one sample into the UI, so the lanes step by a UI where the
    // strobe passes three samples, half a UI away from the lock on either side.
    function int unit_of(real position);
      return int'($floor((position + 1.0) / 4.0));
    endfunction

    // lane offset in UI at the given code
    function int data_offset(bit [5:0] tag, int i, int code);
      return skew[tag][i] + unit_of(strobe_position(tag, i / 4, code));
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

    // gate code that opens the analog gate on the strobe's first edge
    function int gate_for(bit [5:0] tag, int k, int code);
      return saturate(int'($floor(8.0 * strobe_position(tag, k, code))), 0, 255);
    endfunction

    // phases of nibble k's strobe in cycle c, the coarse position taken from the strobe itself
    function bit [3:0] strobe_phases(int k, longint c, int code);
      bit [3:0] phases = '0;
      foreach (bursts[index]) begin
        rdp_plant_burst b = bursts[index];
        longint first = 4 * (b.gate_cycle + 3) + b.phase + (gate_for(b.tag, k, code) >> 6);
        for (int p = 0; p < 4; p++) if (4 * c + p >= first && 4 * c + p < first + 8) phases[p] = 1;
      end
      return phases;
    endfunction

    // tag of the burst whose strobe covers phase 4c+p of nibble k, or -1
    function int strobe_tag(int k, longint c, int p, int code);
      foreach (bursts[index]) begin
        rdp_plant_burst b = bursts[index];
        longint first = 4 * (b.gate_cycle + 3) + b.phase + (gate_for(b.tag, k, code) >> 6);
        if (4 * c + p >= first && 4 * c + p < first + 8) return int'(b.tag);
      end
      return -1;
    endfunction

    // window phases of nibble k in cycle c at a given coarse gate position
    function bit [3:0] window_phases(int k, longint c, int coarse);
      bit [3:0] phases = '0;
      foreach (bursts[index]) begin
        longint first = 4 * (bursts[index].gate_cycle + 3) + bursts[index].phase + coarse;
        for (int p = 0; p < 4; p++) if (4 * c + p >= first && 4 * c + p < first + 8) phases[p] = 1;
      end
      return phases;
    endfunction

    // strobe distance from the loop's lock point, one sample into a UI, in delay codes
    function real lock_error(bit [5:0] tag, int k, int code);
      real x = strobe_position(tag, k, code) - 1.0;
      x = x - 4.0 * $floor((x + 2.0) / 4.0);
      return 64.0 * x;
    endfunction

    function void add_burst(longint gate_cycle, int phase, bit [5:0] tag, longint enable_cycle, int latency,
                            bit random_data);
      rdp_plant_burst b = new();
      b.gate_cycle = gate_cycle;
      b.phase = phase;
      b.tag = tag;
      b.enable_cycle = enable_cycle;
      b.latency = latency;
      b.no_preamble = (preamble_drop.size() > 0) ? preamble_drop.pop_front() : '0;
      b.long_postamble = (postamble_add.size() > 0) ? postamble_add.pop_front() : '0;
      b.strobe_shift = (strobe_late.size() > 0) ? strobe_late.pop_front() : 0;
      for (int i = 0; i < LANES; i++) begin
        if (random_data) begin
          bit [31:0] value = generator.word();
          b.beats[i] = value[15:0];
        end else begin
          b.beats[i] = 16'hA5C3 ^ 16'(i * 16'h1111);
        end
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
    function void samples(longint cycle, bit [99:0] pin_delay, output bit [319:0] dq, output bit [319:0] dqs);
      longint first_sample = 32 * cycle;
      longint first_position = 8 * cycle;
      int code_now[NIBBLES];
      bit [31:0] toggles[NIBBLES];
      bit [31:0] covered[NIBBLES];
      bit [31:0] preamble[NIBBLES];
      bit [31:0] postamble[NIBBLES];
      bit [7:0] taken[LANES];

      for (int k = 0; k < NIBBLES; k++) begin
        code_now[k] = int'(pin_delay[10*k +: 10]);
        toggles[k] = '0;
        covered[k] = '0;
        preamble[k] = '0;
        postamble[k] = '0;
      end
      for (int lane = 0; lane < LANES; lane += 8) begin
        bit [63:0] value = generator.next();
        dq[8*lane +: 64] = value;
      end
      for (int lane = 0; lane < LANES; lane++) taken[lane] = '0;

      // every burst in flight, in order, so that an earlier burst keeps its beats
      // a lane whose offset moves within a burst, or whose beats meet another burst's, is marked
      foreach (bursts[index]) begin
        rdp_plant_burst b = bursts[index];
        longint burst_sample = 32 * (b.gate_cycle + 3) + 8 * b.phase;
        longint burst_position = 8 * (b.gate_cycle + 3) + 2 * b.phase;
        for (int k = 0; k < NIBBLES; k++) begin
          real start = real'(burst_sample) + strobe_position(b.tag, k, code_now[k]) + real'(b.strobe_shift);
          real tail = b.long_postamble[k] ? 68.0 : 64.0;

          // strobe toggles, and the preamble and postamble pulses where no burst toggles
          if (start - 16.0 <= real'(first_sample + 32) && start + tail >= real'(first_sample)) begin
            for (int j = 0; j < 32; j++) begin
              real x = real'(first_sample + j) - start;
              int ui = int'($floor(x / 4.0));
              if (x >= 0.0 && x < 64.0) begin
                toggles[k][j] = (ui % 2) == 0;
                covered[k][j] = 1;
              end else if (x >= -16.0 && x < 0.0 && ui == preamble_ui[b.tag][k] && !b.no_preamble[k]) begin
                preamble[k][j] = 1;
              end else if (x >= 64.0 && x < tail) begin
                postamble[k][j] = 1;
              end
            end
          end

          // data lanes
          for (int lane = 4 * k; lane < 4 * k + 4; lane++) begin
            int offset = data_offset(b.tag, lane, code_now[k]);
            longint first_beat = first_position - burst_position - offset;
            if (first_beat > 15 || first_beat + 7 < 0) continue;
            if (b.offset[lane] == -1000) b.offset[lane] = offset;
            else if (b.offset[lane] != offset) b.disturbed[lane] = 1;
            for (int j = 0; j < 8; j++) begin
              longint beat = first_beat + j;
              if (beat < 0 || beat > 15) continue;
              if (taken[lane][j] || b.presented[lane][beat] >= 0) begin
                b.disturbed[lane] = 1;
                continue;
              end
              taken[lane][j] = 1;
              dq[8*lane + j] = b.beats[lane][beat];
              b.presented[lane][beat] = cycle;
            end
          end
        end
      end

      // strobe samples with single-sample glitches
      // the gap to the next glitch, in samples whose neighbours are equal, is drawn once per glitch
      // and is uniform up to twice its mean, which keeps the draws few in long runs
      for (int k = 0; k < NIBBLES; k++) begin
        bit [31:0] raw = (toggles[k] & covered[k]) | ((preamble[k] | postamble[k]) & ~covered[k]);
        dqs[32*k +: 32] = raw;
        if (glitch_per_mille > 0) begin
          for (int j = 1; j < 31; j++) begin
            if (raw[j-1] != raw[j] || raw[j+1] != raw[j]) continue;
            if (glitch_wait[k] < 0) glitch_wait[k] = generator.below(2000 / glitch_per_mille);
            if (glitch_wait[k] > 0) begin
              glitch_wait[k]--;
              continue;
            end
            dqs[32*k + j] = !raw[j];
            glitch_wait[k] = -1;
            glitches++;
            if (covered[k][j]) burst_glitches++;
            j += 2;
          end
        end
      end
      for (int k = 0; k < NIBBLES; k++) drift[k] += drift_rate[k];
    endfunction
  endclass

endpackage

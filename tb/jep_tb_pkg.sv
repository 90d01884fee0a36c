// Testbench reference model

package jep_tb_pkg;

  localparam int LANES = 11;
  localparam int ORBIT = 3564;
  localparam int PHASES = 7128;
  localparam int GAP_FIRST = 3444;
  localparam int GATE_FIRST = 6900;
  localparam logic [31:0] ID_VALUE = 32'h4A455031;
  localparam logic [7:0] MASK_FIRST = 8'h28;
  localparam logic [7:0] MASK_LAST = 8'h32;

  typedef struct packed {
    logic [11:0] bcn;
    logic [23:0] mult;
    logic [31:0] roi;
    logic [15:0] et;
    logic [15:0] ex;
    logic [15:0] ey;
    logic [3:0]  flags;
  } result_t;

  typedef struct packed {
    logic [5:0]       read_delay;
    logic [10:0]      lane_enable;
    logic [8:0]       accept_latency;
    logic [2:0]       event_crossings;
    logic [7:0]       eta_mask;
    logic [7:0][16:0] threshold;
    logic [7:0][31:0] coeff;
    logic [10:0][7:0] element_mask;
  } config_t;

  typedef logic [10:0][7:0][9:0] element_map_t;
  typedef logic [10:0][7:0] mask_set_t;

  function automatic bit is_mask_address(logic [7:0] addr);
    return addr >= MASK_FIRST && addr <= MASK_LAST;
  endfunction

  function automatic config_t config_reset();
    config_t cfg;
    cfg.read_delay = 6'd16;
    cfg.lane_enable = 11'h7FF;
    cfg.accept_latency = 9'd100;
    cfg.event_crossings = 3'd1;
    cfg.eta_mask = 8'h3C;
    for (int k = 0; k < 8; k++) begin
      cfg.threshold[k] = 17'h03FFF;
      cfg.coeff[k] = '0;
    end
    cfg.element_mask = '0;
    return cfg;
  endfunction

  // register read value
  function automatic logic [31:0] config_read(config_t cfg, logic [7:0] addr, logic [10:0] lane_status);
    if (addr == 8'h00) return {26'd0, cfg.read_delay};
    if (addr == 8'h01) return {21'd0, cfg.lane_enable};
    if (addr == 8'h02) return {23'd0, cfg.accept_latency};
    if (addr == 8'h03) return {29'd0, cfg.event_crossings};
    if (addr == 8'h04) return {24'd0, cfg.eta_mask};
    if (addr >= 8'h08 && addr <= 8'h0F) return {15'd0, cfg.threshold[addr - 8'h08]};
    if (addr >= 8'h10 && addr <= 8'h17) return {4'd0, cfg.coeff[addr - 8'h10][27:16], 4'd0, cfg.coeff[addr - 8'h10][11:0]};
    if (is_mask_address(addr)) return {24'd0, cfg.element_mask[addr - MASK_FIRST]};
    if (addr == 8'h20) return {21'd0, lane_status};
    if (addr == 8'h21) return ID_VALUE;
    return 32'd0;
  endfunction

  // register write, returns 1 when READ_DELAY was written
  function automatic logic config_write(ref config_t cfg, input logic [7:0] addr, input logic [31:0] data);
    if (addr == 8'h00) begin
      cfg.read_delay = data[5:0];
      return 1'b1;
    end
    if (addr == 8'h01) cfg.lane_enable = data[10:0];
    if (addr == 8'h02 && data >= 32'd4 && data <= 32'd480) cfg.accept_latency = data[8:0];
    if (addr == 8'h03 && data >= 32'd1 && data <= 32'd4) cfg.event_crossings = data[2:0];
    if (addr == 8'h04) cfg.eta_mask = data[7:0];
    if (addr >= 8'h08 && addr <= 8'h0F) cfg.threshold[addr - 8'h08] = {data[16], 2'b00, data[13:0]};
    if (addr >= 8'h10 && addr <= 8'h17) cfg.coeff[addr - 8'h10] = {4'd0, data[27:16], 4'd0, data[11:0]};
    if (is_mask_address(addr)) cfg.element_mask[addr - MASK_FIRST] = data[7:0];
    return 1'b0;
  endfunction

  // lane frame check sequence
  function automatic logic [6:0] crc7(logic [71:0] word_a, logic [71:0] word_b);
    logic [6:0] crc;
    logic fb;
    crc = '0;
    for (int i = 71; i >= 0; i--) begin
      fb = word_a[i] ^ crc[6];
      crc = {crc[5:0], 1'b0} ^ (fb ? 7'h09 : 7'h00);
    end
    fb = word_b[71] ^ crc[6];
    crc = {crc[5:0], 1'b0} ^ (fb ? 7'h09 : 7'h00);
    for (int i = 63; i >= 0; i--) begin
      fb = word_b[i] ^ crc[6];
      crc = {crc[5:0], 1'b0} ^ (fb ? 7'h09 : 7'h00);
    end
    return crc;
  endfunction

  function automatic logic [9:0] element_of(logic [15:0] tower);
    if (tower[7:0] == 8'hFF || tower[15:8] == 8'hFF) return 10'd1023;
    return {2'b00, tower[7:0]} + {2'b00, tower[15:8]};
  endfunction

  // clear the masked elements of a map
  function automatic element_map_t mask_map(element_map_t map, mask_set_t mask);
    for (int p = 0; p < LANES; p++)
      for (int e = 0; e < 8; e++)
        if (mask[p][e]) map[p][e] = '0;
    return map;
  endfunction

  // full result from an element map
  function automatic result_t compute_result(element_map_t map, config_t cfg);
    result_t res;
    int cluster [7][10];
    logic cluster_sat [7][10];
    int sum_sel;
    int window;
    logic window_sat;
    logic is_max;
    logic passes;
    int count [8];
    longint row_sum;
    longint et_sum, ex_sum, ey_sum;
    logic ex_clip, ey_clip;
    logic [9:0] e;

    res = '0;
    for (int k = 0; k < 8; k++) count[k] = 0;

    // clusters
    for (int ce = 1; ce <= 6; ce++)
      for (int cp = 0; cp <= 9; cp++) begin
        cluster[ce][cp] = 0;
        cluster_sat[ce][cp] = 1'b0;
        for (int de = 0; de < 2; de++)
          for (int dp = 0; dp < 2; dp++) begin
            e = map[cp + dp][ce + de];
            cluster[ce][cp] += int'(e);
            if (e == 10'd1023) cluster_sat[ce][cp] = 1'b1;
          end
        if (cluster_sat[ce][cp]) cluster[ce][cp] = 4095;
      end

    // local maxima and thresholds
    for (int p = 1; p <= 8; p++)
      for (int ce = 2; ce <= 5; ce++) begin
        is_max = 1'b1;
        for (int np = p - 1; np <= p + 1; np++)
          for (int ne = ce - 1; ne <= ce + 1; ne++) begin
            if (np == p && ne == ce) continue;
            if (np > p || (np == p && ne > ce)) begin
              if (!(cluster[ce][p] > cluster[ne][np])) is_max = 1'b0;
            end else begin
              if (!(cluster[ce][p] >= cluster[ne][np])) is_max = 1'b0;
            end
          end
        window = cluster[ce-1][p-1] + cluster[ce+1][p-1] + cluster[ce-1][p+1] + cluster[ce+1][p+1];
        window_sat = 1'b0;
        for (int wp = p - 1; wp <= p + 2; wp++)
          for (int we = ce - 1; we <= ce + 2; we++)
            if (map[wp][we] == 10'd1023) window_sat = 1'b1;
        if (window_sat) window = 16383;
        passes = 1'b0;
        for (int k = 0; k < 8; k++) begin
          sum_sel = cfg.threshold[k][16] ? window : cluster[ce][p];
          if (is_max && sum_sel > int'(cfg.threshold[k][13:0])) begin
            count[k]++;
            passes = 1'b1;
          end
        end
        res.roi[(p - 1) * 4 + (ce - 2)] = is_max && passes;
      end
    for (int k = 0; k < 8; k++) res.mult[3*k +: 3] = (count[k] > 7) ? 3'd7 : 3'(count[k]);

    // energy sums
    et_sum = 0;
    ex_sum = 0;
    ey_sum = 0;
    for (int p = 1; p <= 8; p++) begin
      row_sum = 0;
      for (int ce = 0; ce < 8; ce++)
        if (cfg.eta_mask[ce]) row_sum += longint'(map[p][ce]);
      et_sum += row_sum;
      ex_sum += longint'($signed(cfg.coeff[p-1][11:0])) * row_sum;
      ey_sum += longint'($signed(cfg.coeff[p-1][27:16])) * row_sum;
    end
    ex_sum = ex_sum >>> 10;
    ey_sum = ey_sum >>> 10;
    ex_clip = (ex_sum > 32767) || (ex_sum < -32768);
    ey_clip = (ey_sum > 32767) || (ey_sum < -32768);
    if (ex_sum > 32767) ex_sum = 32767;
    if (ex_sum < -32768) ex_sum = -32768;
    if (ey_sum > 32767) ey_sum = 32767;
    if (ey_sum < -32768) ey_sum = -32768;
    res.et = 16'(et_sum);
    res.ex = 16'(ex_sum);
    res.ey = 16'(ey_sum);

    // map flags
    for (int p = 0; p < LANES; p++)
      for (int ce = 0; ce < 8; ce++)
        if (map[p][ce] == 10'd1023) res.flags[2] = 1'b1;
    res.flags[3] = ex_clip || ey_clip;
    return res;
  endfunction

  function automatic logic [127:0] record_of(result_t res);
    return {8'd0, res.flags, res.ey, res.ex, res.et, res.roi, res.mult, res.bcn};
  endfunction

  function automatic string result_text(result_t res);
    return $sformatf("bcn %0d mult %06h roi %08h et %0d ex %0d ey %0d flags %04b",
                     res.bcn, res.mult, res.roi, res.et, $signed(res.ex), $signed(res.ey), res.flags);
  endfunction


  // lane receiver and reader of one lane, one timing variant
  class LaneModel;
    int lane;
    int variant;
    bit active;
    int skip;
    realtime start_after;
    bit locked;
    logic [71:0] window [4];
    int window_count;
    int bad_count;
    bit expect_b;
    logic [71:0] word_a;
    longint write_count;
    realtime write_time [64];
    logic [71:0] slot_word [7][4];
    realtime slot_time [7][4];
    int slot_count [7];
    logic [71:0] pipe [2];
    bit pipe_valid [2];
    bit config_hit;
    logic [127:0] config_payload;
    bit aligned;
    int rptr;
    int fresh [$];
    longint fresh_seen [$];
    bit fresh_still [$];
    longint tracked_edge;
    int stale_rejected;
    realtime found_written;
    int lock_losses;
    int misframed_configs;

    function new(int lane_index, int variant_index);
      lane = lane_index;
      variant = variant_index;
      aligned = 0;
      rptr = 0;
      found_written = -1.0;
      tracked_edge = -1;
      reset_rx();
    endfunction

    function LaneModel copy();
      LaneModel other;
      other = new(lane, variant);
      other.active = active;
      other.start_after = start_after;
      other.locked = locked;
      other.write_count = write_count;
      other.write_time = write_time;
      other.slot_word = slot_word;
      other.slot_time = slot_time;
      other.slot_count = slot_count;
      other.aligned = aligned;
      other.rptr = rptr;
      other.fresh = fresh;
      other.fresh_seen = fresh_seen;
      other.fresh_still = fresh_still;
      other.tracked_edge = tracked_edge;
      return other;
    endfunction

    function void reset_rx();
      active = 0;
      start_after = -1.0;
      skip = 0;
      locked = 0;
      window_count = 0;
      bad_count = 0;
      expect_b = 0;
      write_count = 0;
      for (int s = 0; s < 7; s++) slot_count[s] = 0;
      pipe_valid[0] = 0;
      pipe_valid[1] = 0;
      config_hit = 0;
      fresh.delete();
      fresh_seen.delete();
      fresh_still.delete();
      fresh.push_back(0);
      fresh_seen.push_back(0);
      fresh_still.push_back(1);
    endfunction

    function void release_rx(int delay);
      active = 1;
      skip = delay;
    endfunction

    // start as a receiver whose reset synchronizer input rises at time t
    function void release_after(realtime t);
      start_after = t;
    endfunction

    static function bit good_pair(logic [71:0] p, logic [71:0] q);
      return p[71] && !q[71] && (crc7(p, q) == q[70:64]);
    endfunction

    function void write(logic [71:0] word, realtime now);
      int s;
      s = int'(write_count % 7);
      for (int k = 3; k > 0; k--) begin
        slot_word[s][k] = slot_word[s][k-1];
        slot_time[s][k] = slot_time[s][k-1];
      end
      slot_word[s][0] = word;
      slot_time[s][0] = now;
      if (slot_count[s] < 4) slot_count[s]++;
      write_time[write_count % 64] = now;
      write_count++;
    endfunction

    function void examine(logic [71:0] word, realtime now);
      logic crc_ok, frame_ok;
      if (!locked) begin
        if (window_count == 4) begin
          for (int k = 0; k < 3; k++) window[k] = window[k+1];
          window_count = 3;
        end
        window[window_count] = word;
        window_count++;
        if (window_count == 4 && good_pair(window[0], window[1]) && good_pair(window[2], window[3])) begin
          locked = 1;
          expect_b = 0;
          bad_count = 0;
          window_count = 0;
        end
      end else if (!expect_b) begin
        word_a = word;
        write(word, now);
        expect_b = 1;
      end else begin
        crc_ok = crc7(word_a, word) == word[70:64];
        frame_ok = word_a[71] && !word[71];
        write({word[71], 5'd0, frame_ok, crc_ok, word[63:0]}, now);
        expect_b = 0;
        if (word_a[69] && crc_ok && frame_ok) begin
          config_hit = 1;
          config_payload = {word_a[63:0], word[63:0]};
        end
        if (word_a[69] && crc_ok && !frame_ok) misframed_configs++;
        if (crc_ok && frame_ok) bad_count = 0;
        else begin
          bad_count++;
          if (bad_count == 4) begin
            locked = 0;
            lock_losses++;
            // one variant keeps the last pair as hunt history
            if (variant == 1) begin
              window[0] = word_a;
              window[1] = word;
              window_count = 2;
            end else window_count = 0;
          end
        end
      end
    endfunction

    // one rising rx edge
    function void rise(realtime now, logic [71:0] launched);
      config_hit = 0;
      if (!active && start_after >= 0.0 && now > start_after) begin
        start_after = -1.0;
        release_rx(1);
      end
      if (!active) return;
      if (pipe_valid[1]) examine(pipe[1], now);
      pipe[1] = pipe[0];
      pipe_valid[1] = pipe_valid[0];
      pipe[0] = launched;
      pipe_valid[0] = (skip == 0);
      if (skip > 0) skip--;
    endfunction

    function longint count_by(realtime t);
      longint c;
      c = write_count;
      while (c > 0 && write_count - c < 63 && write_time[(c - 1) % 64] > t) c--;
      return c;
    endfunction

    // slot content at time t
    function void slot_at(int s, realtime t, output logic [71:0] word, output bit valid);
      valid = 0;
      word = '0;
      for (int k = 0; k < slot_count[s]; k++)
        if (!valid && slot_time[s][k] <= t) begin
          word = slot_word[s][k];
          valid = 1;
        end
    endfunction

    static function bit present(longint w, int p);
      int avail;
      avail = int'((w + 14 - longint'(p)) % 14);
      return avail >= 2 && avail <= 5;
    endfunction

    // time at which the word in slot s as of time t was written
    function realtime written_at(int s, realtime t);
      for (int k = 0; k < slot_count[s]; k++)
        if (slot_time[s][k] <= t) return slot_time[s][k];
      return -1.0;
    endfunction

    // frame check at rptr with word A as of t_a and word B as of t_b
    function int check_frame(int n, realtime t_a, realtime t_b, output logic [127:0] towers);
      logic [71:0] a_word, b_word;
      bit a_valid, b_valid;
      towers = '0;
      slot_at(rptr % 7, t_a, a_word, a_valid);
      slot_at((rptr + 1) % 7, t_b, b_word, b_valid);
      if (a_valid && b_valid && a_word[71] && b_word[65] && b_word[64]
          && a_word[68:64] == 5'(n) && a_word[70] == (n == 0)) begin
        if (!a_word[69]) towers = {b_word[63:0], a_word[63:0]};
        return 0;
      end
      return 2;
    endfunction

    // Update the fresh count at one core edge from the pointer sampled there, once for each earlier sampling
    // choice and each of this edge's two samples. A stop is a crossing, two core cycles, in which the sampled
    // pointer does not move. Each state keeps the count, the sample that it was taken from and whether the
    // pointer stood still over the cycle before.
    function void fresh_edge(longint w_early, longint w_late);
      int next_fresh [$];
      longint next_seen [$];
      bit next_still [$];
      longint samples [2];
      longint step;
      int count;
      bit known;
      samples = '{w_early, w_late};
      foreach (fresh[k])
        for (int j = 0; j < 2; j++) begin
          step = samples[j] - fresh_seen[k];
          if (step == 0 && fresh_still[k]) count = 0;
          else if (longint'(fresh[k]) + step >= 5) count = 5;
          else count = fresh[k] + int'(step);
          known = 0;
          foreach (next_fresh[m])
            if (next_fresh[m] == count && next_seen[m] == samples[j] && next_still[m] == (step == 0)) known = 1;
          if (!known) begin
            next_fresh.push_back(count);
            next_seen.push_back(samples[j]);
            next_still.push_back(step == 0);
          end
        end
      fresh = next_fresh;
      fresh_seen = next_seen;
      fresh_still = next_still;
    endfunction

    // Follow the fresh count over every core edge up to the one at s_time, whatever r does. Core edge k rises at
    // (k + 0.5) T, and its first synchronizer stage samples at the edge two before it. After a long gap the
    // count starts at 0 from the samples 40 edges back, which gives the same count by the end of the walk.
    function void track_fresh(realtime s_time, realtime period);
      longint last, k;
      last = longint'($floor(s_time / period));
      if (tracked_edge < 0 || tracked_edge < last - 40) begin
        k = last - 40;
        fresh.delete();
        fresh_seen.delete();
        fresh_still.delete();
        for (int j = 0; j < 2; j++) begin
          fresh.push_back(0);
          fresh_seen.push_back(count_by((real'(k) - 1.5) * period + (j == 0 ? -1.0 : 0.1)));
          fresh_still.push_back(1);
        end
        tracked_edge = k;
      end
      for (k = tracked_edge + 1; k <= last; k++)
        fresh_edge(count_by((real'(k) - 1.5) * period - 1.0), count_by((real'(k) - 1.5) * period + 0.1));
      tracked_edge = last;
    endfunction

    // read of crossing n at edge time s_time; status 0 used, 1 not aligned, 2 failed
    function void read(int n, realtime s_time, realtime period, output int status,
                       output logic [127:0] towers, output bit ambiguous);
      longint w_early, w_late;
      logic [127:0] towers_early, towers_late;
      int status_early, status_late;
      int found, other;
      ambiguous = 0;
      towers = '0;
      // the first synchronizer stage samples at S - 2T, with about 1 ns of setup before it
      w_early = count_by(s_time - 2.0 * period - 1.0);
      w_late = count_by(s_time - 2.0 * period + 0.1);
      track_fresh(s_time, period);
      if (!aligned) status = 1;
      else begin
        if (present(w_early, rptr) != present(w_late, rptr)) ambiguous = 1;
        if (!present(w_early, rptr)) status = 2;
        else begin
          status_early = check_frame(n, s_time - 0.3, s_time + period - 0.3, towers_early);
          status_late = check_frame(n, s_time + 0.3, s_time + period + 0.3, towers_late);
          if (status_early != status_late || towers_early != towers_late) ambiguous = 1;
          status = status_early;
          towers = towers_early;
        end
        if (status == 2) aligned = 0;
        rptr = (rptr + 2) % 14;
      end

      // The search alone decides the alignment from crossing 1 on. Every fresh count and sample that the
      // synchronizer may have given, with the buffer just before and after the edge, must agree.
      if (n == 0) begin
        found = search(fresh_seen[0], s_time - 0.3, period, fresh[0]);
        foreach (fresh[k])
          for (int j = 0; j < 2; j++) begin
            other = search(fresh_seen[k], s_time + (j == 0 ? -0.3 : 0.3), period, fresh[k]);
            if (other != found) ambiguous = 1;
          end
        if (found == -2) ambiguous = 1;
        if (found != search(fresh_seen[0], s_time - 0.3, period, 5)) stale_rejected++;
        aligned = found >= 0;
        found_written = -1.0;
        if (found >= 0) begin
          rptr = (found + 2) % 14;
          found_written = written_at(found % 7, s_time - 0.3);
        end
      end
    endfunction

    // Candidates lie 2 to 5 words behind the synchronized pointer and no further back than its fresh count.
    function int search(longint w, realtime t, realtime period, int fresh_count);
      int q, result, hits;
      logic [71:0] a_word, b_word, b_late;
      bit a_valid, b_valid, bl_valid;
      result = -1;
      hits = 0;
      for (int avail = 2; avail <= 5 && avail <= fresh_count; avail++) begin
        q = int'((w + 14 - longint'(avail)) % 14);
        if (q % 2 != 0) continue;
        slot_at(q % 7, t, a_word, a_valid);
        slot_at((q + 1) % 7, t, b_word, b_valid);
        slot_at((q + 1) % 7, t + period, b_late, bl_valid);
        if (a_valid && b_valid && bl_valid && a_word[71] && a_word[70] && a_word[68:64] == 5'd0
            && b_word[65] && b_word[64] && b_late[65] && b_late[64]) begin
          result = q;
          hits++;
        end
      end
      if (hits > 1) return -2;
      return result;
    endfunction
  endclass

endpackage

// jep_slice testbench

`timescale 1ns / 1ps

module jep_slice_tb;
    import jep_tb_pkg::*;

    // design ports
    logic [10:0] rx_clk;
    logic [10:0] rx_rst_n;
    logic [71:0] rx_word [LANES];
    logic        core_clk;
    logic        rst_n;
    logic        bc0;
    logic        l1a;
    logic        scan_clk;
    logic        scan_en;
    logic        test_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    logic        res_valid;
    logic [11:0] res_bcn;
    logic [23:0] res_mult;
    logic [31:0] res_roi;
    logic [15:0] res_et;
    logic [15:0] res_ex;
    logic [15:0] res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk;
    logic        ro_rst_n;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice dut (
        .rx_clk    (rx_clk),
        .rx_rst_n  (rx_rst_n),
        .rx_data_00(rx_word[0]),
        .rx_data_01(rx_word[1]),
        .rx_data_02(rx_word[2]),
        .rx_data_03(rx_word[3]),
        .rx_data_04(rx_word[4]),
        .rx_data_05(rx_word[5]),
        .rx_data_06(rx_word[6]),
        .rx_data_07(rx_word[7]),
        .rx_data_08(rx_word[8]),
        .rx_data_09(rx_word[9]),
        .rx_data_10(rx_word[10]),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .bc0       (bc0),
        .l1a       (l1a),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .res_valid (res_valid),
        .res_bcn   (res_bcn),
        .res_mult  (res_mult),
        .res_roi   (res_roi),
        .res_et    (res_et),
        .res_ex    (res_ex),
        .res_ey    (res_ey),
        .res_flags (res_flags),
        .ro_clk    (ro_clk),
        .ro_rst_n  (ro_rst_n),
        .ro_data   (ro_data),
        .ro_frame  (ro_frame)
    );

    // run settings
    real    period = 12.475;
    real    ro_period = 25.0;
    string  test_name;
    int     seed;
    bit     started = 0;
    int     errors;
    int     ambiguities;
    longint checked_results;

    // timeline
    longint  cycle;
    realtime edge_time [1024];
    int      timeline;
    int      rebase_value;
    bit      bc0_enable;
    bit      bc0_force;
    bit      bc0_sampled;
    bit      synced;
    longint  strict_from;
    longint  loose_until;
    longint  read_start_edge [ORBIT];
    bit      bc0_early;
    bit      bc0_jump;
    longint  reset_release_cycle;
    bit      core_in_reset;

    // lane stimulus
    int      rd_plan;
    real     lane_offset [LANES];
    real     lane_jitter [LANES];
    real     lane_target [LANES];
    real     lane_drift [LANES];
    bit      lane_hot [LANES];
    bit      lane_zero [LANES];
    int      lane_slip [LANES];
    int      lane_label_offset [LANES];
    realtime sparse_from [LANES];
    int      sparse_first [LANES];
    bit      rx_stop [LANES];
    int      stop_index [LANES];
    int      launched [LANES][2];
    int      slip_index [LANES];
    logic [143:0] planned_frame [int];
    bit      ro_stop;
    int      energy_mode;
    bit      gap_energy;
    logic [71:0]  frame_a [LANES][16];
    logic [71:0]  frame_b [LANES][16];
    int           frame_tag [LANES][16];
    int      fault_lane [$];
    int      fault_kind [$];
    int      fault_from [$];
    int      fault_to [$];
    logic [127:0] config_out [$];
    int      config_lane;

    // late core release of one lane, driven by jep_late_release_tb
    localparam int COMPARED_CYCLES = 700;
    int      late_lane;
    int      release_edges [LANES];
    bit      capture;
    logic [127:0] round_results [$];
    logic [63:0]  round_link [$];

    // vectors
    localparam int VECTOR_WORDS = 29 + 24 * 64;
    logic [63:0] vectors [0:VECTOR_WORDS-1];
    int      vector_base;
    int      vector_checked;

    // lane models, two timing variants each
    // The receiver start after a reset and its hunt history after a loss of lock are left open, so two
    // variants run side by side and every crossing must come out the same in both.
    LaneModel lane_model [LANES][2];
    LaneModel lane_snapshot [LANES];
    realtime  snapshot_until [LANES];
    realtime  lane_reset_start [LANES];
    realtime  lane_reset_end [LANES];

    // configuration model
    config_t cfg;
    bit      payload_pending;
    logic [127:0] payload;
    realtime payload_arrival;
    bit      payload_applied;
    realtime payload_apply_time;
    bit      payload_optional;
    bit      config_ambiguity_ok;
    int      payload_serial;

    // element mask schedule
    // The bench knows the cycle in which the core applies a payload only to within a few cycles, so each payload keeps
    // a set of choices for the cycle of its command A: r = 6900 or 6901 for a payload that waited for the gate, and
    // eight cycles from the bench's own estimate otherwise. Every result must fit one choice, the same one for every
    // crossing and for both commands.
    localparam int MASK_CHOICES = 8;
    typedef logic [MASK_CHOICES-1:0] choice_set_t;
    mask_set_t   mask_settled;
    mask_set_t   mask_plan;
    int          mask_generation;
    choice_set_t mask_live [4];
    longint      mask_cycle;
    int          mask_r;
    bit          mask_waited;
    int          mask_writes;
    int          mask_write_lane [2];
    logic [7:0]  mask_write_value [2];
    int          mask_write_slot [2];
    mask_set_t   state_mask [MASK_CHOICES];
    choice_set_t state_fits [MASK_CHOICES];
    int          state_count;
    int          mask_effect [7];
    bit          threshold_probe;
    int          threshold_decided [8];
    int          threshold_passed [8];
    int          mask_decided;
    int          mask_first_crossing [2];
    bit          mask_capture;
    result_t     mask_round [int];

    // read schedule and expected results
    int      read_crossing [$];
    longint  read_edge [$];

    class Expect;
        int      crossing;
        longint  s_edge;
        int      generation;
        result_t candidates [$];
        choice_set_t fits [$];
    endclass

    Expect   expect_at [longint];
    logic [127:0] record_history [$];
    result_t last_result;
    bit      last_valid;
    bit      last_strict;

    // reset window, from the release of rst_n to the result of the first crossing-0 read
    bit      window_open;
    int      window_count [1024];
    result_t window_held;
    int      window_results;
    longint  window_first_cycle;
    int      read_delay_before;
    bit      read_delay_moved;
    bit      enable_before;
    realtime reset_assert_time;
    realtime ro_reset_time;
    longint  latency_min, latency_max;
    longint  first_valid_edge, last_valid_edge, strict_valid_count;

    // readout model
    class Accept;
        int      epoch;
        int      ro_epoch;
        int      index;
        longint  at_edge;
        realtime time_at;
        int      crossings;
        logic [63:0] words [$];
        bit      delivered;
        bit      cut;
        bit      reset_ok;
        bit      must_drop;
        int      reported_drops;
        realtime header_time;
    endclass

    class Readback;
        logic [63:0] word;
        realtime early;
        realtime late;
        bit      optional;
        bit      matched;
        int      ro_epoch;
    endclass

    Accept   accepts [$];
    Readback readbacks [$];
    int      epoch;
    int      ro_epoch;
    int      accept_total;
    int      readback_next;
    realtime last_readback_early;
    bit      rule_two;
    int      order_after_event;
    bit      readback_hold;
    int      readback_waiting;
    int      order_before_event;
    realtime ro_release_time;
    realtime link_word_time [$];
    int      link_word_epoch [$];

    // link receiver
    int          link_count;
    logic [63:0] link_word;
    int          event_left;
    Accept       event_accept;
    int          event_position;

    // messages
    function automatic void fail(string text);
        errors++;
        if (errors <= 30) $display("CHECK FAIL @%0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function automatic void ambiguous(string text);
        ambiguities++;
        errors++;
        if (ambiguities <= 10) $display("CHECK FAIL @%0t bench timing ambiguous: %s", $realtime, text);
    endfunction

    function automatic void note(string text);
        $display("[%0d ns] %s: %s", longint'($realtime), test_name, text);
    endfunction

    // clocks
    // edges at absolute times, so the core and lane clocks keep one period
    initial begin
        longint k;
        core_clk = 0;
        wait (started);
        k = 0;
        forever begin
            #(period * (real'(k) + 0.5) - $realtime) core_clk = 1;
            #(period * (real'(k) + 1.0) - $realtime) core_clk = 0;
            k++;
        end
    end

    initial begin
        ro_clk = 0;
        wait (started);
        forever begin
            #(ro_period / 2.0);
            if (!ro_stop) ro_clk = 1;
            #(ro_period / 2.0);
            ro_clk = 0;
        end
    end

    // lane clock edges sit at S - lane_offset
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
        initial begin
            real phase, target, jitter;
            longint m;
            rx_clk[lane] = 0;
            wait (started);
            forever begin
                // move the lane phase toward its target by a bounded step per cycle
                if (lane_drift[lane] > 0.0) begin
                    real step;
                    step = lane_target[lane] - lane_offset[lane];
                    if (step > lane_drift[lane]) step = lane_drift[lane];
                    if (step < -lane_drift[lane]) step = -lane_drift[lane];
                    lane_offset[lane] += step;
                end
                phase = period / 2.0 - lane_offset[lane];
                m = longint'($ceil(($realtime - phase) / period + 0.25));
                jitter = lane_jitter[lane] * ((real'($urandom_range(2000)) - 1000.0) / 1000.0);
                target = phase + real'(m) * period + jitter;
                if (target > $realtime) #(target - $realtime);
                if (!rx_stop[lane]) begin
                    logic [71:0] word;
                    real delay;
                    rx_clk[lane] = 1;
                    lane_rise(lane, word);
                    delay = 0.6 + real'($urandom_range(4400)) / 1000.0;
                    #(delay) rx_word[lane] = word;
                    #(target + period / 2.0 - $realtime);
                end else #(period / 2.0);
                rx_clk[lane] = 0;
            end
        end
    end

    // frame contents
    function automatic logic [15:0] random_tower();
        int pick;
        logic [7:0] em, had;
        pick = $urandom_range(999);
        if (pick < 600) begin
            em = 8'($urandom_range(3));
            had = 8'($urandom_range(3));
        end else if (pick < 930) begin
            em = 8'($urandom_range(60));
            had = 8'($urandom_range(40));
        end else if (pick < 996) begin
            em = 8'($urandom_range(254));
            had = 8'($urandom_range(254));
        end else begin
            em = ($urandom_range(1)) ? 8'hFF : 8'($urandom_range(254));
            had = 8'hFF;
        end
        return {had, em};
    endfunction

    // tower from a hash of lane, crossing and eta, so that repeated rounds carry the same frames
    function automatic logic [15:0] hashed_tower(int lane, int n, int k);
        logic [31:0] h;
        h = 32'(lane * 8 + k + 1) * 32'h9E3779B1 ^ 32'(n + 1) * 32'h85EBCA77;
        h = h ^ (h >> 15);
        h = h * 32'hC2B2AE3D;
        h = h ^ (h >> 13);
        if (h[9:0] < 10'd600) return {6'd0, h[11:10], 6'd0, h[13:12]};
        if (h[9:0] < 10'd990) return {2'd0, h[21:16], 2'd0, h[27:22]};
        return {8'(h[23:16] % 8'd200), 8'(h[31:24] % 8'd200)};
    endfunction

    // Towers around the planned element masks, by crossing: noise on every element, a peak on each planned core
    // element beside a smaller one, saturation on the planned elements alone, saturation on both sides, dense towers,
    // and towers on the planned elements alone. The gap alternates noise and dense towers, so that every mask write
    // there shows in the first crossing it reaches.
    function automatic logic [15:0] mask_tower(int lane, int n, int k);
        logic [31:0] h;
        bit planned, beside, core;
        int pattern;
        h = 32'(lane * 8 + k + 1) * 32'h9E3779B1 ^ 32'(n + 1) * 32'h85EBCA77;
        h = h ^ (h >> 15);
        h = h * 32'hC2B2AE3D;
        h = h ^ (h >> 13);
        planned = mask_plan[lane][k];
        core = lane >= 1 && lane <= 8 && k >= 2 && k <= 5;
        beside = lane >= 1 && lane <= 8 && ((k >= 3 && k <= 5 && mask_plan[lane][k - 1]) || (k == 4 && mask_plan[lane][5]));
        pattern = (n >= GAP_FIRST) ? 4 * (n % 2) : n % 6;
        case (pattern)
            0: return {4'd0, h[3:0], 4'd0, h[7:4] | 4'd1};
            1: begin
                if (planned && core) return {8'd100, 8'd100};
                if (beside) return {8'd60, 8'd60};
                return {6'd0, h[1:0], 6'd0, h[3:2]};
            end
            2: return planned ? 16'h00FF : {4'd0, h[3:0], 4'd0, h[7:4]};
            3: begin
                if (planned || lane * 8 + k == (n / 6) % 88) return {8'hFF, 8'(h[7:0])};
                return {4'd0, h[3:0], 4'd0, h[7:4]};
            end
            4: return {8'(h[23:16] % 8'd200), 8'(h[31:24] % 8'd200) | 8'd1};
            default: return planned ? {8'd200, 8'd50} : 16'd0;
        endcase
    endfunction

    function automatic logic [127:0] make_towers(int lane, int n);
        logic [127:0] t;
        int c;
        t = '0;
        if (n >= GAP_FIRST && !gap_energy && energy_mode != 6) return t;

        // place eight isolated maxima, falling in scan order, so a multiplicity saturates
        if ((energy_mode == 1 || energy_mode == 4) && n % 97 == 13) begin
            if (lane % 2 == 1 && lane <= 7)
                for (int k = 2; k <= 4; k += 2) t[16*k +: 16] = {8'd0, 8'(250 - 12 * lane - 3 * k)};
            return t;
        end

        case (energy_mode)
            1: for (int k = 0; k < 8; k++) t[16*k +: 16] = random_tower();
            2: begin
                c = n - vector_base;
                if (c >= 0 && c < 64)
                    for (int k = 0; k < 8; k++)
                        t[16*k +: 16] = vectors[29 + 24*c + (lane*8 + k) / 4][16*((lane*8 + k) % 4) +: 16];
            end
            3: if (lane <= 2)
                for (int k = 0; k < 8; k++) t[16*k +: 16] = {8'($urandom_range(120)), 8'($urandom_range(200))};
            4: if ($urandom_range(9) == 0)
                for (int k = 0; k < 8; k++) t[16*k +: 16] = random_tower();
            7: for (int k = 0; k < 8; k++) t[16*k +: 16] = hashed_tower(lane, n, k);
            8: for (int k = 0; k < 8; k++) t[16*k +: 16] = mask_tower(lane, n, k);
            // marked lanes saturate every tower, the others stay below 255
            6: for (int k = 0; k < 8; k++)
                t[16*k +: 16] = lane_hot[lane] ? 16'h00FF
                                               : {8'($urandom_range(90)), 8'($urandom_range(120))};
            default: t = '0;
        endcase
        return t;
    endfunction

    function automatic int fault_of(int lane, int n);
        for (int k = 0; k < fault_lane.size(); k++)
            if (fault_lane[k] == lane && n >= fault_from[k] && n <= fault_to[k]) return fault_kind[k];
        return 0;
    endfunction

    function automatic void make_frame(int lane, int n);
        int label, slot, kind;
        logic [127:0] t;
        logic cfg_flag;
        logic [71:0] a, b;
        label = (n + lane_label_offset[lane]) % ORBIT;
        slot = n % 16;
        cfg_flag = 0;
        if (planned_frame.exists(lane * ORBIT + n)) begin
            {frame_a[lane][slot], frame_b[lane][slot]} = planned_frame[lane * ORBIT + n];
            frame_tag[lane][slot] = n;
            planned_frame.delete(lane * ORBIT + n);
            return;
        end
        if (lane == config_lane && config_out.size() > 0) begin
            t = config_out.pop_front();
            t = {t[63:0], t[127:64]};
            cfg_flag = 1;
        end else t = make_towers(lane, n);
        a = {1'b1, label == 0, cfg_flag, 5'(label), t[63:0]};
        b = {1'b0, 7'd0, t[127:64]};
        kind = fault_of(lane, n);

        // Frames made after sparse_from are bad up to crossing 0, all but every fourth. That keeps a locked
        // receiver locked and never locks a hunting one.
        if (sparse_from[lane] > 0.0 && $realtime > sparse_from[lane]) begin
            if (sparse_first[lane] < 0) sparse_first[lane] = n;
            if (n >= sparse_first[lane] && (n - sparse_first[lane]) % 4 != 3) kind = 1;
        end
        if (lane_zero[lane]) kind = 2;
        if (kind == 3) a[70] = 1'b0;
        if (kind == 4) a[64] = ~a[64];
        b[70:64] = crc7(a, b);
        if (kind == 1) b[64] = ~b[64];
        if (kind == 2) begin
            a = '0;
            b = '0;
        end
        frame_a[lane][slot] = a;
        frame_b[lane][slot] = b;
        frame_tag[lane][slot] = n;
    endfunction

    function automatic logic [71:0] lane_word(int lane, realtime now, output int index);
        real value;
        longint word;
        int n, slot;
        value = real'(timeline) + (now - edge_time[cycle % 1024]) / period + lane_offset[lane] / period
                - real'(rd_plan + 1) + real'(lane_slip[lane]);
        word = longint'($floor(value + 0.5));
        word = ((word % PHASES) + PHASES) % PHASES;
        index = int'(word);
        n = int'(word / 2);
        slot = n % 16;
        if (word % 2 == 0 || frame_tag[lane][slot] != n) make_frame(lane, n);
        return (word % 2 == 0) ? frame_a[lane][slot] : frame_b[lane][slot];
    endfunction

    function automatic void lane_rise(int lane, output logic [71:0] word);
        realtime now;
        bit in_reset;
        int index;
        longint written;
        now = $realtime;
        in_reset = !rx_rst_n[lane] || !rst_n;
        word = lane_word(lane, now, index);
        written = lane_model[lane][0].write_count;
        for (int v = 0; v < 2; v++)
            if (!in_reset) lane_model[lane][v].rise(now, word);

        // The word launched two edges ago is written at this one. Stop the clock once the planned word is written.
        if (stop_index[lane] >= 0 && launched[lane][1] == stop_index[lane] && lane_model[lane][0].write_count != written) begin
            rx_stop[lane] = 1;
            stop_index[lane] = -1;
        end
        launched[lane][1] = launched[lane][0];
        launched[lane][0] = index;

        // send the planned word once more
        if (index == slip_index[lane]) begin
            lane_slip[lane]--;
            slip_index[lane] = -1;
        end
        if (lane == 0 && !in_reset) begin
            if (lane_model[0][0].config_hit != lane_model[0][1].config_hit)
                ambiguous("configuration frame taken by one lane 0 variant only");
            else if (lane_model[0][0].config_hit) config_arrival(lane_model[0][0].config_payload, now);
        end
    endfunction

    // configuration frames reaching the core
    function automatic void config_arrival(logic [127:0] data, realtime now);
        if (payload_pending) begin
            if (payload_applied && now > payload_apply_time + 16.0 * period) payload_pending = 0;
            else if (payload_applied && !config_ambiguity_ok) begin
                ambiguous("configuration frame close to the acknowledge of the previous one");
                return;
            end
        end
        if (payload_pending && !payload_applied) begin
            note($sformatf("configuration frame discarded, payload pending (%032h)", data));
            return;
        end
        payload_pending = 1;
        payload_serial++;
        payload_applied = 0;
        payload = data;
        payload_arrival = now;
        payload_optional = config_ambiguity_ok;
        note($sformatf("configuration frame reached the core (%032h)", data));
    endfunction

    function automatic logic [10:0] lane_status();
        logic [10:0] s;
        for (int i = 0; i < LANES; i++) s[i] = lane_model[i][0].aligned;
        return s;
    endfunction

    // load edge of the next crossing 0 read
    function automatic longint settle_edge();
        int r;
        r = (timeline - int'(cfg.read_delay) + PHASES) % PHASES;
        return cycle + longint'(PHASES - r) + 1 + 10;
    endfunction

    // element masks that the map of the crossing read at s_edge can see, with the choices that give each
    function automatic void mask_states(longint s_edge);
        mask_set_t seen;
        bit found;
        state_count = 0;
        for (int choice = 0; choice < MASK_CHOICES; choice++) begin
            seen = mask_settled;
            for (int w = 0; w < mask_writes; w++)
                if (mask_cycle + longint'(choice + mask_write_slot[w]) <= s_edge)
                    seen[mask_write_lane[w]] = mask_write_value[w];
            found = 0;
            for (int j = 0; j < state_count; j++)
                if (!found && state_mask[j] == seen) begin
                    state_fits[j][choice] = 1'b1;
                    found = 1;
                end
            if (!found) begin
                state_mask[state_count] = seen;
                state_fits[state_count] = '0;
                state_fits[state_count][choice] = 1'b1;
                state_count++;
            end
        end
    endfunction

    // settle the mask writes of the last payload and report the cycles that its results left open
    function automatic void mask_fold();
        int first, last;
        first = -1;
        last = -1;
        for (int choice = 0; choice < MASK_CHOICES; choice++)
            if (mask_live[mask_generation % 4][choice]) begin
                if (first < 0) first = choice;
                last = choice;
            end
        mask_decided = (first == last) ? first : -1;
        for (int w = 0; w < mask_writes; w++) begin
            int r_first, r_last;
            r_first = (mask_r + first + mask_write_slot[w]) % PHASES;
            r_last = (mask_r + last + mask_write_slot[w]) % PHASES;
            mask_first_crossing[w] = r_first / 2;
            if (first == last)
                note($sformatf("ELEMENT_MASK_%0d = %02h in command %s%s: applied at r = %0d, first masked crossing %0d",
                               mask_write_lane[w], mask_write_value[w], mask_write_slot[w] == 0 ? "A" : "B",
                               mask_waited ? " of a payload that waited for the gate" : "", r_first, r_first / 2));
            else
                note($sformatf("ELEMENT_MASK_%0d = %02h in command %s%s: applied at r = %0d to %0d, first masked crossing %0d to %0d",
                               mask_write_lane[w], mask_write_value[w], mask_write_slot[w] == 0 ? "A" : "B",
                               mask_waited ? " of a payload that waited for the gate" : "", r_first, r_last,
                               r_first / 2, r_last / 2));
            mask_settled[mask_write_lane[w]] = mask_write_value[w];
        end
        mask_writes = 0;
    endfunction

    function automatic void mask_payload_start(bit waited, int r);
        mask_fold();
        mask_generation++;
        mask_live[mask_generation % 4] = waited ? choice_set_t'(2'b11) : '1;
        mask_cycle = cycle;
        mask_r = r;
        mask_waited = waited;
    endfunction

    function automatic void apply_command(logic [63:0] command, bit optional, int slot);
        logic [3:0] op;
        logic [7:0] addr;
        logic [31:0] prior;
        Readback record;
        op = command[63:60];
        addr = command[55:48];
        if (op == 4'd1) begin
            prior = config_read(cfg, addr, lane_status());
            if (is_mask_address(addr)) begin
                mask_write_lane[mask_writes] = int'(addr - MASK_FIRST);
                mask_write_value[mask_writes] = command[7:0];
                mask_write_slot[mask_writes] = slot;
                mask_writes++;
            end
            if (addr == 8'h00) begin
                read_delay_before = int'(cfg.read_delay);
                read_delay_moved = 0;
            end
            if (addr == 8'h01) enable_before = |cfg.lane_enable;
            if (config_write(cfg, addr, command[31:0])) begin
                for (int i = 0; i < LANES; i++)
                    for (int v = 0; v < 2; v++) lane_model[i][v].aligned = 0;
                loose_until = settle_edge();
            end
            if (config_read(cfg, addr, lane_status()) != prior) begin
                // mask writes have an exact first crossing, so they never loosen the checks
                if (!is_mask_address(addr)) loose_until = settle_edge();
                if (optional) ambiguous("register write inside an ambiguous configuration payload");
            end
        end else if (op == 4'd2) begin
            // records wait in a queue of two while accepts keep arriving
            if (readback_hold) begin
                if (readback_waiting >= 2) begin
                    note($sformatf("read-back of %02h discarded, queue full", addr));
                    return;
                end
                readback_waiting++;
            end
            record = new;
            record.word = {4'hB, 4'h0, addr, command[47:32], config_read(cfg, addr, lane_status())};
            record.early = payload_arrival;
            record.late = $realtime + 40.0 * period;
            record.optional = optional || !ro_rst_n;
            record.matched = 0;
            record.ro_epoch = ro_epoch;
            readbacks.push_back(record);
        end
    endfunction

    // apply a pending payload once the gate is open
    function automatic void config_step();
        int c_model, r;
        if (!payload_pending || payload_applied) return;
        if ($realtime < payload_arrival + period) return;
        c_model = synced ? timeline : timeline - 2;
        if (c_model < 0) c_model += PHASES;
        r = (c_model - int'(cfg.read_delay) + PHASES) % PHASES;
        if (r < 6900) return;
        payload_applied = 1;
        payload_apply_time = $realtime;
        note($sformatf("payload %032h applied at crossing phase %0d", payload, c_model));
        mask_payload_start(r == GATE_FIRST && payload_arrival < $realtime - 10.0 * period, r);
        apply_command(payload[127:64], payload_optional, 0);
        apply_command(payload[63:0], payload_optional, 1);
    endfunction

    function automatic logic [63:0] cmd_write(logic [7:0] addr, logic [31:0] data);
        return {4'd1, 4'd0, addr, 16'(addr) ^ 16'h5A00, data};
    endfunction

    function automatic logic [63:0] cmd_read(logic [7:0] addr, logic [15:0] tag);
        return {4'd2, 4'd0, addr, tag, 32'h0};
    endfunction

    // model read of one crossing, evaluated half a cycle after its word B
    function automatic void evaluate_read(int n, longint s_edge);
        realtime s_time;
        int status [LANES][3];
        logic [127:0] towers [LANES][3];
        int choices [LANES];
        int first_status, second_status, combos, pick;
        logic [127:0] first_towers, second_towers;
        bit first_ambiguous, second_ambiguous;
        Expect e;
        element_map_t map;
        result_t res;
        s_time = edge_time[s_edge % 1024];
        for (int i = 0; i < LANES; i++) begin
            lane_model[i][0].read(n, s_time, period, first_status, first_towers, first_ambiguous);
            lane_model[i][1].read(n, s_time, period, second_status, second_towers, second_ambiguous);
            if (first_ambiguous || second_ambiguous || first_status != second_status || first_towers != second_towers)
                ambiguous($sformatf("lane %0d crossing %0d status %0d/%0d amb %0d/%0d", i, n, first_status, second_status, first_ambiguous, second_ambiguous));
            choices[i] = 1;
            status[i][0] = first_status;
            towers[i][0] = first_towers;
            if (lane_snapshot[i] != null && s_time <= snapshot_until[i]) begin
                lane_snapshot[i].read(n, s_time, period, second_status, second_towers, second_ambiguous);
                status[i][0] = second_status;
                towers[i][0] = second_towers;
                status[i][1] = 1;
                towers[i][1] = '0;
                status[i][2] = 2;
                towers[i][2] = '0;
                choices[i] = 3;
            end
            if (n == 0 && lane_reset_end[i] > 0 && s_time > lane_reset_start[i] - period
                && s_time < lane_reset_end[i] + 8.0 * period)
                ambiguous($sformatf("crossing 0 search of lane %0d next to its reset", i));
        end
        e = new;
        e.crossing = n;
        e.s_edge = s_edge;
        e.generation = mask_generation;
        mask_states(s_edge);
        combos = 1;
        for (int i = 0; i < LANES; i++) combos *= choices[i];
        if (combos > 27) combos = 27;
        for (int k = 0; k < combos; k++) begin
            pick = k;
            res = '0;
            map = '0;
            for (int i = 0; i < LANES; i++) begin
                int s;
                s = pick % choices[i];
                pick = pick / choices[i];
                if (cfg.lane_enable[i]) begin
                    if (status[i][s] == 0) begin
                        for (int k2 = 0; k2 < 8; k2++) map[i][k2] = element_of(towers[i][s][16*k2 +: 16]);
                    end else begin
                        res.flags[0] = 1;
                        if (status[i][s] == 2) res.flags[1] = 1;
                    end
                end
            end
            for (int j = 0; j < state_count; j++) begin
                result_t full;
                full = compute_result(mask_map(map, state_mask[j]), cfg);
                full.bcn = 12'(n);
                full.flags[1:0] = res.flags[1:0];
                e.candidates.push_back(full);
                e.fits.push_back(state_fits[j]);
                if (k == 0 && j == state_count - 1 && state_mask[j] != '0) count_mask_effect(map, full);
                if (k == 0 && j == state_count - 1 && threshold_probe)
                    count_threshold_effect(mask_map(map, state_mask[j]), full);
            end
        end
        expect_at[s_edge + 10] = e;
    endfunction

    // count what the element masks changed, so that a test can show that it reached each effect
    function automatic void count_mask_effect(element_map_t map, result_t masked);
        result_t plain;
        plain = compute_result(map, cfg);
        if (plain.mult != masked.mult) mask_effect[0]++;
        if (plain.roi != masked.roi) mask_effect[1]++;
        if ((masked.roi & ~plain.roi) != 0) mask_effect[2]++;
        if (plain.et != masked.et) mask_effect[3]++;
        if (plain.ex != masked.ex) mask_effect[4]++;
        if (plain.ey != masked.ey) mask_effect[5]++;
        if (plain.flags[2] && !masked.flags[2]) mask_effect[6]++;
    endfunction

    // Count the crossings in which bit 13 of a threshold value decides its multiplicity, and those in which a
    // threshold passes at all, so that a test can show that it reached both.
    function automatic void count_threshold_effect(element_map_t map, result_t full);
        config_t cut;
        result_t below;
        cut = cfg;
        for (int k = 0; k < 8; k++) cut.threshold[k][13] = 1'b0;
        below = compute_result(map, cut);
        for (int k = 0; k < 8; k++) begin
            if (below.mult[3*k +: 3] != full.mult[3*k +: 3]) threshold_decided[k]++;
            if (full.mult[3*k +: 3] != 0) threshold_passed[k]++;
        end
    endfunction

    // Expected outputs in a cycle of the reset window, for one READ_DELAY. Every lane is masked until the
    // first crossing-0 search, so each result is empty apart from its crossing number and res_flags[0].
    function automatic bit window_expect(int count, int delay, output result_t want);
        int r;
        want = window_held;
        if (count < 0) return 0;
        r = (count - delay + PHASES) % PHASES;
        if (r % 2 != 0) return 0;
        want = '0;
        want.bcn = 12'(r / 2);
        want.flags[0] = |cfg.lane_enable;
        return 1;
    endfunction

    function automatic bit window_match(result_t now_res, bit valid, result_t want);
        if (res_valid != valid) return 0;
        if (now_res == want) return 1;
        want.flags[0] = enable_before;
        return valid && now_res == want;
    endfunction

    // check one cycle of the reset window
    // A READ_DELAY write in the window moves the read counter once, at a cycle that the handshake
    // decides, so the old delay is taken until the first cycle that only the new one explains.
    function automatic void check_window(result_t now_res);
        int count;
        bit valid_old, valid_new;
        result_t want_old, want_new;
        count = (cycle - 11 >= reset_release_cycle + 2) ? window_count[(cycle - 11) % 1024] : -1;
        valid_old = window_expect(count, read_delay_before, want_old);
        valid_new = window_expect(count, int'(cfg.read_delay), want_new);
        if (read_delay_moved || !window_match(now_res, valid_old, want_old)) begin
            if (window_match(now_res, valid_new, want_new)) read_delay_moved = 1;
            else begin
                fail($sformatf("reset window, %0d cycles after the release: valid %0d %s", cycle - reset_release_cycle,
                               res_valid, result_text(now_res)));
                if (errors <= 30) $display("    expected valid %0d %s", valid_new, result_text(want_new));
            end
        end
        if (res_valid) begin
            if (window_results == 0) window_first_cycle = cycle;
            window_results++;
            window_held = now_res;
        end
        if (res_valid && now_res.bcn == 0) begin
            window_open = 0;
            note($sformatf("reset window checked, %0d results, the first %0d cycles and crossing 0 %0d cycles after the release",
                           window_results, window_first_cycle - reset_release_cycle, cycle - reset_release_cycle));
        end
    endfunction

    // result checks, every core cycle
    function automatic void check_results();
        result_t now_res;
        Expect e;
        bit strict, match, in_window;
        longint lat;
        now_res.bcn = res_bcn;
        now_res.mult = res_mult;
        now_res.roi = res_roi;
        now_res.et = res_et;
        now_res.ex = res_ex;
        now_res.ey = res_ey;
        now_res.flags = res_flags;
        if (!rst_n) begin
            if ($realtime > reset_assert_time + 1.0 && (res_valid || now_res != '0))
                fail("result outputs not zero in reset");
            last_valid = 0;
            last_strict = 0;
            last_result = now_res;
            return;
        end
        in_window = window_open;
        if (in_window) check_window(now_res);
        strict = synced && cycle >= strict_from && cycle >= loose_until;
        if (strict && last_strict && last_valid && now_res != last_result) fail("result outputs did not hold for two cycles");
        if (strict) begin
            if (expect_at.exists(cycle)) begin
                e = expect_at[cycle];
                if (!res_valid) fail($sformatf("missing res_valid for crossing %0d", e.crossing));
                else begin
                    choice_set_t live, fits;
                    live = mask_live[e.generation % 4];
                    match = 0;
                    fits = '0;
                    foreach (e.candidates[k])
                        if (e.candidates[k] == now_res && (e.fits[k] & live) != 0) begin
                            match = 1;
                            fits |= e.fits[k];
                        end
                    if (match) mask_live[e.generation % 4] = live & fits;
                    else begin
                        fail($sformatf("result mismatch crossing %0d", e.crossing));
                        if (errors <= 30) begin
                            $display("    got      %s", result_text(now_res));
                            foreach (e.candidates[k])
                                if ((e.fits[k] & live) != 0) $display("    expected %s", result_text(e.candidates[k]));
                                else if (e.candidates[k] == now_res)
                                    $display("    (fits only an element mask cycle that an earlier result ruled out)");
                        end
                    end
                    if (mask_capture) mask_round[e.crossing] = now_res;
                    checked_results++;
                end
                if (res_valid && int'(res_bcn) < ORBIT) begin
                    lat = cycle - read_start_edge[res_bcn];
                    if (lat < latency_min) latency_min = lat;
                    if (lat > latency_max) latency_max = lat;
                end
                if (first_valid_edge < 0) first_valid_edge = cycle;
                last_valid_edge = cycle;
                strict_valid_count++;
            end else if (res_valid) fail($sformatf("unexpected res_valid (bcn %0d)", res_bcn));
            if (vector_base >= 0 && res_valid) check_vector(now_res);
        end else if (res_valid && !in_window) begin
            if (now_res.mult != 0 || now_res.roi != 0 || now_res.et != 0 || now_res.ex != 0 || now_res.ey != 0
                || now_res.flags[3:1] != 0 || int'(now_res.bcn) >= ORBIT)
                fail($sformatf("result while settling not empty: %s", result_text(now_res)));
        end
        if (expect_at.exists(cycle)) expect_at.delete(cycle);
        if (capture && cycle - reset_release_cycle < COMPARED_CYCLES) round_results.push_back({res_valid, now_res});
        if (res_valid) record_history.push_back(record_of(now_res));
        last_strict = strict;
        last_valid = res_valid;
        last_result = now_res;
    endfunction

    function automatic void check_vector(result_t r);
        int c;
        logic [63:0] x, y;
        c = int'(r.bcn) - vector_base;
        if (c < 0 || c >= 64) return;
        x = vectors[29 + 24*c + 22];
        y = vectors[29 + 24*c + 23];
        if (r.roi != x[31:0] || r.mult != x[55:32] || r.flags[3:2] != x[57:56] || r.flags[1:0] != 2'b00
            || r.ey != y[15:0] || r.ex != y[31:16] || r.et != y[47:32])
            fail($sformatf("vector case %0d differs from the file: %s", c, result_text(r)));
        vector_checked++;
    endfunction

    // accepts, as registered by the design
    function automatic void take_accept(longint at_edge);
        Accept a;
        int m, first;
        a = new;
        accept_total = (accept_total + 1) % (1 << 24);
        a.epoch = epoch;
        a.ro_epoch = ro_epoch;
        a.index = accept_total;
        a.at_edge = at_edge;
        a.time_at = $realtime;
        a.crossings = int'(cfg.event_crossings);
        a.delivered = 0;
        a.cut = 0;
        a.reset_ok = !ro_rst_n || ($realtime < ro_release_time + 10.0 * period);
        a.must_drop = !ro_rst_n || ($realtime < ro_release_time + period);
        m = record_history.size() - 1;
        first = m - int'(cfg.accept_latency);
        if (first < 0) fail("bench accept too early for its latency");
        else
            for (int j = 0; j < a.crossings; j++) begin
                a.words.push_back(record_history[first + j][63:0]);
                a.words.push_back(record_history[first + j][127:64]);
            end
        accepts.push_back(a);
    endfunction

    // core-side bench process
    logic l1a_sampled;
    always @(posedge core_clk) begin
        cycle++;
        edge_time[cycle % 1024] = $realtime;
        l1a_sampled = l1a;
        if (rebase_value >= 0) begin
            timeline = rebase_value;
            rebase_value = -1;
        end else if (bc0_jump) timeline = 0;
        else timeline = (timeline + 1) % PHASES;
        bc0_jump = bc0_early && bc0 && rst_n && !core_in_reset;
        if (bc0_sampled && timeline == 0 && !synced && rst_n && !core_in_reset) begin
            synced = 1;
            strict_from = cycle + longint'(cfg.read_delay) + 11;
        end
        bc0_sampled = bc0;

        // The core leaves reset two edges after the release, with c at 6888, and the bench timeline runs
        // three phases ahead of c until bc0 first moves c.
        if (window_open && rst_n && cycle >= reset_release_cycle + 2)
            window_count[cycle % 1024] = synced ? timeline : (timeline - 3 + PHASES) % PHASES;
        else window_count[cycle % 1024] = -1;

        if (synced && ((timeline - int'(cfg.read_delay) + PHASES) % PHASES) % 2 == 0) begin
            read_crossing.push_back(((timeline - int'(cfg.read_delay) + PHASES) % PHASES) / 2);
            read_edge.push_back(cycle + 1);
            read_start_edge[((timeline - int'(cfg.read_delay) + PHASES) % PHASES) / 2] = cycle + 1;
        end
    end

    always @(negedge core_clk) begin
        if (started) begin
            if (rst_n && core_in_reset && cycle >= reset_release_cycle + 6) core_in_reset = 0;
            check_results();
            if (l1a_sampled && rst_n && cycle > reset_release_cycle + 1) take_accept(cycle);
            while (read_edge.size() > 0 && read_edge[0] + 1 <= cycle) begin
                evaluate_read(read_crossing.pop_front(), read_edge.pop_front());
            end
            config_step();
            if (mask_writes > 0 && cycle > mask_cycle + MASK_CHOICES + 14) mask_fold();
            bc0 = bc0_force || bc0_early || (bc0_enable && rst_n && timeline == 7126);
        end
    end

    // readout link receiver
    function automatic void link_reset();
        link_count = 0;
        event_left = 0;
        if (event_accept != null) event_accept.cut = 1;
        event_accept = null;
    endfunction

    function automatic void take_link_word(logic [63:0] w);
        Accept a;
        Readback record;
        bit found;
        link_word_time.push_back($realtime);
        link_word_epoch.push_back(ro_epoch);
        if (capture) round_link.push_back(w);
        if (event_left > 0) begin
            if (event_position < event_accept.words.size() && w != event_accept.words[event_position])
                fail($sformatf("event %0d word %0d is %016h, expected %016h", event_accept.index,
                               event_position, w, event_accept.words[event_position]));
            event_position++;
            event_left--;
            if (event_left == 0) event_accept = null;
            return;
        end
        if (w[63:60] == 4'hE) begin
            found = 0;
            foreach (accepts[k]) begin
                a = accepts[k];
                if (!found && !a.delivered && a.epoch == epoch && a.index == int'(w[55:32])) begin
                    found = 1;
                    a.delivered = 1;
                    a.header_time = $realtime;
                    a.reported_drops = int'(w[31:16]);
                    event_accept = a;
                    if (a.must_drop) fail($sformatf("accept %0d delivered although it met a readout reset", a.index));
                    for (int j = 0; j < k; j++)
                        if (accepts[j].epoch == epoch && accepts[j].delivered && accepts[j].index > a.index)
                            fail("events out of accept order");
                    if (a.time_at < last_readback_early)
                        fail($sformatf("event %0d came after a read-back record created later", a.index));
                    check_rule_two(a);
                end
            end
            if (!found) begin
                fail($sformatf("event header for unknown accept %0d (%016h)", w[55:32], w));
                return;
            end
            if (int'(w[59:56]) != event_accept.crossings || w[15:0] != 0)
                fail($sformatf("event header %016h, expected %0d crossings", w, event_accept.crossings));
            event_left = 2 * int'(w[59:56]);
            event_position = 0;
            if (event_left == 0) event_accept = null;
        end else if (w[63:60] == 4'hB) begin
            found = 0;
            while (readback_next < readbacks.size()) begin
                record = readbacks[readback_next];
                readback_next++;
                if (record.word == w) begin
                    record.matched = 1;
                    found = 1;
                    foreach (accepts[k])
                        if (accepts[k].delivered && accepts[k].epoch == epoch && accepts[k].time_at < record.early)
                            order_after_event++;
                    if (record.early > last_readback_early) last_readback_early = record.early;
                    break;
                end
                if (!record.optional) begin
                    fail($sformatf("read-back record %016h, expected %016h", w, record.word));
                    found = 1;
                    break;
                end
            end
            if (!found) fail($sformatf("unexpected read-back record %016h", w));
        end else fail($sformatf("link word %016h is neither header nor read-back", w));
    endfunction

    function automatic void check_rule_two(Accept a);
        bit busy;
        busy = 0;
        foreach (accepts[k])
            if (accepts[k] != a && accepts[k].time_at < a.time_at && accepts[k].time_at > a.time_at - 150.0 * period)
                busy = 1;
        if (!rule_two || busy) return;
        foreach (readbacks[k])
            if (!readbacks[k].optional && readbacks[k].late + 60.0 * period < a.time_at
                && readbacks[k].late + 400.0 * period > a.time_at) begin
                if (readbacks[k].matched) order_before_event++;
                else fail($sformatf("read-back record %016h still waits behind event %0d", readbacks[k].word, a.index));
            end
    endfunction

    always @(negedge ro_clk) begin
        if (started) begin
            if (!ro_rst_n || !rst_n) begin
                link_reset();
                if ((ro_frame || ro_data != 0) && $realtime > ro_reset_time + 1.0) fail("link not idle in reset");
            end else if (ro_frame) begin
                link_word = {link_word[47:0], ro_data};
                link_count++;
                if (link_count == 4) begin
                    take_link_word(link_word);
                    link_count = 0;
                end
            end else begin
                if (ro_data != 0) fail("ro_data not zero while idle");
                if (link_count != 0) fail("link word broken off");
                link_count = 0;
            end
        end
    end

    // reset control
    function automatic void model_reset();
        reset_assert_time = $realtime;
        cfg = config_reset();
        mask_writes = 0;
        mask_settled = '0;
        mask_generation++;
        mask_live[mask_generation % 4] = '1;
        for (int i = 0; i < LANES; i++) begin
            for (int v = 0; v < 2; v++) begin
                lane_model[i][v].reset_rx();
                lane_model[i][v].aligned = 0;
            end
            lane_snapshot[i] = null;
        end
        payload_pending = 0;
        synced = 0;
        strict_from = 64'h7FFF_FFFF_FFFF_FFFF;
        loose_until = 0;
        read_crossing.delete();
        read_edge.delete();
        expect_at.delete();
        record_history.delete();
        core_in_reset = 1;
        window_open = 0;
        epoch++;
        accept_total = 0;
        readout_reset_marks();
    endfunction

    function automatic void readout_reset_marks();
        ro_reset_time = $realtime;
        ro_epoch++;
        foreach (accepts[k]) if (!accepts[k].delivered || accepts[k] == event_accept) accepts[k].reset_ok = 1;
        for (int k = readback_next; k < readbacks.size(); k++) readbacks[k].optional = 1;
    endfunction

    // bookkeeping at the release of rst_n
    function automatic void block_release();
        realtime first_edge;
        reset_release_cycle = cycle;
        rebase_value = 6890;
        ro_release_time = $realtime;

        // The core leaves reset at its second edge, a lane's core side up to two edges later, and the forwarding
        // register loads one edge after that. The receiver starts at the second rx_clk edge after that load.
        first_edge = period * ($floor($realtime / period - 0.5) + 1.5);
        for (int i = 0; i < LANES; i++) begin
            lane_model[i][0].release_after(first_edge + 2.0 * period - 0.5);
            lane_model[i][1].release_after(first_edge + 4.0 * period + 0.5);
        end
        round_results.delete();
        round_link.delete();
        for (int i = 0; i < LANES; i++) release_edges[i] = 0;
        window_open = 1;
        window_held = '0;
        window_results = 0;
        read_delay_before = int'(cfg.read_delay);
        read_delay_moved = 0;
        enable_before = |cfg.lane_enable;
    endfunction

    task automatic block_reset(int read_delay);
        note($sformatf("block reset, lanes timed for READ_DELAY %0d", read_delay));
        @(negedge core_clk);
        rst_n = 0;
        ro_rst_n = 0;
        rx_rst_n = '0;
        l1a = 0;
        model_reset();
        repeat (10) @(negedge core_clk);
        rd_plan = read_delay;
        rst_n = 1;
        ro_rst_n = 1;
        rx_rst_n = '1;
        block_release();
    endtask

    task automatic lane_reset(int lane, real duration);
        note($sformatf("lane %0d reset for %0.1f ns", lane, duration));
        rx_rst_n[lane] = 0;
        lane_reset_start[lane] = $realtime;
        lane_snapshot[lane] = lane_model[lane][0].copy();
        // The core sees the reset within three cycles, and a lane is judged at its word B, so every read that
        // starts three cycles after the pin is masked.
        snapshot_until[lane] = $realtime + 3.0 * period;
        for (int v = 0; v < 2; v++) begin
            lane_model[lane][v].reset_rx();
            lane_model[lane][v].aligned = 0;
        end
        // a payload caught by the reset may or may not be applied
        if (lane == 0 && payload_pending) begin
            if (payload_applied && $realtime > payload_apply_time + 30.0 * period) payload_pending = 0;
            else if (!config_ambiguity_ok) ambiguous("lane 0 reset during a configuration handshake");
            else begin
                if (!payload_applied) begin
                    payload_apply_time = $realtime;
                    mask_payload_start(0, (timeline - int'(cfg.read_delay) + PHASES) % PHASES);
                    apply_command(payload[127:64], 1, 0);
                    apply_command(payload[63:0], 1, 1);
                end
                payload_pending = 0;
                for (int k = readback_next; k < readbacks.size(); k++) readbacks[k].optional = 1;
            end
        end
        #(duration);
        rx_rst_n[lane] = 1;
        lane_reset_end[lane] = $realtime;
        lane_model[lane][0].release_rx(1);
        lane_model[lane][1].release_rx(4);
    endtask

    task automatic readout_reset(real duration);
        note($sformatf("readout reset for %0.1f ns", duration));
        ro_rst_n = 0;
        readout_reset_marks();
        #(duration);
        ro_rst_n = 1;
        ro_release_time = $realtime;
    endtask

    // stimulus helpers
    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_crossing(int n);
        do @(negedge core_clk); while (timeline != 2 * n);
    endtask

    // wait for crossing n unless it passed less than 100 crossings ago
    task automatic reach_crossing(int n);
        if (timeline >= 2 * n && timeline < 2 * n + 200) return;
        wait_crossing(n);
    endtask

    task automatic pulse_l1a(int length);
        @(negedge core_clk);
        l1a = 1;
        repeat (length) @(negedge core_clk);
        l1a = 0;
    endtask

    function automatic void set_lane_offsets(real low, real high);
        for (int i = 0; i < LANES; i++)
            lane_offset[i] = low + (high - low) * real'($urandom_range(1000)) / 1000.0;
    endfunction

    function automatic void add_fault(int lane, int kind, int from, int to);
        fault_lane.push_back(lane);
        fault_kind.push_back(kind);
        fault_from.push_back(from);
        fault_to.push_back(to);
    endfunction

    // wait for the link to drain and settle
    task automatic drain(int max_cycles);
        int quiet;
        quiet = 0;
        for (int k = 0; k < max_cycles && quiet < 200; k++) begin
            @(negedge core_clk);
            if (ro_frame || l1a) quiet = 0;
            else quiet++;
        end
    endtask

    // tests

    task automatic wait_applied(int serial);
        for (int k = 0; k < 800; k++) begin
            @(negedge core_clk);
            if (payload_serial != serial && payload_pending && payload_applied
                && $realtime > payload_apply_time + 16.0 * period) return;
        end
        fail("configuration payload not applied by the model within 800 cycles");
    endtask

    int serial_sent;

    // send one payload as the next lane 0 frame
    task automatic send_payload(logic [63:0] first, logic [63:0] second);
        serial_sent = payload_serial;
        config_out.push_back({first, second});
        wait (config_out.size() == 0);
    endtask

    task automatic configure(logic [63:0] commands [$]);
        logic [63:0] first, second;
        int k;
        k = 0;
        while (k < commands.size()) begin
            first = commands[k];
            second = (k + 1 < commands.size()) ? commands[k+1] : 64'd0;
            k += 2;
            send_payload(first, second);
            wait_applied(serial_sent);
        end
    endtask

    task automatic start(int read_delay, logic [63:0] commands [$]);
        block_reset(read_delay);
        wait_crossing(3451);
        if (read_delay != 16) commands.push_front(cmd_write(8'h00, 32'(read_delay)));
        configure(commands);
        note($sformatf("configured, %0d commands", commands.size()));
    endtask

    function automatic logic [31:0] random_threshold();
        return {15'd0, 1'($urandom_range(1)), 2'd0, 14'($urandom_range(20, 700))};
    endfunction

    function automatic logic [31:0] random_coeff();
        return {4'd0, 12'($urandom_range(4095)), 4'd0, 12'($urandom_range(4095))};
    endfunction

    task automatic accepts_every(int count, int spacing);
        for (int k = 0; k < count; k++) begin
            repeat (spacing - 1) @(negedge core_clk);
            pulse_l1a(1);
            if (k % 10 == 9) note($sformatf("%0d accepts, %0d results checked", k + 1, checked_results));
        end
    endtask

    task automatic expect_aligned(logic [10:0] want, string what);
        if (lane_status() != want)
            fail($sformatf("%s: model lanes aligned %03h, intended %03h", what, lane_status(), want));
    endtask

    task automatic test_workload();
        logic [63:0] cmds [$];
        int latency;
        latency = $urandom_range(40, 100);
        cmds.push_back(cmd_write(8'h03, 32'd4));
        cmds.push_back(cmd_write(8'h02, 32'(latency)));
        for (int k = 0; k < 6; k++) cmds.push_back(cmd_write(8'(8'h08 + k), random_threshold()));
        for (int p = 0; p < 8; p++) cmds.push_back(cmd_write(8'(8'h10 + p), random_coeff()));
        energy_mode = 1;
        start(2 * $urandom_range(6, 14), cmds);
        wait_crossing(40);
        expect_aligned(11'h7FF, "after crossing 0");
        accepts_every(55, 80);
    endtask

    task automatic test_config_reset();
        logic [63:0] cmds [$];
        energy_mode = 4;
        lane_label_offset[0] = 7;
        cmds.push_back(cmd_write(8'h08, 32'd100));
        cmds.push_back(cmd_read(8'h08, 16'h0001));
        cmds.push_back(cmd_write(8'h21, 32'h1234_5678));
        cmds.push_back(cmd_read(8'h21, 16'h0002));
        cmds.push_back(cmd_write(8'h02, 32'd3));
        cmds.push_back(cmd_read(8'h02, 16'h0003));
        cmds.push_back(cmd_write(8'h03, 32'd5));
        cmds.push_back(cmd_read(8'h03, 16'h0004));
        cmds.push_back({4'd3, 4'd0, 8'h04, 16'h0005, 32'h0000_00FF});
        cmds.push_back(cmd_read(8'h04, 16'h0006));
        cmds.push_back(cmd_write(8'h05, 32'h0000_FFFF));
        cmds.push_back(cmd_read(8'h05, 16'h0007));
        cmds.push_back(cmd_write(8'h02, 32'd481));
        cmds.push_back(cmd_read(8'h20, 16'h0008));
        cmds.push_back(cmd_write(8'h20, 32'h0000_07FF));
        cmds.push_back(cmd_read(8'h02, 16'h0009));
        start(16, cmds);
        wait_crossing(40);
        expect_aligned(11'h7FE, "lane 0 with its BC0 marker seven crossings off");
        wait_crossing(300);
        note("lane 0 labels corrected");
        lane_label_offset[0] = 0;
        wait_crossing(600);
        note("payload sent with the gate closed");
        config_out.push_back({cmd_write(8'h04, 32'h0000_00FF), cmd_read(8'h04, 16'h0010)});
        wait (config_out.size() == 0);
        wait_crossing(620);
        config_out.push_back({cmd_read(8'h21, 16'h0011), cmd_read(8'h01, 16'h0012)});
        wait (config_out.size() == 0);
        wait_crossing(700);
        note("configuration frame on lane 3");
        config_lane = 3;
        config_out.push_back({cmd_read(8'h21, 16'h0333), cmd_write(8'h04, 32'h0000_0001)});
        wait (config_out.size() == 0);
        config_lane = 0;
        wait_crossing(3470);
        note("gap reached");
        wait_crossing(3490);
        configure('{cmd_read(8'h20, 16'h0013), cmd_read(8'h04, 16'h0014)});
        wait_crossing(40);
        expect_aligned(11'h7FF, "lane 0 after the next crossing 0");
        wait_crossing(200);
    endtask

    task automatic test_orbit();
        logic [63:0] cmds [$];
        energy_mode = 4;
        gap_energy = 1;
        cmds.push_back(cmd_write(8'h02, 32'd4));
        cmds.push_back(cmd_write(8'h03, 32'd4));
        cmds.push_back(cmd_write(8'h08, 32'd30));
        cmds.push_back(cmd_write(8'h09, 32'h0001_0050));
        start(16, cmds);
        for (int n = 300; n < 3500; n += 400) begin
            wait_crossing(n);
            pulse_l1a(1);
        end
        note("accepts around crossing 0");
        wait_crossing(3530);
        accepts_every(4, 12);
        wait_crossing(3563);
        pulse_l1a(1);
        wait_cycles(1);
        pulse_l1a(1);
        wait_cycles(1);
        pulse_l1a(1);
        accepts_every(8, 12);
        drain(3000);
        note("restart with the largest accept latency");
        cmds.delete();
        cmds.push_back(cmd_write(8'h02, 32'd480));
        cmds.push_back(cmd_write(8'h03, 32'd3));
        start(21, cmds);
        wait_crossing(380);
        accepts_every(40, 14);
    endtask

    task automatic test_framing();
        logic [63:0] cmds [$];
        energy_mode = 1;
        // lock after exactly two good pairs
        add_fault(2, 2, 3440, 3561);
        add_fault(4, 2, 3440, 3562);
        // lose lock after exactly four bad pairs
        add_fault(6, 1, 3560, 3563);
        add_fault(8, 1, 3561, 3563);
        cmds.push_back(cmd_write(8'h09, 32'h0001_0100));
        cmds.push_back(cmd_write(8'h01, 32'h0000_07AD));
        start(16, cmds);
        wait_crossing(40);
        expect_aligned(11'h7EF & ~11'h040, "framing lock and loss at crossing 0");
        wait_crossing(50);
        note("CRC errors on lane 3");
        add_fault(3, 1, 60, 61);
        wait_crossing(100);
        note("slipped word on lane 5");
        lane_slip[5] = (lane_offset[5] > 7.5 * period) ? 1 : -1;
        wait_crossing(160);
        note("all-zero words on lane 7");
        add_fault(7, 2, 170, 175);
        wait_crossing(220);
        note("single CRC error on lane 9");
        add_fault(9, 1, 230, 230);
        wait_crossing(300);
        expect_aligned(11'h7FF & ~11'h2B8 & ~11'h050, "after the faults");
        framing_release();
        slipped_lane0();
    endtask

    // Lanes 1 to 10 send good frames up to the pair that holds the second word their receivers can take at the
    // earliest start, and then frames that lock no receiver. Pairs sent before a receiver leaves reset must not
    // count, so these lanes stay masked after the first crossing 0, while lane 0 aligns as usual.
    task automatic framing_release();
        realtime first_edge, phase, stage;
        note("block reset with good pairs sent before the receivers leave reset");
        fault_lane.delete();
        fault_kind.delete();
        fault_from.delete();
        fault_to.delete();
        lane_slip[5] = 0;
        for (int i = 0; i < LANES; i++)
            lane_offset[i] = (6.0 + real'(i % 3)) * period + 2.0 + (period - 4.0) * real'($urandom_range(1000)) / 1000.0;
        block_reset(16);

        // find each receiver's first word at its earliest start, as the lane model takes it
        first_edge = period * ($floor($realtime / period - 0.5) + 1.5);
        for (int i = 1; i < LANES; i++) begin
            phase = period / 2.0 - lane_offset[i];
            stage = phase + period * $ceil((first_edge + 2.0 * period - 0.5 - phase) / period);
            sparse_from[i] = stage + 2.5 * period;
            sparse_first[i] = -1;
        end
        wait_crossing(20);
        expect_aligned(11'h001, "lanes that had good pairs only before their release");
        for (int i = 0; i < LANES; i++) sparse_from[i] = 0.0;
        wait_crossing(40);
        early_bc0();
        wait_crossing(20);
        expect_aligned(11'h7FF, "every lane at the next crossing 0");
        wait_crossing(40);
    endtask

    // Frames n + 1 and n + 2 of lane 0 for a one-word slip after word B of crossing n. The receiver, one word late,
    // takes B of n + 1 and A of n + 2 for a pair. Bit 69 of its first word is set and its payload is the two
    // commands, and the last seven bits of the second word give it a correct CRC, in place of their write data.
    function automatic void plan_slip(int n, logic [63:0] first, logic [63:0] second);
        logic [71:0] a1, b1, a2, b2;
        logic [6:0] crc;
        a1 = {1'b1, 2'b00, 5'(n + 1), 64'd0};
        b1 = {1'b0, 7'd0, first};

        // raise tower eta 0 of frame n + 1 until bit 5 of its CRC, which is B[69], is 1
        crc = crc7(a1, b1);
        while (!crc[5]) begin
            a1[63:0] = a1[63:0] + 64'd1;
            crc = crc7(a1, b1);
        end
        b1[70:64] = crc;

        a2 = {1'b1, 2'b00, 5'(n + 2), second[63:7], 7'd0};
        for (int k = 1; k < 128 && crc7(b1, a2) != a2[70:64]; k++) a2[6:0] = 7'(k);
        b2 = {1'b0, 7'd0, 64'd0};
        b2[70:64] = crc7(a2, b2);
        planned_frame[n + 1] = {a1, b1};
        planned_frame[n + 2] = {a2, b2};
        slip_index[0] = 2 * n + 1;
        note($sformatf("lane 0 to send word B of crossing %0d twice, misframed pair %018h %018h", n, b1, a2));
    endfunction

    // frame n of lane 0 with bit 69 set, a framing error and a correct CRC
    function automatic void plan_framing_error(int n, bit head, bit tail, logic [63:0] first, logic [63:0] second);
        logic [71:0] a, b;
        a = {head, 2'b01, 5'(n), first};
        b = {tail, 7'd0, second};
        b[70:64] = crc7(a, b);
        planned_frame[n] = {a, b};
    endfunction

    // Lane 0 is locked and sends data frames in the abort gap. Two one-word slips make misframed pairs that a
    // decoder without the framing check would run as a read-back of ID and a write of ETA_MASK, and two frames with
    // a framing error carry commands as well. No command may run, so ETA_MASK reads back its written value.
    task automatic slipped_lane0();
        int losses, misframed;
        note("one-word slips of lane 0 in the abort gap");
        lane_offset[0] = 8.3 * period;
        start(16, '{cmd_write(8'h04, 32'h0000_007E)});
        losses = lane_model[0][0].lock_losses;
        misframed = lane_model[0][0].misframed_configs;
        plan_slip(3476, cmd_read(8'h21, 16'h5A5A), cmd_read(8'h21, 16'h5A5B));
        wait_crossing(3490);
        plan_slip(3494, cmd_write(8'h04, 32'h0000_0081), cmd_read(8'h04, 16'h5A5C));
        wait_crossing(3508);
        configure('{cmd_read(8'h04, 16'h0404), 64'd0});

        note("frames with word A bit 71 at 0 and word B bit 71 at 1, each with a correct CRC and bit 69 set");
        plan_framing_error(3528, 1'b0, 1'b0, cmd_read(8'h21, 16'h7100), cmd_write(8'h04, 32'h0000_0042));
        plan_framing_error(3534, 1'b1, 1'b1, cmd_write(8'h04, 32'h0000_0024), cmd_read(8'h04, 16'h7B01));
        wait_crossing(3546);
        configure('{cmd_read(8'h04, 16'h0405), 64'd0});
        note($sformatf("lane 0 lost lock %0d times, %0d pairs with a correct CRC, bit 69 and a framing error",
                       lane_model[0][0].lock_losses - losses, lane_model[0][0].misframed_configs - misframed));
        if (lane_model[0][0].lock_losses - losses != 2 || lane_model[0][0].misframed_configs - misframed < 4)
            fail("lane 0 slips or framing errors not taken as planned");
        wait_crossing(30);
        expect_aligned(11'h7FF, "lane 0 at the crossing 0 after its slips");
    endtask

    task automatic test_config_deposit();
        logic [63:0] cmds [$];
        energy_mode = 4;
        cmds.push_back(cmd_write(8'h04, 32'h0000_00FF));
        cmds.push_back(cmd_write(8'h08, 32'd50));
        cmds.push_back(cmd_write(8'h10, 32'h0200_0400));
        cmds.push_back(cmd_write(8'h11, 32'h0E00_0C00));
        start(16, cmds);
        wait_crossing(3430);
        note("energy next to phi row 0 while lane 0 carries configuration frames");
        energy_mode = 3;
        gap_energy = 1;
        wait_crossing(3450);
        configure('{{4'd2, 4'd0, 8'h21, 16'hFFFF, 32'hFFFF_FFFF}, {4'd2, 4'd0, 8'h04, 16'hFFFF, 32'hFFFF_FFFF}});
        reach_crossing(3470);
        configure('{cmd_read(8'h10, 16'h7F7F), {4'd0, 4'hF, 8'hFF, 16'hFFFF, 32'hFFFF_FFFF}});
        configure('{cmd_read(8'h08, 16'hFFFF), cmd_read(8'h11, 16'hFFFF)});
        wait_crossing(3520);
        energy_mode = 4;
        wait_crossing(60);
    endtask

    // configuration for the element mask rounds, with the planned masks written
    function automatic void mask_commands(ref logic [63:0] cmds [$], input mask_set_t masks);
        cmds.delete();
        cmds.push_back(cmd_write(8'h04, 32'h0000_00FF));
        cmds.push_back(cmd_write(8'h08, 32'd20));
        cmds.push_back(cmd_write(8'h09, 32'h0001_0064));
        cmds.push_back(cmd_write(8'h0A, 32'd250));
        cmds.push_back(cmd_write(8'h10, 32'h0ED4_03E8));
        cmds.push_back(cmd_write(8'h13, 32'h0F38_0C00));
        cmds.push_back(cmd_write(8'h17, 32'h0800_07FF));
        for (int p = 0; p < LANES; p++)
            if (masks[p] != 8'h00) cmds.push_back(cmd_write(8'(MASK_FIRST + p), {24'hFFFFFF, masks[p]}));
    endfunction

    task automatic check_mask_effects();
        string names [7];
        names = '{"res_mult", "res_roi", "a maximum moved to a neighbour", "res_et", "res_ex", "res_ey", "res_flags[2]"};
        note($sformatf("element masks changed res_mult in %0d crossings, res_roi in %0d, a maximum moved in %0d, res_et in %0d, res_ex in %0d, res_ey in %0d, res_flags[2] in %0d",
                       mask_effect[0], mask_effect[1], mask_effect[2], mask_effect[3], mask_effect[4], mask_effect[5],
                       mask_effect[6]));
        for (int k = 0; k < 7; k++)
            if (mask_effect[k] == 0) fail($sformatf("no crossing in which an element mask changed %s", names[k]));
    endtask

    // Element masks at corners, edges and core positions of every lane and eta, each mask bit masked and
    // unmasked, writes in both commands of a payload that waits for the gate and of payloads inside it.
    task automatic test_element_masks();
        logic [63:0] cmds [$];
        mask_set_t classes, even, odd;
        classes = '{8'hA1, 8'h10, 8'h20, 8'h40, 8'h80, 8'h01, 8'h08, 8'h02, 8'h40, 8'h04, 8'h89};
        for (int p = 0; p < LANES; p++) begin
            even[p] = (p % 2 == 0) ? 8'h55 : 8'hAA;
            odd[p] = ~even[p];
        end
        energy_mode = 8;
        gap_energy = 1;
        note("element masks at corners, edges and core positions");
        mask_plan = classes;
        mask_commands(cmds, classes);
        start(16, cmds);
        wait_crossing(200);
        lane_reset(3, 200.0);

        // Command A of a payload that waited is applied at r = 6900 or 6901, so it first masks crossing 3450.
        note("mask payload sent with the gate closed");
        wait_crossing(3300);
        send_payload(cmd_write(8'(MASK_FIRST + 4), 32'h0000_00F0), cmd_write(8'(MASK_FIRST + 6), 32'h0000_000F));
        wait_applied(serial_sent);
        reach_crossing(3470);
        if (mask_decided < 0 || mask_first_crossing[0] != 3450)
            fail($sformatf("payload that waited for the gate: application cycle not decided by the results (%0d), or command A first masked crossing %0d",
                           mask_decided, mask_first_crossing[0]));
        note("mask payloads inside the gate");
        configure('{cmd_write(8'(MASK_FIRST + 0), 32'h0000_0000), cmd_write(8'(MASK_FIRST + 10), 32'h0000_00FF),
                    cmd_read(8'(MASK_FIRST + 5), 16'h2805), cmd_write(8'(MASK_FIRST + 5), 32'h0000_003C),
                    cmd_write(8'(MASK_FIRST + 3), 32'h0000_00FF), cmd_read(8'(MASK_FIRST + 3), 16'h2803)});

        // The checks are loose after a READ_DELAY write until the next crossing 0 and want empty results, so the
        // gap towers stop first.
        note("READ_DELAY write, the masks stay");
        gap_energy = 0;
        reach_crossing(3510);
        configure('{cmd_write(8'h00, 32'd16), cmd_read(8'(MASK_FIRST + 4), 16'h2804)});
        wait_crossing(3540);
        gap_energy = 1;
        wait_crossing(80);
        expect_aligned(11'h7FF, "lanes after the lane 3 reset and the READ_DELAY write");

        note("every mask bit set in one round and clear in the other");
        mask_plan = even;
        mask_commands(cmds, even);
        start(16, cmds);
        wait_crossing(60);
        mask_plan = odd;
        mask_commands(cmds, odd);
        start(16, cmds);
        wait_crossing(60);
        check_mask_effects();
        test_full_lane_mask();
    endtask

    // Lane 5 with all eight mask bits set, then disabled, on the same frames and the same CRC error.
    task automatic test_full_lane_mask();
        logic [63:0] cmds [$];
        result_t masked_round [int];
        int compared;
        mask_plan = '0;
        mask_plan[5] = 8'hFF;
        for (int round = 0; round < 2; round++) begin
            mask_commands(cmds, '0);
            if (round == 0) cmds.push_back(cmd_write(8'(MASK_FIRST + 5), 32'h0000_00FF));
            else cmds.push_back(cmd_write(8'h01, 32'h0000_07DF));
            note(round == 0 ? "lane 5 with every element masked" : "lane 5 disabled");
            fault_lane.delete();
            fault_kind.delete();
            fault_from.delete();
            fault_to.delete();
            add_fault(5, 1, 90, 90);
            mask_round.delete();
            start(16, cmds);
            wait_crossing(20);
            mask_capture = 1;
            wait_crossing(160);
            mask_capture = 0;
            if (round == 0) masked_round = mask_round;
        end
        fault_lane.delete();
        fault_kind.delete();
        fault_from.delete();
        fault_to.delete();

        compared = 0;
        foreach (masked_round[n]) begin
            result_t a, b;
            logic [1:0] want;
            if (n < 10 || n >= GAP_FIRST || !mask_round.exists(n)) continue;
            a = masked_round[n];
            b = mask_round[n];
            compared++;
            if (a.mult != b.mult || a.roi != b.roi || a.et != b.et || a.ex != b.ex || a.ey != b.ey
                || a.flags[3:2] != b.flags[3:2])
                fail($sformatf("crossing %0d with lane 5 masked differs from lane 5 disabled: %s against %s", n,
                               result_text(a), result_text(b)));
            want = (n < 90) ? 2'b00 : (n == 90) ? 2'b11 : 2'b01;
            if (a.flags[1:0] != want || b.flags[1:0] != 2'b00)
                fail($sformatf("crossing %0d lane flags %02b with lane 5 masked and %02b disabled, expected %02b and 00",
                               n, a.flags[1:0], b.flags[1:0], want));
        end
        if (compared < 100) fail($sformatf("only %0d crossings compared between the masked and the disabled lane", compared));
        else note($sformatf("%0d crossings equal with lane 5 masked and disabled, lane flags apart", compared));
    endtask

    task automatic test_stopped_clock();
        logic [63:0] cmds [$];
        energy_mode = 1;
        lane_offset[2] = 7.25 * period;
        lane_offset[9] = 7.0 * period + 0.05;
        lane_jitter[9] = 0.03;
        cmds.push_back(cmd_write(8'h08, 32'd60));
        start(16, cmds);

        // Lane 2 stops with its crossing-0 frame 4 words behind its pointer and stays stopped into the next orbit.
        note("lane 2 clock to stop after it writes word B of crossing 1");
        stop_index[2] = 3;
        wait_crossing(2);
        note("bc0 stopped, the counter wraps by itself");
        bc0_enable = 0;

        // keep random towers in every frame up to crossing 3, so that lane 2's stale frames carry data
        wait_crossing(8);
        energy_mode = 4;
        wait_crossing(400);
        note("lane 3 clock stopped");
        rx_stop[3] = 1;
        repeat (37) @(negedge core_clk);
        rx_stop[3] = 1'b0;
        note("lane 3 clock restarted");
        wait_crossing(800);
        note("lane 6 clock stopped for an even count");
        rx_stop[6] = 1;
        repeat (40) @(negedge core_clk);
        rx_stop[6] = 1'b0;
        wait_crossing(1000);
        expect_aligned(11'h7FF & ~11'h04C, "stopped lanes");
        wait_crossing(3400);

        // Phase 19 follows the model's crossing-0 search and comes before its read of crossing 1.
        wait_phase(19);
        expect_aligned(11'h7FB, "lane 2 stopped over the crossing 0");
        wait_crossing(20);
        note("lane 2 clock restarted");
        rx_stop[2] = 0;
        wait_crossing(40);
        expect_aligned(11'h7FB, "lane 2 restarted, before its next search");
        early_bc0();
        wait_phase(19);
        expect_aligned(11'h7FF, "lane 2 at the search after its restart");
        stale_rounds();
    endtask

    // Every lane stops after word A or B of crossing 0, B of crossing 1 or 2, or B of crossing 3563, and restarts at
    // phase 9 to 17 of the next orbit, from 6 words before the pointer sample of its crossing-0 read to just after the
    // read. Words from before the stop lie behind the fresh ones at that search, which may take a frame only if it
    // was written after the restart. A third orbit realigns the lanes. Each orbit is cut short by an early bc0, and
    // the lanes share one phase, so that each receiver meets the same cases. Every lane carries saturated towers, so
    // that the use of a lane that must be masked shows in res_flags[2].
    task automatic stale_rounds();
        int stops [5];
        int rejected;
        realtime restart_time;
        logic [10:0] running;
        stops = '{0, 1, 3, 5, 7127};
        note("every lane moved to 7.25 cycles ahead of its read, 4 words behind its pointer");
        energy_mode = 6;
        for (int i = 0; i < LANES; i++) begin
            lane_hot[i] = 1;
            lane_jitter[i] = 0.0;
            lane_target[i] = 7.25 * period;
            lane_drift[i] = 1.0;
        end
        wait_cycles(48);
        early_bc0();
        wait_phase(19);
        expect_aligned(11'h7FF, "lanes at one phase");
        rejected = 0;
        for (int i = 0; i < LANES; i++) rejected += lane_model[i][0].stale_rejected;
        for (int k = 0; k < 5; k++)
            for (int phase = 9; phase <= 17; phase++) begin
                note($sformatf("every lane stopped after word %s of crossing %0d, restarted at phase %0d",
                               stops[k] % 2 == 0 ? "A" : "B", stops[k] / 2, phase));
                for (int i = 0; i < LANES; i++) stop_index[i] = stops[k];
                early_bc0();
                wait_phase(19);
                early_bc0();
                wait_phase(phase);
                for (int i = 0; i < LANES; i++) running[i] = !rx_stop[i];
                if (running != 0) fail($sformatf("lanes %03h not stopped as planned", running));
                for (int i = 0; i < LANES; i++) rx_stop[i] = 0;
                restart_time = $realtime;
                wait_phase(19);
                for (int i = 0; i < LANES; i++)
                    if (lane_model[i][0].found_written >= 0.0 && lane_model[i][0].found_written < restart_time)
                        fail($sformatf("lane %0d: the search took a frame written before the restart", i));
                if (phase >= 15) expect_aligned(11'h000, "lanes restarted after their pointer sample");
                early_bc0();
                wait_phase(19);
                expect_aligned(11'h7FF, "lanes at the search after their restart");
            end
        for (int i = 0; i < LANES; i++) begin
            rejected -= lane_model[i][0].stale_rejected;
            lane_hot[i] = 0;
        end
        energy_mode = 4;
        note($sformatf("%0d searches turned down a frame for the fresh count", -rejected));
        if (rejected == 0) fail("no search met a frame from before the stop");
    endtask

    task automatic test_derand();
        logic [63:0] cmds [$];
        int prior, during;
        energy_mode = 4;
        rule_two = 0;
        cmds.push_back(cmd_write(8'h03, 32'd4));
        cmds.push_back(cmd_write(8'h02, 32'd8));
        start(16, cmds);
        wait_crossing(20);
        note("two accepts four cycles apart");
        pulse_l1a(1);
        wait_cycles(2);
        pulse_l1a(1);
        wait_crossing(60);
        note("burst of ten accepts");
        prior = accepts.size();
        pulse_l1a(10);
        drain(3000);
        begin
            int got;
            got = 0;
            for (int k = prior; k < accepts.size(); k++) if (accepts[k].delivered) got++;
            if (got < 5 || got > 6) fail($sformatf("burst of 10 accepts delivered %0d events, expected 5 or 6", got));
            for (int k = prior; k < prior + 4; k++)
                if (!accepts[k].delivered) fail("one of the first four accepts of the burst was dropped");
        end
        note("readout clock stopped");
        wait (!ro_clk);
        ro_stop = 1;
        prior = accepts.size();
        accepts_every(62, 20);
        wait_cycles(50);
        ro_stop = 0;
        note("readout clock restarted");
        drain(6000);
        during = 0;
        for (int k = prior; k < accepts.size(); k++) if (accepts[k].delivered) during++;
        if (during != 56) fail($sformatf("%0d events fitted in the derandomizer, expected 56", during));
        pulse_l1a(1);
        drain(400);
        if (!accepts[accepts.size() - 1].delivered) fail("accept after the overflow not delivered");
        else if (accepts[accepts.size() - 1].reported_drops != 6)
            fail($sformatf("header after the overflow reports %0d dropped, expected 6",
                           accepts[accepts.size() - 1].reported_drops));
    endtask

    task automatic test_resets_alone();
        logic [63:0] cmds [$];
        energy_mode = 4;
        cmds.push_back(cmd_write(8'h03, 32'd2));
        cmds.push_back(cmd_write(8'h02, 32'd20));
        start(16, cmds);
        wait_crossing(100);
        lane_reset(4, 200.0);
        wait_crossing(140);
        expect_aligned(11'h7EF, "lane 4 after its reset");
        lane_reset(0, 150.0);
        config_out.push_back({cmd_read(8'h21, 16'h0A0A), cmd_read(8'h21, 16'h0B0B)});
        wait (config_out.size() == 0);
        wait_crossing(200);
        accepts_every(3, 30);
        wait_cycles(7);
        readout_reset(120.0);
        @(negedge core_clk);
        l1a = 1;
        @(negedge core_clk);
        l1a = 0;
        wait_cycles(40);
        accepts_every(5, 60);
        wait_crossing(3400);
        wait_crossing(40);
        expect_aligned(11'h7FF, "lanes 0 and 4 at the next crossing 0");
        wait_crossing(100);
        accepts_every(3, 50);
        note("block reset in mid-traffic, bc0 held high through it");
        @(negedge core_clk);
        rst_n = 0;
        bc0_force = 1;
        model_reset();
        #(150.0);
        @(negedge core_clk);
        rst_n = 1;
        l1a = 1;
        block_release();
        config_out.push_back({cmd_read(8'h21, 16'h0C0C), 64'd0});
        @(negedge core_clk);
        l1a = 0;
        bc0_force = 0;
        wait (config_out.size() == 0);
        wait_crossing(3452);
        configure('{cmd_write(8'h03, 32'd2), cmd_read(8'h21, 16'h0D0D)});
        wait_crossing(60);
        accepts_every(4, 40);
        resets_unread();
    endtask

    // Every lane is reset while bc0 is held high with an odd READ_DELAY, so that no crossing is read from before
    // the assertion until after the core has seen the release. Only the reset itself can then take a lane out of
    // alignment, and every lane must stay masked, without res_flags[1], until the next crossing-0 search.
    task automatic resets_unread();
        note("every lane reset while no crossing is read, bc0 held high with READ_DELAY 17");
        start(17, '{cmd_write(8'h03, 32'd2), cmd_write(8'h02, 32'd20)});
        wait_crossing(40);
        expect_aligned(11'h7FF, "lanes before the unread reset");

        // hold c at 0 from an even phase, which leaves r odd
        do @(negedge core_clk); while (timeline % 2 != 0);
        #1;
        bc0_early = 1;
        bc0 = 1;
        wait_cycles(4);
        for (int i = 0; i < LANES; i++)
            fork
                automatic int lane = i;
                lane_reset(lane, 10.0 * period);
            join_none
        #(10.0 * period + 1.0);
        wait_cycles(8);
        #1;
        bc0_early = 0;
        bc0 = bc0_force || (bc0_enable && rst_n && timeline == 7126);

        wait_crossing(4);
        expect_aligned(11'h000, "lanes after a reset that no read saw");
        wait_crossing(40);
        expect_aligned(11'h7FF, "lanes at the crossing 0 after the unread reset");
        accepts_every(3, 40);
    endtask

    task automatic test_resets_min();
        energy_mode = 1;
        for (int segment = 0; segment < 4; segment++) begin
            block_reset(16);
            wait_crossing(3452);
            if (segment == 3) configure('{cmd_write(8'h03, 32'd3), cmd_write(8'h02, 32'd12)});
            note("lane 0 reset swept over the configuration handshake");
            reach_crossing(3460);
            config_ambiguity_ok = 1;
            for (int step = 0; step < 3; step++) begin
                int serial, offset;
                offset = segment * 3 + step;
                serial = payload_serial;
                config_out.push_back({cmd_read(8'h21, 16'(16'h1000 + offset)), cmd_read(8'h00, 16'(16'h2000 + offset))});
                wait (payload_serial != serial);
                wait_cycles(offset);
                lane_reset(0, 100.0);
                wait_cycles(24);
            end
            config_ambiguity_ok = 0;
            configure('{cmd_read(8'h21, 16'(16'h3000 + segment)), cmd_read(8'h03, 16'(16'h4000 + segment))});
        end
        wait_crossing(3);
        wait_cycles(60);
        note("readout reset swept over a derandomizer transfer");
        for (int k = 0; k < 16; k++) begin
            pulse_l1a(1);
            wait_cycles(k);
            readout_reset(100.0);
            wait_cycles(20);
            pulse_l1a(1);
            wait_cycles(60);
        end
        accepts_every(3, 40);
        note("lane 5 reset of 100 ns");
        lane_reset(5, 100.0);
        wait_cycles(200);
        note("block reset of 100 ns");
        @(negedge core_clk);
        rst_n = 0;
        model_reset();
        #(100.0);
        rst_n = 1;
        block_release();
        wait_crossing(3452);
        configure('{cmd_write(8'h03, 32'd3), cmd_write(8'h02, 32'd12)});
        wait_crossing(50);
        accepts_every(3, 40);
        note("all resets together for 100 ns");
        @(negedge core_clk);
        rst_n = 0;
        ro_rst_n = 0;
        rx_rst_n = '0;
        model_reset();
        #(100.0);
        rst_n = 1;
        ro_rst_n = 1;
        rx_rst_n = '1;
        block_release();
        wait_crossing(3452);
        configure('{cmd_write(8'h03, 32'd1), cmd_write(8'h02, 32'd10)});
        wait_crossing(40);
        accepts_every(3, 40);
        wait_cycles(80);
    endtask

    task automatic wait_phase(int value);
        do @(negedge core_clk); while (timeline != value);
    endtask

    // Raise bc0 ahead of the orbit end at an even phase, so that the lane words keep their A and B order.
    task automatic early_bc0();
        do @(negedge core_clk); while (timeline % 2 != 0);
        #1;
        bc0_early = 1;
        bc0 = 1;
        @(negedge core_clk);
        #1;
        bc0_early = 0;
        bc0 = bc0_force || (bc0_enable && rst_n && timeline == 7126);
    endtask

    // Repeated crossing-0 searches, each started by an early bc0. Every round moves the frames by one buffer
    // pair, and each lane gets its own fault pattern ahead of crossing 0. Lanes that must stay masked carry
    // saturated towers, so any use of them shows in res_flags[2].
    task automatic search_rounds(int count, int segment);
        real home [LANES];
        real edge_offset;
        int rd, span, over, reset_a, reset_b, pick;
        int scenario [LANES];
        logic [10:0] want;
        rd = int'(cfg.read_delay);
        span = rd / 2 + 56;
        while (span % 7 != 1) span++;
        edge_offset = 9.0 * period - 1.5;
        for (int i = 0; i < LANES; i++) begin
            home[i] = lane_offset[i];
            lane_target[i] = lane_offset[i];
            lane_drift[i] = 1.0;
        end
        energy_mode = 6;
        for (int r = 0; r < count; r++) begin
            over = (5 * r + 3 * segment) % LANES;
            reset_a = (over + 3 + r % 4) % LANES;
            reset_b = (over + 7) % LANES;

            // pick the frames ahead of crossing 0
            want = '0;
            for (int i = 0; i < LANES; i++) begin
                pick = $urandom_range(99);
                if (i == over || i == reset_a || i == reset_b) scenario[i] = 0;
                else if (pick < 22) scenario[i] = 0;
                else if (pick < 45) scenario[i] = 1;
                else if (pick < 53) scenario[i] = 2;
                else if (pick < 61) scenario[i] = 3;
                else if (pick < 70) scenario[i] = 4;
                else if (pick < 79) scenario[i] = 5;
                else if (pick < 85) scenario[i] = 6;
                else if (pick < 92) scenario[i] = 7;
                else scenario[i] = 8;
                want[i] = (scenario[i] inside {0, 2, 3, 5, 6});
                lane_zero[i] = (scenario[i] == 5);
            end
            wait_cycles(24);

            // set the faults of the coming crossing 0, then jump there
            fault_lane.delete();
            fault_kind.delete();
            fault_from.delete();
            fault_to.delete();
            for (int i = 0; i < LANES; i++) begin
                lane_hot[i] = !want[i];
                case (scenario[i])
                    1: add_fault(i, 1, 0, 0);
                    2: add_fault(i, 1, 3562, 3563);
                    3: add_fault(i, 1, 3561, 3563);
                    4: add_fault(i, 1, 3560, 3563);
                    5: begin
                        add_fault(i, 2, 3500, 3559);
                        add_fault(i, 1, 3562, 3563);
                    end
                    6: begin
                        add_fault(i, 1, 3559, 3561);
                        add_fault(i, 1, 3563, 3563);
                    end
                    7: add_fault(i, 3, 0, 0);
                    8: add_fault(i, 4, 0, 0);
                    default: ;
                endcase
            end
            early_bc0();
            @(negedge core_clk);
            for (int i = 0; i < LANES; i++) lane_zero[i] = 0;

            // compare the search outcome with the intent
            wait_phase(rd + 8);
            if (lane_status() != want)
                fail($sformatf("search round %0d: model lanes aligned %03h, intended %03h", r, lane_status(), want));
            begin
                string plan;
                plan = "";
                for (int i = 0; i < LANES; i++) plan = {plan, $sformatf("%0d", scenario[i])};
                note($sformatf("search round %0d, faults by lane %s, lanes aligned %03h", r, plan, lane_status()));
            end

            // draw new lane phases inside the window, 3 to 5 words behind the synchronized pointer
            for (int i = 0; i < LANES; i++) begin
                home[i] = 6.0 * period + 2.0 + (3.0 * period - 4.0) * real'($urandom_range(1000)) / 1000.0;
                lane_target[i] = home[i];
            end

            // bring the reset and overrun lanes to the early edge of the window
            lane_hot[reset_a] = 1;
            lane_hot[reset_b] = 1;
            lane_target[reset_a] = edge_offset;
            lane_target[reset_b] = edge_offset;
            lane_target[over] = edge_offset;

            // Reset one lane 4.4 cycles and the other 1.4 cycles ahead of the read of crossing 26, so that
            // frames written before the reset and the read just after it are both tried.
            wait_phase(52 + rd - 4);
            #(0.1 * period);
            fork
                lane_reset(reset_a, 10.0 * period);
                begin
                    #(3.0 * period);
                    lane_reset(reset_b, 10.0 * period);
                end
            join
            lane_target[reset_a] = home[reset_a];
            lane_target[reset_b] = home[reset_b];

            // Move the overrun lane 3 ns earlier just before crossing 35, so that its word A slot is rewritten
            // before the read. The step skips the range in which the read time decides the outcome.
            wait_phase(70 + rd);
            if (lane_offset[over] != edge_offset || !lane_model[over][0].aligned)
                fail($sformatf("overrun lane %0d not ready (offset %0.2f ns)", over, lane_offset[over]));
            #0.5;
            lane_offset[over] += 3.0;
            lane_target[over] = lane_offset[over];
            wait_phase(76 + rd);
            #0.5;
            lane_offset[over] -= 3.0;
            lane_target[over] = home[over];
            wait_phase(2 * span - 24);
        end
        fault_lane.delete();
        fault_kind.delete();
        fault_from.delete();
        fault_to.delete();
        for (int i = 0; i < LANES; i++) lane_hot[i] = 0;
    endtask

    task automatic test_skew();
        int delays [4];
        real low;
        delays = '{20, 23, 0, 47};
        for (int s = 0; s < 4; s++) begin
            energy_mode = 1;
            for (int i = 0; i < LANES; i++) lane_drift[i] = 0.0;
            low = 6.0 * period + 1.5 + (s == 3 ? 7.0 : 0.0);
            for (int i = 0; i < LANES; i++)
                lane_offset[i] = low + 25.0 * real'((i * 7 + s * 3) % LANES) / 10.0;
            if (s == 2) lane_offset[4] = low + 25.0 - 0.02;
            note($sformatf("READ_DELAY %0d, lanes from %0.2f to %0.2f ns ahead of the read", delays[s], low, low + 25.0));
            start(delays[s], '{cmd_write(8'h08, 32'd40), cmd_write(8'h09, 32'h0001_0090)});
            wait_crossing(150);
            expect_aligned(11'h7FF, "skewed lanes");
            note($sformatf("latency %0d..%0d cycles so far", latency_min, latency_max));
            if (s != 2) search_rounds(18, s);
        end

        // Frames that land one and a half cycles too late are never present, so every lane stays masked.
        note("all lanes beyond the late edge of the window");
        energy_mode = 6;
        for (int i = 0; i < LANES; i++) begin
            lane_drift[i] = 0.0;
            lane_offset[i] = 4.5 * period + 0.05 * real'(i);
            lane_hot[i] = 1;
        end
        start(20, '{cmd_write(8'h08, 32'd40), cmd_write(8'h09, 32'h0001_0090)});
        wait_crossing(60);
        expect_aligned(11'h000, "late lanes");

        // repeat the search with crossing 0 at every buffer pair
        for (int r = 0; r < 8; r++) begin
            wait_phase(142);
            early_bc0();
            wait_phase(28);
            expect_aligned(11'h000, "late lanes after an early bc0");
        end
        wait_phase(100);
        note("late lanes searched at every buffer pair");
        search_sweep();
    endtask

    // Each round moves every lane's crossing-0 frame by one buffer pair and its distance behind the synchronized
    // pointer by one word (2 to 5, the whole window). In 28 rounds every lane meets each pair at each distance,
    // whatever the pointer's offset, so nothing may reset a lane or break its lock in between.
    task automatic search_sweep();
        int rd, span;
        logic [10:0] missed;
        note("search at every buffer pair and distance");
        energy_mode = 1;
        for (int i = 0; i < LANES; i++) begin
            lane_hot[i] = 0;
            lane_drift[i] = 1.0;
            lane_offset[i] = 7.0 * period + 2.0 + (period - 4.0) * real'($urandom_range(1000)) / 1000.0;
            lane_target[i] = lane_offset[i];
        end
        start(16, '{cmd_write(8'h08, 32'd40), cmd_write(8'h09, 32'h0001_0090)});
        wait_crossing(24);
        expect_aligned(11'h7FF, "lanes before the search sweep");
        rd = int'(cfg.read_delay);
        span = 36;
        missed = '0;
        for (int r = 0; r < 28; r++) begin
            for (int i = 0; i < LANES; i++)
                lane_target[i] = (5.0 + real'((r + i) % 4)) * period + 1.5
                                 + (period - 3.0) * real'($urandom_range(1000)) / 1000.0;
            wait_phase(2 * span);
            early_bc0();
            wait_phase(rd + 8);
            missed |= ~lane_status();
            if (lane_status() != 11'h7FF)
                fail($sformatf("search sweep round %0d: model lanes aligned %03h", r, lane_status()));
            if (r % 7 == 6) note($sformatf("search sweep, %0d rounds", r + 1));
        end
        if (missed == 0) note("every lane found its frame at every buffer pair and distance");
    endtask

    task automatic test_vectors();
        logic [63:0] cmds [$];
        $readmemh("tests/cases/model_vectors.hex", vectors);
        if (vectors[0] !== 64'd64) begin
            fail($sformatf("model vector file missing or malformed (case count %0h)", vectors[0]));
            return;
        end
        cmds.push_back(cmd_write(8'h04, vectors[1][31:0]));
        for (int k = 0; k < 8; k++) cmds.push_back(cmd_write(8'(8'h08 + k), vectors[2 + k][31:0]));
        for (int p = 0; p < 8; p++) cmds.push_back(cmd_write(8'(8'h10 + p), vectors[10 + p][31:0]));
        for (int p = 0; p < LANES; p++)
            if (vectors[18 + p] != 0) cmds.push_back(cmd_write(8'(MASK_FIRST + p), vectors[18 + p][31:0]));
        energy_mode = 2;
        vector_base = 10;
        start(16, cmds);
        wait_crossing(90);
        if (vector_checked != 64) fail($sformatf("%0d of 64 vector cases compared", vector_checked));
        else note("64 vector cases compared");
    endtask

    // Every threshold value with bit 13 set, four of them on the 2x2 sum and four on the 4x4 sum, two of each
    // in the first four thresholds and two in the last four. A 2x2 sum (at most 4095) then never passes and a 4x4
    // sum only when saturated (16383), while the low 13 bits lie within reach of random towers. Each threshold
    // must have crossings in which bit 13 decides its multiplicity, and each 4x4 threshold crossings in which a
    // saturated sum passes it.
    localparam int HIGH_LOW [8]    = '{30, 400, 300, 100, 120, 800, 500, 1200};
    localparam bit HIGH_SELECT [8] = '{0, 1, 0, 1, 0, 1, 0, 1};

    task automatic test_thresholds();
        logic [63:0] cmds [$];
        for (int k = 0; k < 8; k++)
            cmds.push_back(cmd_write(8'(8'h08 + k), {15'd0, HIGH_SELECT[k], 2'd0, 1'b1, 13'(HIGH_LOW[k])}));
        note("threshold values with bit 13 set");
        vector_base = -1;
        energy_mode = 1;
        threshold_probe = 1;
        start(16, cmds);
        wait_crossing(40);
        expect_aligned(11'h7FF, "after crossing 0");
        accepts_every(20, 80);
        threshold_probe = 0;
        note($sformatf("bit 13 decided the multiplicity of thresholds 0 to 7 in %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d crossings",
                       threshold_decided[0], threshold_decided[1], threshold_decided[2], threshold_decided[3],
                       threshold_decided[4], threshold_decided[5], threshold_decided[6], threshold_decided[7]));
        note($sformatf("thresholds 0 to 7 passed in %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d crossings",
                       threshold_passed[0], threshold_passed[1], threshold_passed[2], threshold_passed[3],
                       threshold_passed[4], threshold_passed[5], threshold_passed[6], threshold_passed[7]));
        for (int k = 0; k < 8; k++) begin
            if (threshold_decided[k] == 0)
                fail($sformatf("no crossing in which bit 13 of THRESHOLD_%0d decided res_mult[%0d:%0d]", k, 3*k + 2, 3*k));
            if (HIGH_SELECT[k] && threshold_passed[k] == 0)
                fail($sformatf("no crossing in which a saturated 4x4 sum passed THRESHOLD_%0d", k));
            if (!HIGH_SELECT[k] && threshold_passed[k] != 0)
                fail($sformatf("a 2x2 sum passed THRESHOLD_%0d, whose value is above 4095", k));
        end
    endtask

    task automatic test_readback();
        logic [63:0] cmds [$];
        energy_mode = 4;
        gap_energy = 1;
        cmds.push_back(cmd_write(8'h03, 32'd2));
        cmds.push_back(cmd_write(8'h02, 32'd10));
        cmds.push_back(cmd_write(8'h0A, 32'h0001_2AD5));
        cmds.push_back(cmd_read(8'h0F, 16'h0F0F));
        cmds.push_back(cmd_read(8'h0A, 16'h0A0A));
        cmds.push_back(cmd_read(8'h17, 16'h1717));
        start(16, cmds);
        note("accept, then read-back while its event is copied");
        pulse_l1a(1);
        send_payload(cmd_read(8'h21, 16'h0101), cmd_read(8'h03, 16'h0102));
        wait_applied(serial_sent);
        wait_cycles(60);
        start(16, cmds);
        note("read-back on an idle readout, then an accept");
        configure('{cmd_read(8'h02, 16'h0201), 64'd0});
        wait_cycles(70);
        pulse_l1a(1);
        wait_cycles(60);
        start(16, cmds);
        note("read-back and accept together");
        send_payload(cmd_read(8'h00, 16'h0301), cmd_read(8'h01, 16'h0302));
        wait_cycles(3);
        pulse_l1a(1);
        wait_applied(serial_sent);
        note("burst of accepts, then read-back");
        pulse_l1a(4);
        configure('{cmd_read(8'h20, 16'h0401), cmd_read(8'h21, 16'h0402)});
        wait_cycles(10);
        pulse_l1a(1);
        configure('{cmd_read(8'h04, 16'h0501), cmd_read(8'h08, 16'h0502)});
        wait_crossing(20);
        accepts_every(3, 30);
        drain(2000);
        start(16, cmds);
        note("read-back queue overflow under a stream of accepts");
        @(negedge core_clk);
        l1a = 1;
        readback_hold = 1;
        wait_cycles(20);
        send_payload(cmd_read(8'h21, 16'h0601), cmd_read(8'h03, 16'h0602));
        wait_applied(serial_sent);
        send_payload(cmd_read(8'h21, 16'h0701), cmd_read(8'h02, 16'h0702));
        wait_applied(serial_sent);
        wait_cycles(10);
        @(negedge core_clk);
        l1a = 0;
        wait_cycles(4);
        readback_hold = 0;
        readback_waiting = 0;
        drain(3000);
        note($sformatf("%0d records seen after earlier accepts, %0d ahead of later accepts",
                       order_after_event, order_before_event));
        if (order_after_event == 0 || order_before_event == 0) fail("read-back ordering cases not reached");
        mask_readback();
    endtask

    function automatic logic [31:0] mask_value(int p, bit inverted);
        logic [7:0] value;
        value = 8'(8'h5B + 8'h1D * p);
        return {24'hA5A5A5, inverted ? ~value : value};
    endfunction

    // Every element mask register read at its reset value, then with two values that set each bit once and clear
    // it once, and again after a block reset. Random towers on every lane show any mask left over by a reset.
    task automatic mask_readback();
        logic [63:0] cmds [$];
        energy_mode = 1;
        note("element mask registers at reset, written and read back");
        for (int p = 0; p < LANES; p++) cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2800 + p)));
        cmds.push_back(cmd_read(8'h33, 16'h2833));
        for (int p = 0; p < 3; p++) begin
            cmds.push_back(cmd_write(8'(MASK_FIRST + p), mask_value(p, 0)));
            cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2900 + p)));
        end
        start(16, cmds);
        wait_crossing(60);

        note("remaining element mask registers written in the next gap");
        wait_crossing(3446);
        cmds.delete();
        for (int p = 3; p < LANES; p++) begin
            cmds.push_back(cmd_write(8'(MASK_FIRST + p), mask_value(p, 0)));
            cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2900 + p)));
        end
        cmds.push_back(cmd_write(8'(MASK_FIRST + 0), mask_value(0, 1)));
        cmds.push_back(cmd_read(8'(MASK_FIRST + 0), 16'h2A00));
        configure(cmds);
        wait_crossing(60);

        note("element mask registers after a block reset");
        cmds.delete();
        for (int p = 0; p < LANES; p++) cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2B00 + p)));
        cmds.push_back(cmd_read(8'h27, 16'h2827));
        for (int p = 1; p < 4; p++) begin
            cmds.push_back(cmd_write(8'(MASK_FIRST + p), mask_value(p, 1)));
            cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2A00 + p)));
        end
        start(16, cmds);
        wait_crossing(60);

        note("element mask registers, inverted values and both orders in one payload");
        cmds.delete();
        for (int p = 4; p < LANES; p++) begin
            cmds.push_back(cmd_write(8'(MASK_FIRST + p), mask_value(p, 1)));
            cmds.push_back(cmd_read(8'(MASK_FIRST + p), 16'(16'h2A00 + p)));
        end
        cmds.push_back(cmd_read(8'(MASK_FIRST + 5), 16'h2C05));
        cmds.push_back(cmd_write(8'(MASK_FIRST + 5), 32'h0000_003C));
        cmds.push_back(cmd_read(8'(MASK_FIRST + 5), 16'h2D05));
        cmds.push_back(cmd_read(8'(MASK_FIRST + 1), 16'h2D01));
        start(16, cmds);
        wait_crossing(60);
    endtask

    // check the release edges that the wrapper measured in this round
    function automatic void check_release_edges(int round);
        int normal, want;
        normal = release_edges[late_lane == 0 ? 1 : 0];
        if (normal > 2) fail($sformatf("round %0d: lane core sides left reset %0d edges after the core", round, normal));
        for (int i = 0; i < LANES; i++) begin
            want = normal + ((i == late_lane) ? 1 : 0);
            if (release_edges[i] == 0)
                fail($sformatf("round %0d: lane %0d release not measured, run this test in jep_late_release_tb", round, i));
            else if (release_edges[i] != want)
                fail($sformatf("round %0d: lane %0d core side left reset %0d edges after the core, expected %0d", round, i,
                               release_edges[i], want));
        end
        note($sformatf("round %0d: lane core sides left reset %0d edges after the core, late lane %0d %0d", round, normal,
                       late_lane, late_lane >= 0 ? release_edges[late_lane] : normal));
    endfunction

    // Compare one round with the round that had no late lane, cycle by cycle on the result bus and word by
    // word on the link, whose clock has another phase in every round.
    function automatic void compare_round(int round, logic [127:0] reference_results [$], logic [63:0] reference_link [$]);
        if (round_results.size() != COMPARED_CYCLES)
            fail($sformatf("round %0d captured %0d result cycles", round, round_results.size()));
        foreach (round_results[k])
            if (k < reference_results.size() && round_results[k] != reference_results[k]) begin
                fail($sformatf("round %0d differs from the round without a late lane %0d cycles after the release", round, k));
                break;
            end
        if (round_link != reference_link)
            fail($sformatf("round %0d: %0d link words, %0d without a late lane, or they differ", round,
                           round_link.size(), reference_link.size()));
    endfunction

    task automatic test_late_release();
        logic [63:0] cmds [$];
        logic [127:0] reference_results [$];
        logic [63:0]  reference_link [$];
        energy_mode = 7;
        capture = 1;
        cmds.push_back(cmd_write(8'h03, 32'd4));
        cmds.push_back(cmd_write(8'h02, 32'd8));
        cmds.push_back(cmd_write(8'h08, 32'd40));
        cmds.push_back(cmd_write(8'h09, 32'h0001_0090));
        cmds.push_back(cmd_write(8'h10, 32'h0200_0400));
        cmds.push_back(cmd_write(8'h11, 32'h0E00_0C00));
        cmds.push_back(cmd_write(8'h12, 32'h03F0_0100));
        cmds.push_back(cmd_write(8'h13, 32'h0C10_0F00));
        for (int round = -1; round < LANES; round++) begin
            late_lane = round;
            start(16, cmds);
            wait_crossing(24);
            expect_aligned(11'h7FF, $sformatf("late release of lane %0d", round));
            accepts_every(3, 40);
            wait_crossing(200);
            drain(3000);
            check_release_edges(round);
            if (round < 0) begin
                reference_results = round_results;
                reference_link = round_link;
                if (round_results.size() != COMPARED_CYCLES || round_link.size() == 0)
                    fail($sformatf("reference round captured %0d result cycles and %0d link words", round_results.size(),
                                   round_link.size()));
            end else compare_round(round, reference_results, reference_link);
        end
        late_lane = -1;
    endtask

    task automatic run_test();
        case (test_name)
            "workload":       test_workload();
            "config_reset":   test_config_reset();
            "orbit":          test_orbit();
            "framing":        test_framing();
            "config_deposit": begin
                test_config_deposit();
                test_element_masks();
            end
            "stopped_clock":  test_stopped_clock();
            "derand":         test_derand();
            "resets_alone":   test_resets_alone();
            "resets_min":     test_resets_min();
            "skew":           test_skew();
            "vectors": begin
                test_vectors();
                test_thresholds();
            end
            "readback":       test_readback();
            "late_release":   test_late_release();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
    endtask

    // final checks of the readout
    function automatic void readout_summary(output int dropped, output int delivered);
        int lower, upper, reported, occupancy;
        real words_in;
        dropped = 0;
        delivered = 0;
        reported = 0;
        foreach (accepts[k]) begin
            Accept a;
            a = accepts[k];
            if (a.delivered) begin
                delivered++;
                if (a.cut && !a.reset_ok) fail($sformatf("event %0d cut off", a.index));
            end else if (a.must_drop) begin
                dropped++;
            end else begin
                bit queue_full, space_full;
                int recent;
                dropped++;
                recent = 0;
                foreach (accepts[j])
                    if (j < k && accepts[j].epoch == a.epoch && accepts[j].time_at > a.time_at - 150.0 * period) recent++;
                queue_full = recent >= 4;
                occupancy = 0;
                foreach (accepts[j])
                    if (accepts[j].delivered && accepts[j].ro_epoch == a.ro_epoch && accepts[j].time_at <= a.time_at)
                        occupancy += 1 + 2 * accepts[j].crossings;
                foreach (readbacks[j])
                    if (readbacks[j].matched && readbacks[j].ro_epoch == a.ro_epoch && readbacks[j].early <= a.time_at)
                        occupancy++;
                foreach (link_word_time[j])
                    if (link_word_epoch[j] == a.ro_epoch && link_word_time[j] < a.time_at - 50.0) occupancy--;
                space_full = occupancy >= 512 - (1 + 2 * a.crossings) - 3;
                if (!queue_full && !space_full && !a.reset_ok)
                    fail($sformatf("accept %0d dropped without cause (recent %0d, derandomizer %0d words)",
                                   a.index, recent, occupancy));
            end
        end
        // dropped counts in headers
        foreach (accepts[k]) begin
            Accept a;
            a = accepts[k];
            if (!a.delivered) continue;
            reported += a.reported_drops;
            lower = 0;
            upper = 0;
            foreach (accepts[j]) begin
                if (accepts[j].epoch != a.epoch || accepts[j].delivered) continue;
                if (accepts[j].index < a.index && !accepts[j].reset_ok) lower++;
                if (accepts[j].time_at < a.header_time) upper++;
            end
            if (k > 0) begin
                int prior;
                prior = 0;
                foreach (accepts[j])
                    if (j < k && accepts[j].epoch == a.epoch && accepts[j].delivered) prior += accepts[j].reported_drops;
                if (prior + a.reported_drops < lower || prior + a.reported_drops > upper)
                    fail($sformatf("event %0d reports %0d dropped, %0d before it, allowed total %0d..%0d",
                                   a.index, a.reported_drops, prior, lower, upper));
            end else if (a.reported_drops < lower || a.reported_drops > upper)
                fail($sformatf("event %0d reports %0d dropped, allowed %0d..%0d", a.index, a.reported_drops, lower, upper));
        end
        for (int k = readback_next; k < readbacks.size(); k++)
            if (!readbacks[k].optional && !readbacks[k].matched)
                fail($sformatf("read-back record %016h never arrived", readbacks[k].word));
    endfunction

    // watchdog
    initial begin
        real limit_us;
        wait (started);
        limit_us = 400.0;
        #(limit_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
    end

    // main sequence
    initial begin
        int dropped, delivered;
        cycle = 0;
        edge_time[0] = 0;
        checked_results = 0;
        ambiguities = 0;
        payload_serial = 0;
        payload_pending = 0;
        config_ambiguity_ok = 0;
        accept_total = 0;
        readback_next = 0;
        link_count = 0;
        event_left = 0;
        bc0_sampled = 0;
        synced = 0;
        core_in_reset = 1;
        l1a_sampled = 0;
        ro_stop = 0;
        vector_checked = 0;
        mask_generation = 0;
        mask_writes = 0;
        mask_plan = '0;
        mask_capture = 0;
        mask_decided = -1;
        for (int k = 0; k < 4; k++) mask_live[k] = '1;
        for (int k = 0; k < 7; k++) mask_effect[k] = 0;
        threshold_probe = 0;
        for (int k = 0; k < 8; k++) begin
            threshold_decided[k] = 0;
            threshold_passed[k] = 0;
        end
        strict_valid_count = 0;
        last_valid = 0;
        last_strict = 0;
        loose_until = 0;
        reset_release_cycle = 0;
        ro_release_time = 0;
        window_open = 0;
        late_lane = -1;
        capture = 0;
        if (!$value$plusargs("period_ns=%f", period)) period = 12.475;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        ro_period = 25.0;
        errors = 0;
        vector_base = -1;
        latency_min = 1 << 30;
        latency_max = -1;
        first_valid_edge = -1;
        rebase_value = -1;
        timeline = 0;
        epoch = 0;
        rule_two = 1;
        config_lane = 0;
        readback_hold = 0;
        readback_waiting = 0;
        order_after_event = 0;
        order_before_event = 0;
        last_readback_early = 0;
        for (int i = 0; i < LANES; i++) begin
            lane_model[i][0] = new(i, 0);
            lane_model[i][1] = new(i, 1);
            frame_tag[i] = '{default: -1};
            lane_jitter[i] = 0.0;
            lane_drift[i] = 0.0;
            lane_hot[i] = 0;
            lane_zero[i] = 0;
            lane_slip[i] = 0;
            lane_label_offset[i] = 0;
            sparse_from[i] = 0.0;
            sparse_first[i] = -1;
            rx_stop[i] = 0;
            stop_index[i] = -1;
            slip_index[i] = -1;
            launched[i] = '{-1, -1};
            lane_reset_end[i] = 0;
        end
        set_lane_offsets(6.0 * period + 2.0, 9.0 * period - 2.0);
        energy_mode = 1;
        gap_energy = 0;
        bc0_enable = 1;
        bc0_force = 0;
        bc0_early = 0;
        bc0_jump = 0;
        rx_rst_n = '0;
        rst_n = 0;
        ro_rst_n = 0;
        bc0 = 0;
        l1a = 0;
        scan_clk = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        for (int i = 0; i < LANES; i++) rx_word[i] = '0;
        model_reset();
        note($sformatf("seed %0d, core period %0.3f ns", seed, period));
        started = 1;
        run_test();
        drain(8000);
        readout_summary(dropped, delivered);
        note($sformatf("%0d results checked, %0d events delivered, %0d accepts dropped", checked_results,
                       delivered, dropped));
        begin
            int matched;
            matched = 0;
            foreach (readbacks[k]) if (readbacks[k].matched) matched++;
            note($sformatf("%0d of %0d read-back records arrived", matched, readbacks.size()));
        end
        if (test_name == "workload") begin
            $display("FIGURE cycles_per_crossing %0.2f",
                     real'(last_valid_edge - first_valid_edge) / real'(strict_valid_count - 1));
            $display("FIGURE result_latency_cycles %0d", latency_max);
            $display("FIGURE accepts_dropped %0d", dropped);
        end
        if (latency_min != latency_max && latency_max >= 0)
            fail($sformatf("result latency varied from %0d to %0d", latency_min, latency_max));
        if (checked_results == 0) fail("no result checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule

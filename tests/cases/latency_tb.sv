// Result latency bench

`timescale 1ns / 1ps

module latency_tb;
    import jep_tb_pkg::*;

    localparam real T = 12.475;
    localparam real CORE_START = 5.0;
    localparam real SAMPLE_AHEAD = 0.2;
    localparam int  READ_DELAY = 16;
    localparam int  RELEASE_EDGE = 12;
    localparam int  RETIME_EDGE = 30;
    localparam int  WATCH_EDGE = 34;
    localparam int  ZERO_EDGE = 40;

    // design ports
    logic [10:0] rx_clk = '0;
    logic [10:0] rx_rst_n = '0;
    logic [71:0] rx_word [LANES];
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bc0 = 1'b0;
    logic        l1a = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        res_valid;
    logic [11:0] res_bcn;
    logic [23:0] res_mult;
    logic [31:0] res_roi;
    logic [15:0] res_et;
    logic [15:0] res_ex;
    logic [15:0] res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk = 1'b0;
    logic        ro_rst_n = 1'b0;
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

    // internal probes, bound by the generated include
    wire        probe_read;
    wire [11:0] probe_bcn;
    wire [3:0]  sync_d [LANES];
    wire [3:0]  sync_clk [LANES];

    `include "latency_probes.svh"

    // case settings
    string   case_name;
    int      crossings;
    int      seed;
    real     lead [LANES];
    bit      near_mode;
    real     near_ns;
    real     lane_ref [LANES];
    real     lane_shift [LANES];
    int      errors = 0;

    function automatic real edge_time(longint k);
        return CORE_START + real'(k) * T;
    endfunction

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $display("LATENCY ERROR %s: %s", case_name, text);
    endfunction

    // stimulus values from a hash, so that the model can rebuild any word
    function automatic logic [31:0] mix(int a, int b, int c);
        logic [31:0] h;
        h = 32'(seed) * 32'h9E3779B1 ^ 32'(a) * 32'h85EBCA77 ^ 32'(b) * 32'hC2B2AE3D ^ 32'(c) * 32'h27D4EB2F;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A2D39;
        return h ^ (h >> 15);
    endfunction

    function automatic logic [15:0] tower_of(int lane, int n, int eta);
        logic [31:0] h;
        if (n < 0) return '0;
        h = mix(lane, n, eta);
        if (h[23:16] == 8'd0) return {8'(h[4:0]), 8'hFF};
        return {3'd0, h[9:5], 3'd0, h[4:0]};
    endfunction

    function automatic logic [127:0] towers_of(int lane, int n);
        logic [127:0] t;
        for (int eta = 0; eta < 8; eta++) t[16*eta +: 16] = tower_of(lane, n, eta);
        return t;
    endfunction

    // word w of a lane, word A of crossing 0 at w = 0
    function automatic logic [71:0] lane_word(int lane, longint w);
        longint n;
        int label;
        logic [127:0] t;
        logic [71:0] a, b;
        n = (w >= 0) ? w / 2 : -((1 - w) / 2);
        label = int'((n % ORBIT + ORBIT) % ORBIT);
        t = towers_of(lane, int'(n));
        a = {1'b1, label == 0, 1'b0, 5'(label), t[63:0]};
        b = {1'b0, 7'd0, t[127:64]};
        b[70:64] = crc7(a, b);
        return (w % 2 == 0) ? a : b;
    endfunction

    function automatic result_t expected(int n);
        result_t want;
        element_map_t map;
        want = '0;
        want.bcn = 12'(n);
        if (n == 0) begin
            want.flags[0] = 1'b1;
            return want;
        end
        for (int lane = 0; lane < LANES; lane++)
            for (int eta = 0; eta < 8; eta++) map[lane][eta] = element_of(tower_of(lane, n, eta));
        want = compute_result(map, config_reset());
        want.bcn = 12'(n);
        want.flags[1:0] = 2'b00;
        return want;
    endfunction

    // drive the clocks
    realtime core_rise;

    initial begin
        for (longint k = 0; ; k++) begin
            #(edge_time(k) - $realtime);
            core_clk = 1'b1;
            core_rise = $realtime;
            #(T / 2.0);
            core_clk = 1'b0;
        end
    end

    always #12.5 ro_clk = ~ro_clk;

    realtime rx_rise [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
        initial begin
            longint w;
            realtime t;
            real data_delay;
            logic [71:0] word;
            rx_word[lane] = '0;
            wait (lane_ref[lane] != 0.0);
            w = longint'($floor((1.0 - lane_ref[lane]) / T)) + 1;
            forever begin
                t = lane_ref[lane] + real'(w) * T;
                if (t > $realtime) #(t - $realtime);
                rx_clk[lane] = 1'b1;
                rx_rise[lane] = $realtime;
                word = lane_word(lane, w);
                // change the word 0.6 ns to 5.0 ns after the edge
                data_delay = 0.6 + 4.4 * real'(mix(lane + 100, int'(w), 7) % 1000) / 1000.0;
                fork
                    begin
                        #(data_delay);
                        rx_word[lane] = word;
                    end
                join_none
                #(T / 2.0);
                rx_clk[lane] = 1'b0;
                w++;
            end
        end
    end

    // watch the first pointer synchronizer stages
    real     d_delay [LANES];
    bit      d_seen [LANES];
    real     clk_delay [LANES];
    realtime d_change [LANES][4];
    realtime clk_edge [LANES][4];
    real     closest [LANES];
    bit      watching = 1'b0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
        for (genvar b = 0; b < 4; b++) begin : g_bit
            always @(sync_d[lane][b]) begin
                d_change[lane][b] = $realtime;
                if (b == 0) begin
                    d_delay[lane] = $realtime - rx_rise[lane];
                    d_seen[lane] = 1'b1;
                end
                if (watching && $realtime - clk_edge[lane][b] < closest[lane])
                    closest[lane] = $realtime - clk_edge[lane][b];
            end
            always @(posedge sync_clk[lane][b]) begin
                clk_edge[lane][b] = $realtime;
                if (b == 0) clk_delay[lane] = $realtime - core_rise;
                if (watching && $realtime - d_change[lane][b] < closest[lane])
                    closest[lane] = $realtime - d_change[lane][b];
            end
        end
    end

    // Move each lane later by less than one period, so that its pointer data edge lands near_ns after the core
    // edge at its first synchronizer stage. The stretch only lengthens one low phase, so the lane sees no
    // short cycle.
    task automatic retime_lanes();
        real residue, shift;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!d_seen[lane]) fail($sformatf("lane %0d pointer had not moved when the lanes were retimed", lane));
            residue = lane_ref[lane] + d_delay[lane] - clk_delay[lane] - near_ns - CORE_START;
            residue = residue - T * $floor(residue / T);
            shift = (residue == 0.0) ? 0.0 : T - residue;
            lane_shift[lane] = shift;
            lane_ref[lane] += shift;
            $display("LATENCY lane %0d moved %0.3f ns later", lane, shift);
        end
    endtask

    // sample reads and results just ahead of the next core edge
    longint read_edge [int];
    longint load_edge [int];
    result_t got [int];
    bit     last_valid = 1'b0;

    initial begin
        result_t now_res;
        for (longint k = 0; ; k++) begin
            #(edge_time(k + 1) - SAMPLE_AHEAD - $realtime);
            if (k <= RELEASE_EDGE) continue;
            if (k >= ZERO_EDGE && probe_read === 1'b1 && !$isunknown(probe_bcn) && int'(probe_bcn) <= crossings) begin
                if (read_edge.exists(int'(probe_bcn))) fail($sformatf("crossing %0d read twice", probe_bcn));
                else read_edge[int'(probe_bcn)] = k;
            end
            if (k < ZERO_EDGE + READ_DELAY) continue;
            if ($isunknown(res_valid)) fail($sformatf("res_valid unknown after edge %0d", k));
            if (res_valid === 1'b1 && last_valid) fail($sformatf("res_valid high for two cycles after edge %0d", k));
            last_valid = (res_valid === 1'b1);
            if (res_valid === 1'b1 && !$isunknown(res_bcn) && int'(res_bcn) <= crossings) begin
                now_res.bcn = res_bcn;
                now_res.mult = res_mult;
                now_res.roi = res_roi;
                now_res.et = res_et;
                now_res.ex = res_ex;
                now_res.ey = res_ey;
                now_res.flags = res_flags;
                if (load_edge.exists(int'(res_bcn))) fail($sformatf("crossing %0d given twice", res_bcn));
                else begin
                    load_edge[int'(res_bcn)] = k;
                    got[int'(res_bcn)] = now_res;
                end
            end
        end
    end

    // main sequence
    initial begin
        string key;
        longint last_edge;
        int checked, latency, offset;
        int latency_min, latency_max, offset_min, offset_max;
        real closest_all;
        result_t want;

        if (!$value$plusargs("case=%s", case_name)) case_name = "plain";
        if (!$value$plusargs("crossings=%d", crossings)) crossings = 24;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        near_mode = $value$plusargs("near_ps=%f", near_ns);
        near_ns = near_ns / 1000.0;
        for (int lane = 0; lane < LANES; lane++) begin
            key = $sformatf("lead%0d=%%f", lane);
            if (!$value$plusargs(key, lead[lane])) begin
                $display("LATENCY ERROR %s: no +lead%0d", case_name, lane);
                $error("missing lane lead");
                $finish;
            end
            lane_shift[lane] = 0.0;
            closest[lane] = 1.0e6;
            d_delay[lane] = 0.0;
            d_seen[lane] = 1'b0;
            clk_delay[lane] = 0.0;
            for (int b = 0; b < 4; b++) begin
                d_change[lane][b] = -1.0e6;
                clk_edge[lane][b] = -1.0e6;
            end
        end
        $display("LATENCY case %s, %0d crossings, seed %0d%s", case_name, crossings, seed,
                 near_mode ? $sformatf(", pointer edges %0.0f ps from the core edge", near_ns * 1000.0) : "");

        // Word A of crossing n leaves each lane lead ns ahead of the core edge that reads it.
        for (int lane = 0; lane < LANES; lane++)
            lane_ref[lane] = edge_time(ZERO_EDGE + READ_DELAY + 1) - lead[lane];

        // hold every reset with the clocks running
        #(edge_time(RELEASE_EDGE) + 0.45 * T - $realtime);
        rst_n = 1'b1;
        rx_rst_n = '1;
        ro_rst_n = 1'b1;
        $display("LATENCY resets released at %0.3f ns", $realtime);

        if (near_mode) begin
            #(edge_time(RETIME_EDGE) + 0.3 * T - $realtime);
            retime_lanes();
        end
        #(edge_time(WATCH_EDGE) - $realtime);
        watching = 1'b1;

        // raise bc0 for the edge before ZERO_EDGE, so that the counter is 0 from ZERO_EDGE on
        #(edge_time(ZERO_EDGE - 2) + 0.55 * T - $realtime);
        bc0 = 1'b1;
        #(T);
        bc0 = 1'b0;
        $display("LATENCY bc0 sampled at edge %0d", ZERO_EDGE - 1);

        last_edge = ZERO_EDGE + READ_DELAY + 1 + 2 * crossings + 10 + 4;
        #(edge_time(last_edge) + 1.0 - $realtime);

        // judge every crossing
        checked = 0;
        latency_min = 1 << 30;
        latency_max = -1;
        offset_min = 1 << 30;
        offset_max = -1;
        for (int n = 0; n <= crossings; n++) begin
            if (!load_edge.exists(n)) begin
                fail($sformatf("no result for crossing %0d", n));
                continue;
            end
            if (!read_edge.exists(n)) begin
                fail($sformatf("no aligned read of crossing %0d", n));
                continue;
            end
            latency = int'(load_edge[n] - read_edge[n]);
            offset = int'(load_edge[n] - (ZERO_EDGE + 2 * n));
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_max = (latency > latency_max) ? latency : latency_max;
            offset_min = (offset < offset_min) ? offset : offset_min;
            offset_max = (offset > offset_max) ? offset : offset_max;
            want = expected(n);
            if (got[n] !== want) begin
                fail($sformatf("crossing %0d: got %s", n, result_text(got[n])));
                if (errors <= 20) $display("LATENCY ERROR %s:     expected %s", case_name, result_text(want));
            end
            checked++;
            $display("LATENCY crossing %0d read %0d load %0d latency %0d offset %0d flags %04b et %0d", n,
                     read_edge[n], load_edge[n], latency, offset, got[n].flags, got[n].et);
        end

        closest_all = 1.0e6;
        for (int lane = 0; lane < LANES; lane++) begin
            $display("LATENCY lane %0d lead %0.3f ns, pointer data %0.3f ns after its edge, sync clock %0.3f ns after the core edge, closest pointer edge %0.0f ps",
                     lane, lead[lane] - lane_shift[lane], d_delay[lane], clk_delay[lane], closest[lane] * 1000.0);
            if (closest[lane] < closest_all) closest_all = closest[lane];
        end
        $display("LATENCY SUMMARY case=%s crossings=%0d checked=%0d errors=%0d latency_min=%0d latency_max=%0d offset_min=%0d offset_max=%0d closest_ps=%0.0f",
                 case_name, crossings + 1, checked, errors, latency_min, latency_max, offset_min, offset_max,
                 closest_all * 1000.0);
        if (errors == 0 && checked == crossings + 1) $display("LATENCY PASS %s", case_name);
        else begin
            $display("LATENCY FAIL %s", case_name);
            $error("latency case failed");
        end
        $finish;
    end

endmodule

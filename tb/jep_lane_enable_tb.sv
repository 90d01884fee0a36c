// Disabled lane testbench

`timescale 1ns / 1ps

module jep_lane_enable_tb;
    import jep_tb_pkg::*;

    localparam int DISABLED = 10;
    localparam int CHECKED = 200;
    localparam int FIRST_CROSSING = 3436;

    // Word A of crossing n leaves every lane LEAD core cycles after the core counter reaches 2n, near the middle of
    // the read window at READ_DELAY 16 (specification, Lane skew and BUFFER_DEPTH).
    localparam int LEAD = 10;
    localparam real LAUNCH_NS = 2.0;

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

    real     period = 12.475;
    bit      started = 0;
    bit      released = 0;
    bit      done = 0;
    int      edges = 0;
    int      errors = 0;
    config_t cfg;

    // configuration frames on lane 0, by crossing
    logic [127:0] payload [int];

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $error("CHECK FAIL @%0t edge %0d: %s", $realtime, edges, text);
    endfunction

    function automatic void note(string text);
        $display("[%0d ns] lane_enable: %s", longint'($realtime), text);
    endfunction

    function automatic logic [63:0] cmd_write(logic [7:0] addr, logic [31:0] data);
        return {4'd1, 4'd0, addr, 16'(addr) ^ 16'h5A00, data};
    endfunction

    // clocks on absolute edges, so that the lanes keep their phase to the core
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
        forever #12.5 ro_clk = ~ro_clk;
    end

    always @(posedge core_clk) if (released) edges++;

    // Towers by lane, crossing and eta. Lanes DISABLED - 2 and DISABLED - 1 carry a peak of about 260 at one eta,
    // which makes a local maximum of phi row 8, and the disabled lane cycles through a saturated tower, a peak of
    // 400 above it, a flat row of about 60 and noise. Used, its towers would move the saturation flag, the local
    // maximum and the 4x4 sum of that position.
    function automatic logic [15:0] tower(int lane, int n, int eta);
        logic [31:0] h;
        int peak;
        h = 32'(lane * 8 + eta + 1) * 32'h9E3779B1 ^ 32'(n + 1) * 32'h85EBCA77;
        h = h ^ (h >> 15);
        h = h * 32'hC2B2AE3D;
        h = h ^ (h >> 13);
        peak = 2 + (n / 4 + n) % 4;
        if (lane == DISABLED) begin
            case (n % 4)
                0: if (eta == (n / 4) % 8) return 16'h00FF;
                1: if (eta == peak) return {8'd200, 8'd200};
                2: return {6'd7, h[1:0], 6'd7, h[3:2]};
                default: ;
            endcase
        end
        if (lane == DISABLED - 2 && eta == peak) return {8'd100, 4'd6, h[3:0]};
        if (lane == DISABLED - 1 && eta == peak) return {8'd30, 8'd30};
        if (h[9:0] < 10'd50) return {3'd0, h[20:16], 3'd0, h[25:21]};
        return {6'd0, h[1:0], 6'd0, h[3:2]};
    endfunction

    function automatic logic [71:0] lane_word(int lane, int word);
        int n;
        logic [127:0] data;
        logic [71:0] a, b;
        logic config_flag;
        n = word / 2;
        config_flag = lane == 0 && payload.exists(n);
        if (config_flag) data = {payload[n][63:0], payload[n][127:64]};
        else for (int eta = 0; eta < 8; eta++) data[16*eta +: 16] = tower(lane, n, eta);
        a = {1'b1, n == 0, config_flag, 5'(n % 32), data[63:0]};
        b = {1'b0, 7'd0, data[127:64]};
        b[70:64] = crc7(a, b);
        return (word % 2 == 0) ? a : b;
    endfunction

    // Lane i's clock rises 0.3 + 0.9i ns after the core clock. The core counter is 6888 from the second core edge
    // after the release, and a lane sends word c - LEAD at its edge in that core cycle.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        initial begin
            longint k;
            int word;
            rx_clk[lane] = 0;
            rx_word[lane] = '0;
            wait (started);
            k = 0;
            forever begin
                #(period * (real'(k) + 0.5) + 0.3 + 0.9 * real'(lane) - $realtime) rx_clk[lane] = 1;
                word = ((6888 + edges - 2 - LEAD) % PHASES + PHASES) % PHASES;
                #(LAUNCH_NS) rx_word[lane] = lane_word(lane, word);
                #(period * (real'(k) + 1.0) + 0.3 + 0.9 * real'(lane) - $realtime) rx_clk[lane] = 0;
                k++;
            end
        end
    end

    // expected result of crossing n from the element map that the enabled lanes give
    function automatic result_t expected(int n, logic [10:0] enable);
        element_map_t map;
        result_t res;
        map = '0;
        for (int lane = 0; lane < LANES; lane++)
            if (enable[lane])
                for (int eta = 0; eta < 8; eta++) map[lane][eta] = element_of(tower(lane, n, eta));
        res = compute_result(map, cfg);
        res.bcn = 12'(n);
        return res;
    endfunction

    // result checks
    int      results = 0;
    int      checked = 0;
    int      exposed = 0;
    int      last_bcn = -1;
    bit      aligned_phase = 0;

    always @(negedge core_clk) begin
        result_t got, want, used;
        if (released && !done && res_valid === 1'b1) begin
            got = {res_bcn, res_mult, res_roi, res_et, res_ex, res_ey, res_flags};
            if (results == 0) begin
                note($sformatf("first result, crossing %0d", res_bcn));
                if (res_bcn != 12'(FIRST_CROSSING)) fail($sformatf("first result is crossing %0d", res_bcn));
            end else if (int'(res_bcn) != (last_bcn + 1) % ORBIT)
                fail($sformatf("crossing %0d follows crossing %0d", res_bcn, last_bcn));
            last_bcn = int'(res_bcn);
            results++;

            if (!aligned_phase) begin
                // no lane is aligned up to the first crossing 0, and every enabled lane is masked
                want = '0;
                want.bcn = res_bcn;
                want.flags = 4'b0001;
                if (got != want) fail($sformatf("crossing %0d before alignment: %s", res_bcn, result_text(got)));
                if (res_bcn == 0) begin
                    aligned_phase = 1;
                    note("crossing 0 read, lanes aligned from crossing 1");
                end
            end else begin
                want = expected(int'(res_bcn), cfg.lane_enable);
                used = expected(int'(res_bcn), cfg.lane_enable | 11'(1 << DISABLED));
                if (got != want)
                    fail($sformatf("crossing %0d\n  got  %s\n  want %s", res_bcn, result_text(got), result_text(want)));
                if (used != want) exposed++;
                checked++;
                if (checked % 50 == 0)
                    note($sformatf("%0d crossings checked, lane %0d's towers would change %0d of them",
                                   checked, DISABLED, exposed));
                if (checked == CHECKED) done = 1;
            end
        end
    end

    // watchdog
    initial begin
        wait (started);
        #(3000.0 * period);
        fail($sformatf("watchdog: %0d crossings checked", checked));
        $display("BENCH FAIL lane_enable: watchdog");
        $finish;
    end

    // main sequence
    initial begin
        logic [63:0] commands [$];
        if (!$value$plusargs("period_ns=%f", period)) period = 12.475;
        rx_rst_n = '0;
        rst_n = 0;
        ro_rst_n = 0;
        bc0 = 0;
        l1a = 0;
        scan_clk = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        cfg = config_reset();

        // disable one lane and set three thresholds, two commands a frame, in the abort gap after the release
        commands.push_back(cmd_write(8'h01, 32'h7FF & ~(32'd1 << DISABLED)));
        commands.push_back(cmd_write(8'h08, 32'd40));
        commands.push_back(cmd_write(8'h09, 32'h0001_0000 | 32'd400));
        commands.push_back(cmd_write(8'h0A, 32'd100));
        payload[3460] = {commands[0], commands[1]};
        payload[3500] = {commands[2], commands[3]};
        foreach (commands[k]) void'(config_write(cfg, commands[k][55:48], commands[k][31:0]));
        note($sformatf("period %0.3f ns, LANE_ENABLE %03h, configuration frames at crossings 3460 and 3500",
                       period, cfg.lane_enable));

        started = 1;
        repeat (10) @(negedge core_clk);
        rst_n = 1;
        ro_rst_n = 1;
        rx_rst_n = '1;
        released = 1;
        note("resets released");

        wait (done);
        note($sformatf("%0d results, %0d crossings checked, %0d of them changed by lane %0d's towers if it were used",
                       results, checked, exposed, DISABLED));
        if (exposed < CHECKED / 2) fail($sformatf("lane %0d's towers change only %0d results", DISABLED, exposed));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL lane_enable: %0d errors", errors);
        $finish;
    end

endmodule

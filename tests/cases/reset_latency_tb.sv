// Lane and readout reset latency bench

`timescale 1ns / 1ps

module reset_latency_tb;

    localparam real CORE_PERIOD = 12.475;
    localparam real RO_PERIOD = 25.0;
    localparam real HOLD_NS = 100.0;
    localparam int  LANES = 11;
    localparam int  RO = LANES;
    localparam int  LANE_ROUNDS = 8;
    localparam int  RO_ROUNDS = 40;
    localparam int  READ_DELAY = 16;
    localparam int  MAX_EDGES = 16;

    // A core edge this close to the third domain edge is a tie, whose order the simulator decides.
    localparam real TIE_NS = 0.01;

    logic [10:0] rx_clk = '0;
    logic [10:0] rx_rst_n = '0;
    logic [71:0] rx_data_00 = '0, rx_data_01 = '0, rx_data_02 = '0, rx_data_03 = '0;
    logic [71:0] rx_data_04 = '0, rx_data_05 = '0, rx_data_06 = '0, rx_data_07 = '0;
    logic [71:0] rx_data_08 = '0, rx_data_09 = '0, rx_data_10 = '0;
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
    logic [15:0] res_et, res_ex, res_ey;
    logic [3:0]  res_flags;
    logic        ro_clk = 1'b0;
    logic        ro_rst_n = 1'b0;
    logic [15:0] ro_data;
    logic        ro_frame;

    jep_slice dut (.*);

    // clocks
    // Every domain clock runs at its nominal period. Stretching one low phase moves its phase against
    // core_clk between trials without a short pulse.
    real stretch [LANES + 1];

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #20 scan_clk = ~scan_clk;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clk
        initial begin
            stretch[lane] = 0.0;
            #(0.7 * lane + 0.05);
            forever begin
                real low;
                rx_clk[lane] = 1'b1;
                #(CORE_PERIOD / 2);
                rx_clk[lane] = 1'b0;
                low = CORE_PERIOD / 2 + stretch[lane];
                stretch[lane] = 0.0;
                #(low);
            end
        end
    end

    initial begin
        stretch[RO] = 0.0;
        #3.1;
        forever begin
            real low;
            ro_clk = 1'b1;
            #(RO_PERIOD / 2);
            ro_clk = 1'b0;
            low = RO_PERIOD / 2 + stretch[RO];
            stretch[RO] = 0.0;
            #(low);
        end
    end

    // probes: each domain's clock, its running register and the core's view of its reset
    logic [LANES:0] domain_clk;
    logic [LANES:0] running;
    logic [LANES:0] seen;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
        assign domain_clk[lane] = rx_clk[lane];
        assign running[lane] = dut.g_lane[lane].u_lane.rx_running;
    end
    assign domain_clk[RO] = ro_clk;
    assign running[RO] = dut.u_readout.ro_running;
    assign seen = {dut.u_readout.ro_held, dut.lane_rx_reset};

    int errors = 0;
    int ties = 0;
    int release_count [MAX_EDGES + 1];
    int ro_release_count [MAX_EDGES + 1];

    function automatic string domain_name(int domain);
        return (domain == RO) ? "ro_rst_n" : $sformatf("rx_rst_n[%0d]", domain);
    endfunction

    task automatic fail(int domain, string message);
        errors++;
        $display("RESET LATENCY FAIL %s: %s at %0.3f ns", domain_name(domain), message, $realtime);
    endtask

    task automatic drive_pin(int domain, logic value);
        if (domain == RO) begin
            ro_rst_n = value;
        end else begin
            rx_rst_n[domain] = value;
        end
    endtask

    // The aligner's lane_found and passed are held at 1, so that every lane aligns at each crossing-0
    // search and stays aligned without lane data, and the trial can see the aligner clear it.
    task automatic align(int lane);
        @(posedge core_clk);
        #1 bc0 = 1'b1;
        @(posedge core_clk);
        #1 bc0 = 1'b0;
        repeat (READ_DELAY + 8) @(posedge core_clk);
        if (dut.u_aligner.aligned[lane] !== 1'b1) begin
            fail(lane, "lane not aligned before the trial");
        end
    endtask

    // one reset pulse, pin edges at the given delays after a core edge
    task automatic trial(int domain, real assert_delay, real release_delay);
        int  assert_edges = 0;
        int  clear_edges = 0;
        int  release_edges = 0;
        int  expected = 2;
        int  edges = 0;
        real assert_time;
        real release_time;
        real third_edge = 0.0;
        real core_times [$];

        if (domain != RO) begin
            align(domain);
        end

        // assert, and count core edges until the core and the aligner see it
        @(posedge core_clk);
        #(assert_delay);
        drive_pin(domain, 1'b0);
        assert_time = $realtime;
        while (edges < MAX_EDGES && (assert_edges == 0 || (domain != RO && clear_edges == 0))) begin
            @(posedge core_clk);
            edges++;
            #0.1;
            if (assert_edges == 0 && seen[domain] === 1'b1) begin
                assert_edges = edges;
            end
            if (domain != RO && clear_edges == 0 && dut.u_aligner.aligned[domain] === 1'b0) begin
                clear_edges = edges;
            end
        end
        if (running[domain] !== 1'b0) begin
            fail(domain, "running register not cleared at once");
        end

        // hold for the minimum length, then release
        #(HOLD_NS);
        @(posedge core_clk);
        #(release_delay);
        drive_pin(domain, 1'b1);
        release_time = $realtime;
        fork
            begin
                repeat (2) @(posedge domain_clk[domain]);
                #0.1;
                if (running[domain] !== 1'b0) begin
                    fail(domain, "running register set before the third domain edge");
                end
                @(posedge domain_clk[domain]);
                third_edge = $realtime;
                #0.1;
                if (running[domain] !== 1'b1) begin
                    fail(domain, "running register not set at the third domain edge");
                end
            end
            begin
                edges = 0;
                do begin
                    @(posedge core_clk);
                    core_times.push_back($realtime);
                    edges++;
                    #0.1;
                end while (seen[domain] !== 1'b0 && edges < MAX_EDGES);
                release_edges = edges;
            end
        join

        // expected: core edges up to the third domain edge, then the two synchronizer stages
        foreach (core_times[index]) begin
            if (core_times[index] > third_edge - TIE_NS && core_times[index] < third_edge + TIE_NS) begin
                ties++;
            end
            if (core_times[index] < third_edge) begin
                expected++;
            end
        end

        $display("RESET LATENCY %s assert at %0.3f ns: seen at edge %0d, aligner at edge %0d; release at %0.3f ns: third domain edge %0.3f ns later, seen at edge %0d (expected %0d)",
                 domain_name(domain), assert_time, assert_edges, clear_edges, release_time,
                 third_edge - release_time, release_edges, expected);

        if (assert_edges != 2) begin
            fail(domain, $sformatf("assertion seen at core edge %0d, not 2", assert_edges));
        end
        if (domain != RO && clear_edges != 3) begin
            fail(domain, $sformatf("aligner cleared the lane at core edge %0d, not 3", clear_edges));
        end
        if (release_edges != expected) begin
            fail(domain, $sformatf("release seen at core edge %0d, expected %0d", release_edges, expected));
        end
        if (domain != RO && dut.u_aligner.aligned[domain] !== 1'b0) begin
            fail(domain, "lane aligned again before a crossing-0 search");
        end
        if (domain == RO) begin
            ro_release_count[release_edges]++;
        end else begin
            release_count[release_edges]++;
        end

        repeat (10) @(posedge core_clk);
    endtask

    // random delay or stretch within the period, clear of its ends
    function automatic real spread(real period);
        return (0.02 + 0.96 * ($urandom_range(9999) / 10000.0)) * period;
    endfunction

    initial begin
        static int trials = 0;

        foreach (release_count[index]) begin
            release_count[index] = 0;
            ro_release_count[index] = 0;
        end

        // block reset with every clock running
        #200;
        rst_n = 1'b1;
        rx_rst_n = '1;
        ro_rst_n = 1'b1;
        repeat (30) @(posedge core_clk);
        force dut.u_aligner.lane_found = '1;
        force dut.u_aligner.passed = '1;
        $display("RESET LATENCY: block reset released, %0d lane rounds and %0d readout trials", LANE_ROUNDS,
                 RO_ROUNDS);

        // every lane, at phases spread over the period
        for (int round = 0; round < LANE_ROUNDS; round++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                stretch[lane] = spread(CORE_PERIOD);
                repeat (3) @(posedge core_clk);
                trial(lane, spread(CORE_PERIOD), spread(CORE_PERIOD));
                trials++;
            end
            $display("RESET LATENCY: lane round %0d done, %0d errors", round, errors);
        end

        // the readout reset
        for (int step = 0; step < RO_ROUNDS; step++) begin
            stretch[RO] = spread(RO_PERIOD);
            repeat (4) @(posedge core_clk);
            trial(RO, spread(CORE_PERIOD), spread(CORE_PERIOD));
            trials++;
        end

        // summary
        for (int index = 0; index <= MAX_EDGES; index++) begin
            if (release_count[index] > 0) begin
                $display("RESET LATENCY: lane release seen at core edge %0d in %0d trials", index,
                         release_count[index]);
            end
        end
        for (int index = 0; index <= MAX_EDGES; index++) begin
            if (ro_release_count[index] > 0) begin
                $display("RESET LATENCY: readout release seen at core edge %0d in %0d trials", index,
                         ro_release_count[index]);
            end
        end
        if (release_count[4] == 0 || release_count[5] == 0) begin
            errors++;
            $display("RESET LATENCY FAIL: the lane trials did not reach both release counts 4 and 5");
        end
        for (int index = 0; index <= MAX_EDGES; index++) begin
            if (release_count[index] > 0 && (index < 4 || index > 5)) begin
                errors++;
                $display("RESET LATENCY FAIL: a lane release seen at core edge %0d, outside 4 to 5", index);
            end
        end
        $display("RESET LATENCY: %0d trials, %0d ties, %0d errors", trials, ties, errors);
        if (errors == 0) begin
            $display("RESET LATENCY PASS");
        end else begin
            $error("RESET LATENCY FAIL");
        end
        $finish;
    end

endmodule
